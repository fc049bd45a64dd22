# SCAN CHAINS
# The scan flops are cut into eight chains of equal length by x, and each
# chain snakes south down the west half of its band and back north up the
# east half, so that both ends lie near the scan pins on the north edge.
# SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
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
    if {[regexp {^(BUF|INV)} $master]} {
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

# The resets are the only asynchronous inputs, and each enters a two-flop
# synchronizer.
set asynchronous_ports {rst_n rst_csr_n}

proc from_port {net ports} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $ports} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        return [from_port [$term getNet] $ports]
      }
    }
  }
  return 0
}

# SYNCHRONIZERS
# A synchronizer's first stage samples a reset pin. Its chain successor is
# always its second stage, so no chain ends on it or leaves it for another
# flop.
set follower [dict create]
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || ![from_port $data $asynchronous_ports]} {
    continue
  }
  set second [next_register [[$inst findITerm QN] getNet]]
  if {$second eq "NULL"} {
    utl::error FLW 931 "scan stitch: no second stage after [$inst getName]"
  }
  dict set follower [$inst getName] $second
  lappend second_stages [$second getName]
}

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
set total 0
foreach unit $units {
  incr total [expr {[dict exists $follower [[lindex $unit 2] getName]] ? 2 : 1}]
}

set chains {}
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
  set half [expr {[llength $band] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order {}
  foreach unit [concat $down $up] {
    set inst [lindex $unit 2]
    lappend order $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend order [dict get $follower [$inst getName]]
    }
  }
  lappend chains $order
}

# STITCH
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Walk back from the pin through its buffers to
  # the tie, hand the first load of the tie to the chain's last QN, and drop
  # the tie once it drives nothing.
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
    $scan_out disconnect
    $scan_out connect $previous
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

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report "chain $chain [llength [lindex $chains $chain]] [join [lmap inst [lindex $chains $chain] {$inst getName}]]"
}
close $report
