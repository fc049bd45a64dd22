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
set work $::env(RESULTS_DIR)/corner_hold
file mkdir $work
# Port paths keep the specification's floor on top of the margin.
set target [expr {$::env(PORT_HOLD_FLOOR_PS) + $::env(HOLD_SLACK_MARGIN)}]
set targets [dict create port $target crossing [expr {double($::env(HOLD_SLACK_MARGIN))}]]
set ::env(HOLD_REPORT_BELOW_PS) [expr {$target + 20}]
set script [file join [file dirname [info script]] corner_hold_timing.tcl]
set report [open $::env(REPORTS_DIR)/corner_hold.txt w]
puts $report "targets: port paths [format %.1f $target] ps (floor $::env(PORT_HOLD_FLOOR_PS) ps, margin $::env(HOLD_SLACK_MARGIN) ps), crossings $::env(HOLD_SLACK_MARGIN) ps"

# Worst hold slack of each listed endpoint over both modes and corners
proc time_round {round} {
  global work script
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
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set path $work/round${round}_${mode}_$corner.txt
      if {![file exists $path]} {
        utl::error FLW 980 "corner hold: no timing from $mode $corner in round $round, see [file rootname $path].log"
      }
      set stream [open $path]
      foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 4 || [lindex $line 0] ni {port crossing}
            || ![string is double -strict [lindex $line 2]]} {
          utl::error FLW 981 "corner hold: cannot read '$line' in $path"
        }
        lassign $line kind name slack endpoint
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
          dict set worst $endpoint [list $slack $kind $name $mode $corner]
        }
      }
      close $stream
    }
  }
  return $worst
}

# Each buffer adds about 6 ps at the fast corner, so an endpoint gets one
# buffer for every 6 ps it lacks, at most four in a round.
set hold_cell $::env(HOLD_BUF_CELL)
set inserted 0
for {set round 1} {1} {incr round} {
  set worst [time_round $round]
  set short {}
  dict for {endpoint figures} $worst {
    lassign $figures slack kind
    if {$slack < [dict get $targets $kind]} { lappend short [list $endpoint {*}$figures] }
  }
  puts $report "round $round: [dict size $worst] endpoints timed, [llength $short] under target"
  foreach item [lsort -index 0 $short] { puts $report "  [join $item { }]" }
  if {![llength $short]} break
  if {$round > 4} {
    close $report
    utl::error FLW 982 "corner hold: [llength $short] endpoints still under their target after 4 rounds"
  }

  global_route -start_incremental
  foreach item [lsort -index 0 $short] {
    lassign $item endpoint slack kind
    set count [expr {min(4, int(ceil(([dict get $targets $kind] - $slack) / 6.0)))}]
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} { utl::error FLW 984 "corner hold: $endpoint is not a cell pin, and gets no hold buffer here" }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name corner_hold_$inserted -net_name corner_hold_net_$inserted
      incr inserted
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
puts $report "corner hold: $inserted hold buffers inserted"
close $report
utl::info FLW 983 "corner hold: $inserted hold buffers inserted, every listed endpoint at its target"
