# POWER RECOVERY
# Cells whose every path keeps the floor are moved from SLVT to LVT and then
# down one drive strength at a time, with both corners loaded, ahead of the
# flow's last slew, setup and hold repair, which may size a cell back where
# the estimate was short. It runs twice: in the clock-tree stage on the
# placement estimate, before that stage's database is written, and in the
# global-route stage on the global-route estimate. Each stage's floor is the
# setup goal plus three standard deviations of that stage's estimate error.
# Cells are visited in name order, so a run repeats exactly at a fixed thread
# count.

# Floor of a stage, in ps, from the environment variable that holds it
proc recovery_floor_ps {variable} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    utl::error FLW 970 "power recovery: $variable is not set"
  }
  return $::env($variable)
}

# The parasitic estimates that recovery times with, in order: placement
# alone in the clock-tree stage, placement then global routing after it.
set ::recovery_estimates {placement global_routing}

# Drive strength of an ASAP7 name, x1p5 read as 1.5 and xp33 as 0.33
proc cell_drive {name} {
  if {![regexp {^(.+?)x(\d*)p?(\d*)(f?)_ASAP7_75t_(L|SL|R)$} $name -> family whole fraction fast vt]} {
    return {}
  }
  if {$whole eq ""} { set whole 0 }
  set drive [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
  return [list "$family$fast" $drive $vt]
}

proc output_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend pins [sta::find_pin [$term getName]]
    }
  }
  return $pins
}

# The cell's own outputs and every driver of its inputs, since a new input
# capacitance changes the driver's delay to its other loads.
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

proc worst_slack_ps {pins {side max}} {
  set worst 1e9
  foreach pin $pins {
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && $slack ne "" && $slack * 1.0 < $worst} { set worst [expr {$slack * 1.0}] }
  }
  return $worst
}

# After a change of master the timer drops the estimated parasitics of the
# cell's nets and reads its paths about 30 ps fast at SS, so every change is
# judged only after the whole design has been estimated again.
proc estimate_again {} {
  # Without a placement estimate first, the resizer stops later with EST-0104
  # (inconsistent parasitics state).
  foreach estimate $::recovery_estimates {
    estimate_parasitics -$estimate
  }
}

# Changes a batch of cells, then takes back every change whose cell or
# driver now has less setup slack than the floor, or less than before where
# it already had less, or likewise less hold slack than the hold margin,
# until none is left. A slower threshold adds delay, so its hold is left to
# the repair that follows.
proc change_batch {changes floor check_hold} {
  set before [dict create]
  foreach change $changes {
    lassign $change inst master
    set pins [watched_pins $inst]
    dict set before $inst [list [expr {min([worst_slack_ps $pins], $floor)}] \
      [expr {min([worst_slack_ps $pins min], $::env(HOLD_SLACK_MARGIN))}]]
  }
  set kept [dict create]
  foreach change $changes {
    lassign $change inst master
    dict set kept $inst [$inst getMaster]
    $inst swapMaster $master
  }
  # A change taken back can cost another cell's hold, so a batch that has
  # not settled after 20 passes is taken back whole. A figure that was
  # already under its bound may lose up to 0.5 ps.
  for {set pass 1} {$pass <= 20} {incr pass} {
    estimate_again
    set undone 0
    dict for {inst old} $kept {
      set pins [watched_pins $inst]
      lassign [dict get $before $inst] setup hold
      if {[worst_slack_ps $pins] >= $setup - 0.5 * ($setup < $floor)
          && (!$check_hold || [worst_slack_ps $pins min] >= $hold - 0.5 * ($hold < $::env(HOLD_SLACK_MARGIN)))} {
        continue
      }
      $inst swapMaster $old
      dict unset kept $inst
      incr undone
    }
    if {!$undone} { return [dict size $kept] }
  }
  dict for {inst old} $kept { $inst swapMaster $old }
  estimate_again
  utl::warn FLW 974 "power recovery: a batch of [llength $changes] changes did not settle and was taken back"
  return 0
}

proc recover_power {floor_variable estimates} {
  set ::recovery_estimates $estimates
  set floor [recovery_floor_ps $floor_variable]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dont_use {}
  foreach pattern $::env(DONT_USE_CELLS) { lappend dont_use $pattern }

  # Masters of each family and threshold, smallest drive first
  set families [dict create]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      set skip 0
      foreach pattern $dont_use { if {[string match $pattern $name]} { set skip 1 } }
      if {$skip || [sta::find_liberty_cell $name] eq ""} continue
      set parsed [cell_drive $name]
      if {$parsed eq ""} continue
      lassign $parsed family drive vt
      dict lappend families "$family $vt" [list $drive $master]
    }
  }
  dict for {key members} $families {
    dict set families $key [lsort -real -index 0 $members]
  }

  # Candidates: signal cells with a single output, off the clock network
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    if {[regexp {^(ICG|SDF|DFF|TAP|FILL|DECAP|TIE)} [$master getName]]} continue
    set outputs [output_pins $inst]
    if {[llength $outputs] != 1} continue
    set on_clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock || [sta::is_clock [lindex $outputs 0]]} continue
    lappend candidates [list [$inst getName] $inst]
  }
  set candidates [lsort -index 0 $candidates]
  utl::info FLW 971 [format "power recovery: %d candidate cells, floor %.1f ps" [llength $candidates] $floor]

  # Threshold, SLVT to LVT
  estimate_again
  set changes {}
  foreach candidate $candidates {
    set inst [lindex $candidate 1]
    set parsed [cell_drive [[$inst getMaster] getName]]
    if {$parsed eq "" || [lindex $parsed 2] ne "SL"} continue
    if {[worst_slack_ps [output_pins $inst]] < $floor} continue
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if {$twin eq "NULL" || [sta::find_liberty_cell [$twin getName]] eq ""} continue
    lappend changes [list $inst $twin]
  }
  set swapped [change_batch $changes $floor 0]
  utl::info FLW 972 "power recovery: $swapped of [llength $changes] cells from SLVT to LVT"

  # Drive strength, one step down a round
  for {set round 1} {$round <= 3} {incr round} {
    set changes {}
    foreach candidate $candidates {
      set inst [lindex $candidate 1]
      set parsed [cell_drive [[$inst getMaster] getName]]
      if {$parsed eq ""} continue
      lassign $parsed family drive vt
      set smaller ""
      foreach member [dict get $families "$family $vt"] {
        if {[lindex $member 0] < $drive} { set smaller [lindex $member 1] }
      }
      if {$smaller eq "" || [worst_slack_ps [output_pins $inst]] < $floor} continue
      lappend changes [list $inst $smaller]
    }
    if {![llength $changes]} break
    set downsized [change_batch $changes $floor 1]
    utl::info FLW 973 "power recovery: round $round, $downsized of [llength $changes] cells one drive strength down"
    if {!$downsized} break
  }
}
