# Holds a placed database to the conditions under which CI fails the flow:
# an unconstrained endpoint, a constraint name that matches nothing, an
# illegal macro or an unconnected supply. Every miss is printed and the exit
# status is the number of misses.
set failures 0
proc miss {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

foreach name {CHECK_ODB CHECK_LOGS CHECK_PLATFORM CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no database $::env(CHECK_ODB)"
  exit 1
}

# DESIGN AND CONSTRAINTS
source $::env(CHECK_PLATFORM)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach library [glob $::env(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${flavour}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $::env(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(CHECK_ODB)
source $::env(CHECK_PLATFORM)/setRC.tcl
set ::env(FLOW_SCAN_EN_FREE) 1
with_output_to_variable sdc_messages {
  read_sdc $::env(CHECK_SDC)
}
puts $sdc_messages

# NAMES THAT MATCH NOTHING
set unmatched {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-\d+.*not found} $line]} {
    lappend unmatched $line
  }
}
foreach log [glob -nocomplain $::env(CHECK_LOGS)/*.log] {
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {STA-\d+.*not found} $line]} {
      lappend unmatched "[file tail $log]: $line"
    }
  }
  close $stream
}
foreach line $unmatched {
  miss "constraint matches nothing: $line"
}

# UNCONSTRAINED ENDPOINTS
# An asynchronous input bounded by set_max_delay has a slack and counts as
# constrained.
estimate_parasitics -placement
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
set listed 0
foreach line [split $unconstrained "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match Warning* $endpoint]} {
    continue
  }
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  if {[llength $pins] == 0} {
    continue
  }
  incr listed
  set slack [get_property $pins slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    miss "unconstrained endpoint $endpoint"
  }
}
puts "unconstrained endpoints listed by check_setup: $listed"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  miss "no macro in the database"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    miss "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      miss "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    miss "supply $net_name: $message"
  }
}

puts "flow check: $failures misses"
exit [expr {$failures ? 1 : 0}]
