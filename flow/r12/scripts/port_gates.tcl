# PORT-REGISTER GATES BROUGHT TOWARD THE MEAN
# Sourced by post_cts.tcl once the tree is built and the SDC has been read
# again, ahead of timing repair, only where PORT_GATE_ALLOWANCE_PS is set.
#
# The tree builder takes a clock gate as one sink and balances its pin with
# an estimate of the subtree below it. A gate whose registers spread over
# every lane has a deep subtree, and the estimate falls short: on the
# four-lane derivative's release run the two gates of the product input and
# skid registers (161 registers each, all four lanes) clocked them 37 to
# 46 ps ahead of the mean register arrival at SS, against the
# specification's 40 ps for port registers (runs record "Four-lane
# derivative").
#
# A gate that clocks a port register of clk more than the allowance ahead
# of the mean gets a delay buffer at its clock pin, one at a time, each
# timed again on the placement estimate at the slow corner, until its
# earliest port register is within the allowance, or a further buffer would
# put its latest port register past the allowance after the mean, or
# PORT_GATE_MAX_BUFFERS are in. A gate whose port registers are more than
# the allowance after the mean takes its clock from one buffer further up
# the delay chain that the tree builder put ahead of it, a buffer at a time,
# on the same terms. A bank clock buffer that post_cts.tcl hung on a gate's
# clock moves with the gate, so the bank keeps its place against the lane
# registers. Port hold at a delayed register falls by as much; it is
# repaired after global routing by corner_hold.tcl with the other port
# paths.
#
# Settings: PORT_GATE_ALLOWANCE_PS, PORT_GATE_BUFFER (cell),
# PORT_GATE_MAX_BUFFERS, PORT_GATE_CORNER (the session's slow corner).

namespace eval ::port_gates {}

proc ::port_gates::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "port gates: $name is not set"
  }
  return $::env($name)
}

# Latency of every clk register at the corner, by instance name, and their
# mean, in ps, as the SDC's helper measures them for the port budgets.
proc ::port_gates::latencies {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 981 "port gates: no clk latency at corner $corner (corners: [dict keys $means])"
  }
  set found [dict create]
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    dict set found $inst [expr {[sta::time_sta_ui [dict get $corners $corner]]}]
  }
  return [list $found [sta::time_sta_ui [dict get $means $corner]]]
}

# Registers that a port path of clk starts or ends at: the interfaces timed
# against clk in the functional mode, less the scan enable and the reset.
proc ::port_gates::port_registers {} {
  set inputs {}
  set outputs {}
  foreach pattern {prod_* rec_* scan_in*} {
    foreach port [get_ports -quiet -filter "direction == input" $pattern] { lappend inputs $port }
  }
  foreach pattern {prod_* rec_* scan_out* csr_clk_phase} {
    foreach port [get_ports -quiet -filter "direction == output" $pattern] { lappend outputs $port }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    utl::error FLW 982 "port gates: no product or record ports found"
  }
  set registers {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      lappend registers [get_full_name [get_cells -of_objects $start]]
    }
  }
  return [lsort -unique $registers]
}

# The clock gate above a register, through the tree's buffers and inverters,
# or "" for a register on the free tree.
proc ::port_gates::gate_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 983 "port gates: register $name is not in the database"
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Offsets from the mean (ps) of a gate's port registers: {earliest latest}.
proc ::port_gates::offsets {registers corner} {
  lassign [latencies $corner] latency mean
  set low inf
  set high -inf
  foreach name $registers {
    if {![dict exists $latency $name]} {
      utl::error FLW 984 "port gates: register $name has no clk latency"
    }
    set offset [expr {[dict get $latency $name] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  return [list $low $high]
}

proc ::port_gates::run {} {
  set allowance [setting PORT_GATE_ALLOWANCE_PS]
  set buffer_cell [setting PORT_GATE_BUFFER]
  set most [setting PORT_GATE_MAX_BUFFERS]
  set corner [setting PORT_GATE_CORNER]
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $buffer_cell] eq "NULL"} {
    utl::error FLW 985 "port gates: no cell $buffer_cell"
  }
  set most [expr {int($most)}]

  # Port registers by gate
  set by_gate [dict create]
  set count 0
  foreach name [port_registers] {
    set gate [gate_of $block $name]
    if {$gate eq ""} continue
    dict lappend by_gate [$gate getName] $name
    incr count
  }
  utl::info FLW 986 "port gates: $count port registers of clk on [dict size $by_gate] gates, allowance $allowance ps at $corner"

  set changes 0
  foreach gate_name [lsort [dict keys $by_gate]] {
    set registers [dict get $by_gate $gate_name]
    lassign [offsets $registers $corner] low high
    set before [format "%+.1f to %+.1f" $low $high]
    if {$low < -$allowance} {
      lassign [delay_gate $block $gate_name $registers $corner $allowance $buffer_cell $most] steps low high
      set how "$steps x $buffer_cell added"
    } elseif {$high > $allowance} {
      lassign [advance_gate $block $gate_name $registers $corner $allowance $most] steps low high
      set how "$steps delay buffers of the tree builder skipped"
    } else {
      continue
    }
    incr changes $steps
    utl::info FLW 990 [format "port gates: %s, %d port registers, %s ps from the mean before, %+.1f to %+.1f after, %s" \
      $gate_name [llength $registers] $before $low $high $how]
    if {$low < -$allowance || $high > $allowance} {
      utl::warn FLW 989 [format "port gates: %s stays outside the allowance (%s)" $gate_name \
        [join [lrange $registers 0 2] " "]]
    }
  }
  utl::info FLW 991 "port gates: $changes changes"
  return $changes
}

# Pins that move with a gate's clock pin: the gate's own, and the clock
# buffer of any bank that post_cts.tcl hung on that gate's clock.
proc ::port_gates::clock_loads {block gate_name} {
  set terms [list [[$block findInst $gate_name] findITerm CLK]]
  if {[info exists ::bank_clock_gates]} {
    dict for {buffer_name owner} $::bank_clock_gates {
      set buffer [$block findInst $buffer_name]
      if {$owner eq $gate_name && $buffer ne "NULL"
          && [[$buffer findITerm A] getNet] eq [[lindex $terms 0] getNet]} {
        lappend terms [$buffer findITerm A]
      }
    }
  }
  return $terms
}

proc ::port_gates::move_loads {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

proc ::port_gates::driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# An early gate: a delay buffer at a time between the gate's clock net and
# the gate, taken out again if it puts the latest port register past the
# allowance. Returns {buffers earliest latest}.
proc ::port_gates::delay_gate {block gate_name registers corner allowance buffer_cell most} {
  set gate [$block findInst $gate_name]
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [$block getDbUnitsPerMicron]
  lassign [offsets $registers $corner] low high
  set added 0
  while {$low < -$allowance && $added < $most} {
    set terms [clock_loads $block $gate_name]
    set source [[lindex $terms 0] getNet]
    set index [incr ::port_gates::serial]
    set buffer [odb::dbInst_create $block $master port_gate_delay_$index]
    set net [odb::dbNet_create $block port_gate_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    move_loads $terms $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Supply pins are joined before the buffer is held, since global_connect
    # passes over a dont-touch instance.
    global_connect
    if {[[$buffer findITerm VDD] getNet] eq "NULL" || [[$buffer findITerm VSS] getNet] eq "NULL"} {
      utl::error FLW 992 "port gates: [$buffer getName] has no supply"
    }
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
    lassign [offsets $registers $corner] new_low new_high
    if {$new_high > $allowance} {
      move_loads $terms $source
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr added
    set low $new_low
    set high $new_high
  }
  return [list $added $low $high]
}

# A late gate: its clock taken from one delay buffer further up the delay
# chain that the tree builder put ahead of it, a buffer at a time, and put
# back if that puts the earliest port register past the allowance. A delay
# buffer left with no load is removed. Returns {levels earliest latest}.
proc ::port_gates::advance_gate {block gate_name registers corner allowance most} {
  lassign [offsets $registers $corner] low high
  set skipped 0
  while {$high > $allowance && $skipped < $most} {
    set terms [clock_loads $block $gate_name]
    set net [[lindex $terms 0] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    move_loads $terms $upstream
    estimate_parasitics -placement
    lassign [offsets $registers $corner] new_low new_high
    if {$new_low < -$allowance} {
      move_loads $terms $net
      estimate_parasitics -placement
      break
    }
    incr skipped
    set low $new_low
    set high $new_high
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return [list $skipped $low $high]
}

set ::port_gates::serial 0

if {[::port_gates::run] > 0} {
  # The mean and the reference register of the port budgets move with the
  # delayed branches.
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}
