# SCAN CHAINS
# The scan flops are cut into eight chains of equal length by x, and each
# chain snakes south down the west half of its band and back north up the
# east half, so that both ends lie near the scan pins on the north edge.
# SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || [llength [get_ports scan_out*]] != $chain_count} {
  utl::error FLW 930 "scan stitch: scan_in and scan_out widths differ or are zero"
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Only buffers and inverters lie between a synchronizer's stages.
proc next_register {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [$term getMTerm] eq [[$inst getMaster] findMTerm D]} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_register [$out getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

# Every flop that a net reaches through buffers and inverters, with the pin
# that it reaches.
proc flops_fed_by {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend found [list $inst [[$term getMTerm] getName]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$out getNet]]
        }
      }
    }
  }
  return $found
}

# SYNCHRONIZERS
# Each reset pin feeds exactly one flop, the first stage of its
# synchronizer, and the register behind it is the second stage. Product
# inputs are also caught straight from their pins, so the first stages are
# found from the reset pins and not from every pin-fed flop. A first stage is
# always followed by its second stage in a chain and never ends one.
set follower [dict create]
set second_stages {}
set reset_pins {}
foreach port {rst_n rst_csr_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 934 "scan stitch: no net on reset pin $port"
  }
  set loads [flops_fed_by [$bterm getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D"} {
    utl::error FLW 935 "scan stitch: reset pin $port reaches [llength $loads] flop pins, not one first stage"
  }
  set first [lindex $loads 0 0]
  set second [next_register [[$first findITerm QN] getNet]]
  if {$second eq "NULL"} {
    utl::error FLW 931 "scan stitch: no second stage after [$first getName]"
  }
  set prefix [string range [$first getName] 0 [string last . [$first getName]]]
  if {$prefix eq "" || [string first $prefix [$second getName]] != 0} {
    utl::error FLW 936 "scan stitch: [$first getName] and [$second getName] are not one synchronizer"
  }
  dict set follower [$first getName] $second
  lappend second_stages [$second getName]
  lappend reset_pins [sta::find_pin "[$second getName]/QN"]
  utl::info FLW 937 "scan stitch: synchronizer of $port is [$first getName], [$second getName]"
}

# RESET FLOPS
# A second stage holds the sampled pin, so its QN is the active-high reset.
# With both resets asserted and shift off, a flop that reset initializes sees
# a constant on D behind an open clock gate. Cell names are no guide here,
# because synthesis also turns saturating data registers into set and reset
# flops.
foreach pin $reset_pins {
  set_case_analysis 1 $pin
}
set_case_analysis 0 [get_ports scan_en]
set reset_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]] eq "X"} {
    continue
  }
  set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$clock_driver ne "NULL"} {
    set gate [$clock_driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]] &&
        [sta::pin_sim_logic_value [sta::find_pin "[$gate getName]/ENA"]] ne "1"} {
      continue
    }
  }
  dict set reset_flops [$inst getName] 1
}
foreach pin $reset_pins {
  unset_case_analysis $pin
}
unset_case_analysis [get_ports scan_en]
utl::info FLW 939 "scan stitch: [dict size $reset_flops] flops are initialized by reset"

# ORDER BY LOCATION
set units {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $second_stages [$inst getName]] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $inst]
}
set units [lsort -integer -index 0 $units]

# Cuts the units, in x order, into bands of equal flop counts.
proc split_bands {units chain_count follower} {
  set total 0
  foreach unit $units {
    incr total [expr {[dict exists $follower [[lindex $unit 2] getName]] ? 2 : 1}]
  }
  set bands {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {($chain + 1) * $total / $chain_count}]
    set band {}
    set filled [expr {$chain * $total / $chain_count}]
    while {$start < [llength $units] && $filled < $target} {
      set unit [lindex $units $start]
      lappend band $unit
      incr filled [expr {[dict exists $follower [[lindex $unit 2] getName]] ? 2 : 1}]
      incr start
    }
    lappend bands $band
  }
  return $bands
}

# CHAIN ENDS
# Each chain ends on the reset flop nearest the north end of its band, so
# that scan_out is known after reset in functional mode. A data flop has no
# reset and would leave the pin unknown. Some bands hold only data flops, so
# the end may come from a neighbouring band, and the bands are cut again
# without the ends.
set ends {}
set end_units {}
foreach band [split_bands $units $chain_count $follower] {
  set east [lrange $band [expr {[llength $band] / 2}] end]
  lassign [lindex [lsort -integer -decreasing -index 1 $east] 0] north_x north_y
  set best {}
  foreach unit $units {
    set name [[lindex $unit 2] getName]
    if {![dict exists $reset_flops $name] || [lsearch -exact $ends $name] >= 0} {
      continue
    }
    set distance [expr {abs([lindex $unit 0] - $north_x) + abs([lindex $unit 1] - $north_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $unit]
    }
  }
  if {$best eq ""} {
    utl::error FLW 938 "scan stitch: too few flops with a reset to end every chain"
  }
  lappend ends [[lindex $best 1 2] getName]
  lappend end_units [lindex $best 1]
}
set units [lmap unit $units {
  if {[lsearch -exact $ends [[lindex $unit 2] getName]] >= 0} {
    continue
  }
  set unit
}]

# ORDER BY CLOCK GATE
# Flops behind different clock gates sit on different branches of the tree,
# and a link between them needs hold buffers wherever the capture branch
# is later. Inside a band, each gate's flops are therefore kept together,
# so a chain crosses from one gate to the next only once per gate. The groups
# go south along the west half of the band and north along the east half, by
# their centroids, and the flops of a group are taken row by row, turning at
# each row.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return [$net getName]
}

proc order_group {units direction row_height} {
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {[lindex $unit 1] / $row_height}] $unit
  }
  set order {}
  set turn 0
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sense [expr {$turn ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $sense -index 0 [dict get $rows $row]]
    set turn [expr {!$turn}]
  }
  return $order
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
set chain 0
set gate_crossings 0
foreach band [split_bands $units $chain_count $follower] {
  set band_middle [expr {([lindex $band 0 0] + [lindex $band end 0]) / 2}]
  set groups [dict create]
  foreach unit $band {
    dict lappend groups [clock_gate_of [lindex $unit 2]] $unit
  }
  set down {}
  set up {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    set centroid_x [expr {$sum_x / [llength $members]}]
    set centroid_y [expr {$sum_y / [llength $members]}]
    if {$centroid_x < $band_middle} {
      lappend down [list $centroid_y $members]
    } else {
      lappend up [list $centroid_y $members]
    }
  }
  set band_order {}
  foreach group [lsort -integer -decreasing -index 0 $down] {
    lappend band_order {*}[order_group [lindex $group 1] decreasing $row_height]
  }
  foreach group [lsort -integer -increasing -index 0 $up] {
    lappend band_order {*}[order_group [lindex $group 1] increasing $row_height]
  }
  incr gate_crossings [expr {[dict size $groups] - 1}]

  set order {}
  foreach unit [concat $band_order [list [lindex $end_units $chain]]] {
    set inst [lindex $unit 2]
    lappend order $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend order [dict get $follower [$inst getName]]
    }
  }
  lappend chains $order
  incr chain
}

# STITCH
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }

  # Port buffers were placed before the chains existed, so each scan input
  # gets its own here, just inside its pin.
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_input_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_input_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  set pin_box [$scan_in getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$core yMax] - [$scan_buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED

  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Walk back from the pin through its port buffer
  # to the tie, hand the buffer to the chain's last QN, and drop the tie once
  # it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  set load_term NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIE* $driver_master]} {
      break
    }
    if {![string match BUF* $driver_master]} {
      utl::error FLW 932 "scan stitch: scan_out\[$chain\] is driven by $driver_master, not a tie"
    }
    foreach term [$driver_inst getITerms] {
      if {[$term isInputSignal]} {
        set load_term $term
        set net [$term getNet]
      }
    }
  }
  if {$load_term eq "NULL"} {
    # The tie drove the pin with no port buffer between them, so one is
    # placed just inside the pin. The chain's last flop also drives logic,
    # which must not meet the port unbuffered.
    set buffer [odb::dbInst_create $block $scan_buffer_master "scan_output_buffer_$chain"]
    set output [odb::dbNet_create $block "scan_output_$chain"]
    $scan_out disconnect
    $scan_out connect $output
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    set pin_box [$scan_out getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {[$core yMax] - [$scan_buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
  } else {
    $load_term disconnect
    $load_term connect $previous
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set tie_net [$driver getNet]
    set loads [expr {[llength [$tie_net getITerms]] - 1 + [llength [$tie_net getBTerms]]}]
    if {$loads == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 933 "scan chain $chain: [llength $order] flops"
}

utl::info FLW 951 "scan stitch: $gate_crossings links between clock gates inside the bands"

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report "chain $chain [llength [lindex $chains $chain]] [join [lmap inst [lindex $chains $chain] {$inst getName}]]"
}
close $report
