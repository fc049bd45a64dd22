# POWER RECOVERY
# Cells whose every path keeps the floor are moved from SLVT to LVT and then
# down one drive strength at a time. It runs on the global-route parasitics
# with both corners loaded, ahead of the flow's last slew, setup and hold
# repair, which may size a cell back where the estimate was short. Cells are
# visited in name order, so a run repeats exactly at a fixed thread count.

proc recovery_floor_ps {} {
  if {![info exists ::env(RECOVERY_FLOOR_PS)] || ![string is double -strict $::env(RECOVERY_FLOOR_PS)]} {
    utl::error FLW 970 "power recovery: RECOVERY_FLOOR_PS is not set"
  }
  return $::env(RECOVERY_FLOOR_PS)
}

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

# A change stands if setup keeps the floor. A smaller cell also lightens
# its driver, whose other loads then see less hold, so a downsized cell must
# leave no hold slack below the hold margin, or below its own value where it
# already was. A slower threshold only adds delay, and is not timed for hold.
proc try_master {inst master floor check_hold} {
  set old [$inst getMaster]
  set pins [watched_pins $inst]
  if {$check_hold} { set hold_before [worst_slack_ps $pins min] }
  replace_cell [$inst getName] [$master getName]
  set kept [expr {[worst_slack_ps $pins] >= $floor}]
  if {$kept && $check_hold} {
    set kept [expr {[worst_slack_ps $pins min] >= min($hold_before, $::env(HOLD_SLACK_MARGIN))}]
  }
  if {!$kept} { replace_cell [$inst getName] [$old getName] }
  return $kept
}

proc recover_power {} {
  set floor [recovery_floor_ps]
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
  set swapped 0
  foreach candidate $candidates {
    set inst [lindex $candidate 1]
    set parsed [cell_drive [[$inst getMaster] getName]]
    if {$parsed eq "" || [lindex $parsed 2] ne "SL"} continue
    lassign $parsed family drive
    if {[worst_slack_ps [output_pins $inst]] < $floor} continue
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if {$twin eq "NULL" || [sta::find_liberty_cell [$twin getName]] eq ""} continue
    incr swapped [try_master $inst $twin $floor 0]
  }
  utl::info FLW 972 "power recovery: $swapped cells from SLVT to LVT"

  # Drive strength, one step at a time while the floor holds
  set downsized 0
  foreach candidate $candidates {
    set inst [lindex $candidate 1]
    while 1 {
      set parsed [cell_drive [[$inst getMaster] getName]]
      if {$parsed eq ""} break
      lassign $parsed family drive vt
      set smaller ""
      foreach member [dict get $families "$family $vt"] {
        if {[lindex $member 0] < $drive} { set smaller [lindex $member 1] }
      }
      if {$smaller eq "" || [worst_slack_ps [output_pins $inst]] < $floor} break
      if {![try_master $inst $smaller $floor 1]} break
      incr downsized
    }
  }
  utl::info FLW 973 "power recovery: $downsized steps down in drive strength"
}
