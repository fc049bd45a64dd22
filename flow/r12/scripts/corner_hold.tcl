# HOLD TIMED ONE CORNER AT A TIME
# The flow's hold repair times both corners in one session. There the
# divided register clock takes the slow latency at the fast corner, the
# crossings between clk and csr_clk are left out (flow/r12/flow.sdc), and the
# port paths need the specification's floor on top of the hold margin. Those
# paths are timed here one corner and one mode per session, in sessions of
# their own on a copy of this database, and every endpoint under the floor
# plus the hold margin gets hold buffers in front of it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# ORFS sources a hook inside a procedure, so what the procedure below reads
# is kept in the global namespace.
set ::corner_hold_work $::env(RESULTS_DIR)/corner_hold
file mkdir $::corner_hold_work
# Port paths keep the specification's floor on top of the margin.
set target [expr {$::env(PORT_HOLD_FLOOR_PS) + $::env(HOLD_SLACK_MARGIN)}]
set targets [dict create port $target crossing [expr {double($::env(HOLD_SLACK_MARGIN))}]]
set ::env(HOLD_REPORT_BELOW_PS) [expr {$target + 20}]
set ::corner_hold_script [file join [file dirname [info script]] corner_hold_timing.tcl]
set report [open $::env(REPORTS_DIR)/corner_hold.txt w]
puts $report "targets: port paths [format %.1f $target] ps (floor $::env(PORT_HOLD_FLOOR_PS) ps, margin $::env(HOLD_SLACK_MARGIN) ps), crossings $::env(HOLD_SLACK_MARGIN) ps"

# Worst hold slack of each listed endpoint over both modes and corners
proc time_round {round} {
  set work $::corner_hold_work
  set script $::corner_hold_script
  orfs_write_db $work/round$round.odb
  set jobs {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set out $work/round${round}_${mode}_$corner.txt
      file delete $out
      lappend jobs "( HOLD_ODB=$work/round$round.odb HOLD_MODE=$mode HOLD_CORNER=$corner HOLD_OUT=$out\
        openroad -exit -no_splash -threads 1 $script > $work/round${round}_${mode}_$corner.log 2>&1 ) &"
    }
  }
  catch {exec sh -c "[join $jobs { }] wait"}
  set worst [dict create]
  set ::corner_hold_ports [dict create]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set path $work/round${round}_${mode}_$corner.txt
      if {![file exists $path]} {
        utl::error FLW 980 "corner hold: no timing from $mode $corner in round $round, see [file rootname $path].log"
      }
      set stream [open $path]
      foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 5 || [lindex $line 0] ni {port crossing}
            || ![string is double -strict [lindex $line 2]]} {
          utl::error FLW 981 "corner hold: cannot read '$line' in $path"
        }
        lassign $line kind name slack endpoint pins
        if {$kind eq "port" && (![dict exists $::corner_hold_ports $name $endpoint]
                                || $slack < [dict get $::corner_hold_ports $name $endpoint])} {
          dict set ::corner_hold_ports $name $endpoint $slack
        }
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
          dict set worst $endpoint [list $slack $kind $name $mode $corner [split $pins ,]]
        }
      }
      close $stream
    }
  }
  return $worst
}

# A hold buffer added about 10 ps at the fast corner on the product inputs,
# so an endpoint gets one buffer for every 9 ps it lacks, at most four in a
# round, and the next round adds what is still missing.
set ::corner_hold_cell $::env(HOLD_BUF_CELL)
set ::corner_hold_inserted 0

proc buffers_for {short} {
  return [expr {min(4, int(ceil($short / 9.0)))}]
}

proc port_buffer {bterm} {
  foreach term [[$bterm getNet] getITerms] { return [$term getInst] }
  utl::error FLW 985 "corner hold: port [$bterm getName] drives no cell"
}

# The endpoint as a load pin: an output port is reached through its port
# buffer.
proc endpoint_pin {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne ""} { return $pin }
  set bterm [[ord::get_db_block] findBTerm $endpoint]
  if {$bterm eq "NULL"} { utl::error FLW 984 "corner hold: no pin or port $endpoint" }
  return [sta::find_pin [[[port_buffer $bterm] findITerm A] getName]]
}

# The data pin nearest the path's start whose setup slack stays above the
# floor with the buffers' delay, so that the buffers also serve the other
# endpoints behind that pin. The timer lists a path's pins from its endpoint
# back to its start, so they are read in reverse. A pin on a port's own net
# is passed over: a buffer there stands between the pin and its port buffer,
# and the legalizer put such buffers up to 16 um from the pin, over the
# pin-net bound.
proc hold_place {endpoint pins count} {
  set need [expr {$::env(RECOVERY_FLOOR_PS) + 15.0 * $count}]
  set data {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [[$term getNet] getSigType] eq "CLOCK" || [sta::is_clock $pin]} continue
    if {[llength [[$term getNet] getBTerms]]} continue
    lappend data $pin
  }
  if {![llength $data]} {
    set data [list [endpoint_pin $endpoint]]
  }
  foreach pin [lreverse $data] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $need} { return $pin }
  }
  return ""
}

# A chain of hold buffers ahead of the given load pins, placed at a pin
proc insert_hold_buffers {loads count place} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$place getAvgXY] -> x y
  for {set index 0} {$index < $count} {incr index} {
    set name corner_hold_$::corner_hold_inserted
    insert_buffer -buffer_cell $::corner_hold_cell -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name \
      -net_name ${name}_net
    incr ::corner_hold_inserted
    if {[llength $loads] > 1} {
      # The next buffer of the chain goes ahead of this one alone. With
      # several loads insert_buffer numbers the name itself, so the new cell
      # is found as the driver of the first load.
      set inst NULL
      foreach term [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
        if {[$term isOutputSignal]} { set inst [$term getInst] }
      }
      if {$inst eq "NULL" || ![string match corner_hold_* [$inst getName]]} {
        utl::error FLW 986 "corner hold: no new hold buffer in front of [get_full_name [lindex $loads 0]]"
      }
      set loads [list [sta::find_pin [[$inst findITerm A] getName]]]
    }
  }
}
for {set round 1} {1} {incr round} {
  set worst [time_round $round]
  set short {}
  dict for {endpoint figures} $worst {
    lassign $figures slack kind
    if {$slack < [dict get $targets $kind]} { lappend short [list $endpoint {*}$figures] }
  }
  puts $report "round $round: [dict size $worst] endpoints timed, [llength $short] under target"
  foreach item [lsort -index 0 $short] { puts $report "  [join [lrange $item 0 5] { }]" }
  if {![llength $short]} break
  if {$round > 5} {
    close $report
    utl::error FLW 982 "corner hold: [llength $short] endpoints still under their target after 5 rounds"
  }

  global_route -start_incremental

  # Every place is chosen before any buffer goes in, since the timer reads
  # a changed net without its parasitics until the next estimate. A place
  # must keep its setup slack above the setup floor with the buffers' delay
  # at SS (about 15 ps each) added.

  # An input whose every endpoint is short gets its common share behind its
  # port buffer, ahead of all its loads.
  set shared {}
  dict for {port ends} $::corner_hold_ports {
    set least_short 1e9
    dict for {endpoint slack} $ends { set least_short [expr {min($least_short, $target - $slack)}] }
    set bterm [$block findBTerm $port]
    if {$least_short <= 0 || $bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    set buffer [port_buffer $bterm]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set count [buffers_for $least_short]
    set output [sta::find_pin [[$buffer findITerm Y] getName]]
    set slack [get_property $output slack_max]
    if {$slack ne "INF" && $slack < $::env(RECOVERY_FLOOR_PS) + 15.0 * $count} continue
    set loads {}
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} { lappend loads [sta::find_pin [$term getName]] }
    }
    lappend shared [list $port $loads $count [$buffer findITerm Y]]
  }
  set shared_ports [lmap item $shared {lindex $item 0}]

  # Other buffers go on the short path, at the data pin nearest the endpoint
  # that keeps the floor.
  set places [dict create]
  foreach item [lsort -index 0 $short] {
    lassign $item endpoint slack kind name mode corner pins
    if {$kind eq "port" && $name in $shared_ports} continue
    set count [buffers_for [expr {[dict get $targets $kind] - $slack}]]
    set place [hold_place $endpoint $pins $count]
    if {$place eq ""} {
      utl::warn FLW 987 "corner hold: no pin on the short path to $endpoint keeps the setup floor, buffers at the endpoint"
      set place [endpoint_pin $endpoint]
    }
    set name [get_full_name $place]
    if {![dict exists $places $name] || [dict get $places $name] < $count} { dict set places $name $count }
  }

  foreach item $shared {
    lassign $item port loads count place
    insert_hold_buffers $loads $count $place
  }
  dict for {name count} $places {
    set pin [get_pins $name]
    insert_hold_buffers [list $pin] $count [sta::sta_to_db_pin $pin]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
puts $report "corner hold: $::corner_hold_inserted hold buffers inserted"
close $report
utl::info FLW 983 "corner hold: $::corner_hold_inserted hold buffers inserted, every listed endpoint at its target"
