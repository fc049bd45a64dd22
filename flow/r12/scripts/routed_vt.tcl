# THRESHOLD RECOVERY ON THE ROUTED DATABASE
# Moves signal cells from LVT to their RVT twins where setup allows, on the
# routed and filled database, ahead of the final report. An ASAP7 cell and
# its RVT twin differ only in the threshold layer: same outline, same pins,
# same blockages, so no wire changes and the GDS is streamed again by the
# final stage. An RVT cell is slower, draws less internal power and has less
# input capacitance. Each session holds one corner, as sign-off times them.
#
#   ROUTED_VT_STEP     swap: setup and slew at SS in func, writes the list of
#                      moved cells to ROUTED_VT_LIST
#                      apply: moves the listed cells of ROUTED_VT_ODB, writes ROUTED_VT_OUT
#                      hold: worst hold of ROUTED_VT_ODB at FF in ROUTED_VT_MODE
#   ROUTED_VT_FILES    flow file lists (WC_NLDM_LIB_FILES, BC_NLDM_LIB_FILES,
#                      ADDITIONAL_LIBS, PLATFORM_TCL, RCX_RULES, SC_LEF, ADDITIONAL_LEFS),
#                      RVT included
#   ROUTED_VT_ODB      database read
#   ROUTED_VT_SDC_DIR  folder of the mode SDCs (func.sdc, shift.sdc)
#   ROUTED_VT_FLOOR_PS setup floor, ps (swap)
#   ROUTED_VT_LIST     moved cells, one 'instance master' line each (swap, apply)
#   ROUTED_VT_OUT      database written (apply)
#   ROUTED_VT_REPORT   results are written here (swap, hold)
#
# The parasitics are extracted in the session by OpenRCX with the flow's
# rules, as the final report does. The SDC is read after them, so that its
# reference pins are those of the extracted tree, as sign-off reads it.
# Extraction rewrites the database's wires in memory, so a session that has
# extracted never writes the database: the swap writes its list, and the
# apply step moves the cells on a database read afresh.
# Cells are visited in name order, so a run repeats exactly.

proc fail {message} {
  puts "routed_vt: FAIL $message"
  exit 1
}

foreach name {ROUTED_VT_STEP ROUTED_VT_FILES ROUTED_VT_ODB ROUTED_VT_SDC_DIR ROUTED_VT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set step $::env(ROUTED_VT_STEP)

set flow_files {}
set stream [open $::env(ROUTED_VT_FILES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} { dict set flow_files $name [string trim $value] }
}
close $stream
foreach name {WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS PLATFORM_TCL RCX_RULES SC_LEF ADDITIONAL_LEFS} {
  if {![dict exists $flow_files $name] || [dict get $flow_files $name] eq ""} {
    fail "$::env(ROUTED_VT_FILES): $name is missing"
  }
}
if {![regexp {_RVT_} [dict get $flow_files WC_NLDM_LIB_FILES]]} {
  fail "$::env(ROUTED_VT_FILES): no RVT library among WC_NLDM_LIB_FILES"
}

switch $step {
  swap { set corner SS; set mode func }
  apply { set corner SS; set mode func }
  hold {
    set corner FF
    set mode $::env(ROUTED_VT_MODE)
  }
  default { fail "unknown step $step" }
}

source [dict get $flow_files PLATFORM_TCL]
set prefix [dict get {SS WC FF BC} $corner]
foreach library [concat [dict get $flow_files ${prefix}_NLDM_LIB_FILES] [dict get $flow_files ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db $::env(ROUTED_VT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# The RVT masters join the database's libraries when it holds none yet.
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  set rvt_lef {}
  foreach lef [concat [dict get $flow_files SC_LEF] [dict get $flow_files ADDITIONAL_LEFS]] {
    if {[regexp {_R_1x_} [file tail $lef]]} { lappend rvt_lef $lef }
  }
  if {[llength $rvt_lef] != 1} { fail "the flow's LEFs hold [llength $rvt_lef] RVT cell LEFs, not one" }
  read_lef [lindex $rvt_lef 0]
}

if {$step eq "apply"} {
  foreach name {ROUTED_VT_LIST ROUTED_VT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
  set moved 0
  set stream [open $::env(ROUTED_VT_LIST)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2} { fail "$::env(ROUTED_VT_LIST): cannot read '$line'" }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { fail "$::env(ROUTED_VT_LIST): no instance $name or master $master_name" }
    if {[regsub {_R$} $master_name {_L}] ne [[$inst getMaster] getName]} {
      fail "$name is [[$inst getMaster] getName], not the LVT twin of $master_name"
    }
    $inst swapMaster $master
    incr moved
  }
  close $stream
  if {!$moved} { fail "$::env(ROUTED_VT_LIST) lists no cell" }
  write_db $::env(ROUTED_VT_OUT)
  puts "routed_vt: $moved cells moved to RVT in $::env(ROUTED_VT_OUT)"
  exit 0
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $flow_files RCX_RULES]
set spef [file rootname $::env(ROUTED_VT_REPORT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ROUTED_VT_SDC_DIR)/$mode.sdc

proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $ends]} { fail "no path of kind $side" }
  set worst 1e9
  foreach end $ends { set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}] }
  return $worst
}

# HOLD
# The swap slows data paths, and hold can fall only through a register's
# own hold time or a lighter clock pin. With ROUTED_VT_BEFORE naming the
# line of the unswapped database, the step fails where the worst hold at FF
# fell by more than 0.5 ps and lies under the flow's 9 ps hold margin.
if {$step eq "hold"} {
  set hold [worst min]
  set stream [open $::env(ROUTED_VT_REPORT) w]
  puts $stream [format "hold %s %s %.2f" $mode $corner $hold]
  close $stream
  if {[info exists ::env(ROUTED_VT_BEFORE)]} {
    set stream [open $::env(ROUTED_VT_BEFORE)]
    set line [string trim [read $stream]]
    close $stream
    if {![regexp "^hold $mode $corner (-?\\d+\\.\\d+)\$" $line -> before]} {
      fail "$::env(ROUTED_VT_BEFORE): cannot read '$line'"
    }
    if {$hold < $before - 0.5 && $hold < 9.0} {
      fail [format "worst hold in %s at %s fell from %.2f to %.2f ps" $mode $corner $before $hold]
    }
    puts [format "routed_vt: worst hold in %s at %s %.2f ps, before the swap %.2f ps" $mode $corner $hold $before]
  }
  exit 0
}

# SWAP
if {![info exists ::env(ROUTED_VT_FLOOR_PS)] || ![string is double -strict $::env(ROUTED_VT_FLOOR_PS)]} {
  fail "ROUTED_VT_FLOOR_PS is not set"
}
set floor $::env(ROUTED_VT_FLOOR_PS)

proc output_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pins [sta::find_pin [$term getName]] }
  }
  return $pins
}

# The cell's outputs and the drivers of its inputs, whose delay to their
# other loads changes with the input capacitance.
proc watched_pins {inst} {
  set pins [output_pins $inst]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} { lappend pins [sta::find_pin [$other getName]] }
    }
  }
  return $pins
}

# The output pin and every load of the cell's output net
proc net_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] { lappend pins [sta::find_pin [$other getName]] }
  }
  return $pins
}

proc slew_ps {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew * 1.0 > $worst} { set worst [expr {$slew * 1.0}] }
  }
  return $worst
}

proc setup_ps {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack * 1.0 < $worst} { set worst [expr {$slack * 1.0}] }
  }
  return $worst
}

set setup_before [worst max]
set hold_before [worst min]
# A weaker RVT driver gives its net a slower edge: a move is kept only while
# every pin of the cell's output net stays within 90% of the slew limit that
# sign-off applies (the libraries' 320 ps at SS), or no slower than before.
set slew_limit [sta::max_slew_check_limit]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} { fail "no slew limit ($slew_limit)" }
set slew_bound [expr {0.9 * $slew_limit}]
set slews_before [sta::max_slew_violation_count]

# Candidates: LVT cells with one output and an RVT twin, off the clock
# network. A register's clock pin is on it, and the register is a
# candidate; a clock buffer, inverter or gate is not. Taps, fill, decap and
# ties are left as they are.
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_L$} $name -> base]} continue
  if {[regexp {^(ICG|TAP|FILL|DECAP|TIE)} $name]} continue
  set outputs [output_pins $inst]
  if {[llength $outputs] != 1 || [sta::is_clock [lindex $outputs 0]]} continue
  set on_clock 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![string match */CLK [$term getName]]} { set on_clock 1 }
  }
  if {$on_clock} continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [sta::find_liberty_cell [$twin getName]] eq ""} continue
  lappend candidates [list [$inst getName] $inst $twin]
}
set candidates [lsort -index 0 $candidates]

# Rounds: every candidate still in LVT whose cell and drivers keep 40 ps
# over the floor is swapped at once, but for a cell that no path of func
# times (the scan-enable tree and the scan links, held off by case analysis,
# switched only at the shift period), which the flow's own SDC, with scan
# enable free, times at the functional period; then every swap whose cell or driver
# has fallen under the floor, or under its own slack where that was already
# lower, is taken back, pass after pass until none is.
set swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set batch {}
  foreach candidate $candidates {
    lassign $candidate name inst twin
    if {[dict exists $swapped $name]} continue
    set slack [setup_ps [watched_pins $inst]]
    if {[setup_ps [output_pins $inst]] >= 1e9} continue
    if {$slack >= $floor + 40} {
      lappend batch [list $name $inst $twin [expr {min($slack, $floor)}] [expr {max([slew_ps [net_pins $inst]], $slew_bound)}]]
    }
  }
  if {![llength $batch]} break
  set kept [dict create]
  foreach change $batch {
    lassign $change name inst twin bound slew
    dict set kept $name [list $inst [$inst getMaster] $bound $slew]
    $inst swapMaster $twin
  }
  for {set pass 1} {$pass <= 20} {incr pass} {
    set undone 0
    dict for {name entry} $kept {
      lassign $entry inst old bound slew
      if {[setup_ps [watched_pins $inst]] >= $bound && [slew_ps [net_pins $inst]] <= $slew} continue
      $inst swapMaster $old
      dict unset kept $name
      incr undone
    }
    if {!$undone} break
  }
  if {$undone} { fail "round $round did not settle in 20 passes" }
  dict for {name entry} $kept { dict set swapped $name 1 }
  puts [format "routed_vt: round %d, %d of %d cells kept in RVT" $round [dict size $kept] [llength $batch]]
}

set setup_after [worst max]
set hold_after [worst min]
# A moved register's clock pin is lighter, which shifts its leaf's clock
# arrival by a fraction of a picosecond and is not among the watched pins,
# so the worst setup may move by up to 1 ps.
set slews_after [sta::max_slew_violation_count]
if {$slews_after > $slews_before} { fail "slew violations rose from $slews_before to $slews_after" }
if {$setup_after < min($setup_before, $floor) - 1.0} {
  fail [format "setup fell from %.2f to %.2f ps, more than 1 ps under the floor of %.1f ps or the slack before" \
    $setup_before $setup_after $floor]
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} { dict incr counts $base }
}
set stream [open $::env(ROUTED_VT_REPORT) w]
puts $stream [format "swap %d of %d candidates to RVT" [dict size $swapped] [llength $candidates]]
puts $stream [format "setup func SS %.2f %.2f" $setup_before $setup_after]
puts $stream [format "hold func SS %.2f %.2f" $hold_before $hold_after]
puts $stream [format "slew violations func SS %d %d, bound %.1f ps" $slews_before $slews_after $slew_bound]
foreach {base count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $stream "cell $base $count"
}
close $stream
if {![info exists ::env(ROUTED_VT_LIST)] || $::env(ROUTED_VT_LIST) eq ""} { fail "ROUTED_VT_LIST is not set" }
set stream [open $::env(ROUTED_VT_LIST) w]
foreach candidate $candidates {
  lassign $candidate name inst twin
  if {[dict exists $swapped $name]} { puts $stream [list $name [$twin getName]] }
}
close $stream
