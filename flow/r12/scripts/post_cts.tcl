set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# The first flop behind a clock net, through the tree's buffers and
# inverters.
proc first_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return NULL
}

# BANK CLOCKS ON THE LANE TREES
# Each bank's rclk and wclk take one strong buffer whose input sits on the
# net that feeds the nearest clock gate of the bank's own lane. The buffer
# stands in for the gate and its branch, so the bank is clocked close to the
# lane flops that drive it.
set lane_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set flop [first_flop [[$inst findITerm GCLK] getNet]]
  if {$flop ne "NULL" && [regexp {^(.*u_lane\.)} [$flop getName] -> prefix]} {
    dict lappend lane_gates $prefix $inst
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::bank_clock_gates [dict create]
foreach bank_name $::bank_clock_pins {
  set bank [$block findInst $bank_name]
  if {![regexp {^(.*u_lane\.)} $bank_name -> prefix] || ![dict exists $lane_gates $prefix]} {
    utl::error FLW 943 "bank clocks: no clock gate of the lane of $bank_name"
  }
  set pin_box [[$bank findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest {}
  foreach gate [dict get $lane_gates $prefix] {
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $gate]
    }
  }
  set gate [lindex $nearest 1]
  set tap [[$gate findITerm CLK] getNet]

  set base [regsub {u_macro$} $bank_name {}]
  set buffer [odb::dbInst_create $block $buffer_master "${base}clock_buffer"]
  set bank_clock [odb::dbNet_create $block "${base}bank_clock"]
  $bank_clock setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $bank_clock
  foreach pin {rclk wclk} {
    [$bank findITerm $pin] connect $bank_clock
  }

  # Against the pin edge; the detailed placer moves it onto the nearest row
  # outside the halo.
  set bank_box [$bank getBBox]
  if {$pin_x < ([$bank_box xMin] + [$bank_box xMax]) / 2} {
    set x [expr {[$bank_box xMin] - [$buffer_master getWidth]}]
  } else {
    set x [$bank_box xMax]
  }
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 "bank clocks: $bank_name on the clock of gate [$gate getName] ([$tap getName])"
  dict set ::bank_clock_gates [$buffer getName] [$gate getName]
}

# CLOCK INPUT
# The port's driver (BUFx2 in the SDC) would drive the wire from the north
# edge to the tree's root buffer near the middle, about 110 ps of slew at the
# root's input at the slow corner. A strong buffer just inside the pin takes
# that wire over.
set clock_net [$block findNet clk]
set clock_loads {}
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal]} {
    lappend clock_loads $term
  }
}
set clock_buffer [odb::dbInst_create $block $buffer_master clock_input_buffer]
set clock_input [odb::dbNet_create $block clock_input]
$clock_input setSigType CLOCK
foreach term $clock_loads {
  $term disconnect
  $term connect $clock_input
}
[$clock_buffer findITerm A] connect $clock_net
[$clock_buffer findITerm Y] connect $clock_input
set clock_pin [[$block findBTerm clk] getBBox]
$clock_buffer setLocation [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMax] - [$buffer_master getHeight]}]
$clock_buffer setPlacementStatus PLACED

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# PORT-REGISTER GATES
# Only where the product's configuration sets an allowance; release 1.2
# sets none.
if {[info exists ::env(PORT_GATE_ALLOWANCE_PS)] && $::env(PORT_GATE_ALLOWANCE_PS) ne ""} {
  source [file join [file dirname [info script]] port_gates.tcl]
}

foreach bank_name $::bank_clock_pins {
  set arrival [get_property [get_pins "$bank_name/rclk"] arrival_max_rise]
  utl::info FLW 945 [format "bank clocks: %s/rclk arrives at %.1f ps" $bank_name $arrival]
}
utl::info FLW 946 [format "mean clk arrival at the registers %.1f ps" [mean_clock_arrival clk slow]]

# TIMING REPAIR
# Setup only. Hold is repaired once, in the global-route stage, on the
# estimate against which the hold margin was measured. Repaired here as
# well, on the placement estimate, it took 1,346 buffers at the tree and
# 255 more at global route; repaired at global route alone, 1,397 (runs
# record "Power and area recovery").
source [file join [file dirname [info script]] stage_margin.tcl]
source [file join [file dirname [info script]] port_lock.tcl]
apply_stage_margin clock_tree
repair_timing_helper -setup
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# POWER RECOVERY IN THE TREE STAGE
# Recovery runs here as well as at global route, so that this stage's
# database, which the stage-margin check reads, carries the cells it
# changes. The floor holds the placement estimate's error on the built tree.
source [file join [file dirname [info script]] recover_power.tcl]
recover_power RECOVERY_FLOOR_CTS_PS {placement}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
