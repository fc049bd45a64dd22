# SETTINGS
proc survey_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "survey: $name is not set"
  }
  return $::env($name)
}

proc survey_input {name} {
  set path [survey_setting $name]
  if {![file isfile $path]} {
    error "survey: $name $path does not exist"
  }
  return $path
}

# One "key: files" line for each corner in the list that libraries.py writes.
proc survey_libraries {key} {
  set path [survey_input SURVEY_LIBRARIES]
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    if {[regexp {^(\w+): (.+)$} $line -> name files] && $name eq $key} {
      foreach file $files {
        if {![file isfile $file]} {
          error "survey: library $file does not exist"
        }
      }
      return $files
    }
  }
  error "survey: $path lists no $key libraries"
}

proc read_extracted {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Written through a temporary file, so that a failed session leaves no
# output that make would take as done.
proc open_output {path {database ""}} {
  if {$database eq ""} {
    set database [survey_setting SURVEY_ODB]
  }
  file mkdir [file dirname $path]
  set stream [open $path.tmp w]
  puts $stream "# written by survey/[file tail [info script]] from $database"
  return $stream
}

proc close_output {stream path} {
  close $stream
  file rename -force $path.tmp $path
}

# SIGN-OFF SESSION
# One corner and one mode, read in sign-off's order. The SPEF is read again
# after the SDC because the port budgets ask for arrivals, and a net timed
# before that keeps its first reduced model.
proc open_signoff_session {corner mode} {
  suppress_message STA 1212
  foreach library [survey_libraries $corner] {
    read_liberty $library
  }
  read_db [survey_input SURVEY_ODB]
  set spef [survey_input SURVEY_SPEF]
  read_extracted $spef

  set ::clock_tree_built 1
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
  read_sdc [survey_input SURVEY_SDC]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_extracted $spef
  utl::info FLW 970 "survey: $mode mode at $corner, [file tail $spef] on [survey_setting SURVEY_ODB]"
}

# Names as sign-off writes them, without the escapes of the database.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc is_physical {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# CLOCK TREE
# Walks down from the clock port through buffers, inverters and gates. Every
# flop and bank clock pin is a sink, filed under the nearest gate above it
# ("root" for none). Any other cell on the tree stops the walk, because its
# sinks could not be filed.
proc walk_clock_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "survey: no net on clock port $port"
  }
  set tree {}
  set gates [dict create]
  set sinks [dict create]
  set pending [list [list [$bterm getNet] root]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        dict set gates [$inst getName] $gate
        set next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend tree [$inst getName]
        set next [list [output_net $inst] $gate]
      } elseif {[$master isBlock] || ([is_register $master] && $pin eq "CLK")} {
        dict set sinks "[$inst getName]/$pin" $gate
        continue
      } else {
        error "survey: clock net [$net getName] reaches [$inst getName]/$pin ([$master getName])"
      }
      if {[lindex $next 0] ne "NULL"} {
        lappend pending $next
      }
    }
  }
  if {![dict size $sinks]} {
    error "survey: no sink found below $port"
  }
  return [dict create tree $tree gates $gates sinks $sinks]
}

# FANOUT
# The timing endpoints that a net reaches, through buffers and logic, up to
# the next register, gate, bank or output port.
proc fanout_endpoints {net} {
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [is_register $master] || [string match ICG* [$master getName]]} {
        lappend found "[$load getName]/[[$term getMTerm] getName]"
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# HOLD BUFFERS
# Endpoint against the hold buffers (hold*) that feed it.
proc hold_endpoints {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      error "survey: hold buffer [$inst getName] drives no net"
    }
    foreach endpoint [fanout_endpoints $net] {
      dict lappend found $endpoint [$inst getName]
    }
  }
  if {![dict size $found]} {
    error "survey: no hold buffer (hold*) in the database"
  }
  return $found
}

# HOLD SLACK
# Every endpoint's hold slack at each corner, the least over its path groups,
# with the start of that worst path.
proc write_hold_slack {path corners database} {
  set stream [open_output $path $database]
  puts $stream "corner\tendpoint\thold_slack_ps\tstartpoint"
  foreach corner $corners {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [plain [get_full_name [$end pin]]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack [plain [get_full_name [[[$end path] start_path] pin]]]]
      }
    }
    if {![dict size $worst]} {
      error "survey: no hold path at $corner"
    }
    dict for {pin entry} $worst {
      puts $stream [format "%s\t%s\t%.3f\t%s" $corner $pin {*}$entry]
    }
  }
  close_output $stream $path
}
