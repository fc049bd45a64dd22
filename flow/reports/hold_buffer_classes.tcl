# Counts the hold buffers of a database by the kind of path they delay. A
# hold buffer is an instance that repair_timing named hold*. Each one is
# followed forward and back through other hold buffers to the pins that the
# chain joins, and the chain is classed by those pins, in this order:
#   scan link     a load is a flop's SI pin
#   macro pin     the driver or a load is a bank pin
#   port          the driver is an input pin or its port buffer, or a load
#                 is an output pin or its port buffer
#   functional    any other register to register path
# Usage: HOLD_ODB=... [HOLD_REPORT=...] [HOLD_TOP=...] openroad -exit hold_buffer_classes.tcl
# HOLD_TOP names the product's top, and a database of another top is refused.
if {![info exists ::env(HOLD_NO_READ)]} { read_db $::env(HOLD_ODB) }
set block [ord::get_db_block]
if {[info exists ::env(HOLD_TOP)] && [$block getName] ne $::env(HOLD_TOP)} {
  utl::error FLW 954 "hold classes: the database holds [$block getName], not $::env(HOLD_TOP)"
}

proc is_hold_buffer {inst} {
  return [regexp {^(hold[0-9]+|corner_hold_[0-9]+)$} [$inst getName]]
}

proc is_port_buffer {inst} {
  return [regexp {^(input|output)[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Load pins beyond the hold buffers, as {kind name} pairs.
proc far_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_hold_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[far_loads $next]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend found [list macro [$inst getName]]
    } elseif {[is_port_buffer $inst]} {
      lappend found [list port [$inst getName]]
    } elseif {[[$term getMTerm] getName] eq "SI"} {
      lappend found [list scan [$inst getName]]
    } else {
      lappend found [list cell [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

# The driver beyond the hold buffers, as a kind.
proc far_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[is_hold_buffer $driver]} {
      set net [input_net $driver]
      continue
    }
    if {[[$driver getMaster] isBlock]} {
      return macro
    }
    if {[is_port_buffer $driver]} {
      return port
    }
    return cell
  }
}

# CLASSES
set classes {scan macro port functional}
set counts [dict create]
set areas [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set dbu [$block getDbUnitsPerMicron]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set net [output_net $inst]
  if {$net eq "NULL" || [input_net $inst] eq "NULL"} {
    utl::error FLW 950 "hold classes: [$inst getName] is not connected"
  }
  set load_kinds [lsort -unique [lmap load [far_loads $net] {lindex $load 0}]]
  set driver_kind [far_driver [input_net $inst]]
  if {"scan" in $load_kinds} {
    set class scan
  } elseif {"macro" in $load_kinds || $driver_kind eq "macro"} {
    set class macro
  } elseif {"port" in $load_kinds || $driver_kind eq "port"} {
    set class port
  } else {
    set class functional
  }
  dict incr counts $class
  set master [$inst getMaster]
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set instances 0
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr instances
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set lines {}
lappend lines [format "hold buffers %d of %d instances (fill and taps left out)" $total $instances]
foreach class $classes {
  lappend lines [format "class %-10s %6d buffers %8.1f um2" $class [dict get $counts $class] [dict get $areas $class]]
}
lappend lines [format "design area %.1f um2" $design_area]
foreach line $lines {
  puts $line
}
if {[info exists ::env(HOLD_REPORT)]} {
  set report [open $::env(HOLD_REPORT) w]
  puts $report [join $lines \n]
  close $report
}
