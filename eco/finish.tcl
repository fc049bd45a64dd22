# FLOW FILES
set flow_files {}
set stream [open $::env(ECO_FLOW_FILES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set flow_files $name [string trim $value]
  }
}
close $stream

read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]

# ROUTING CHECKS
if {[check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]} {
  error "antenna violations after the ECO route, see $::env(ECO_REPORTS)/eco_antennas.log"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "[llength $unrouted] nets unrouted after the ECO route: [lrange $unrouted 0 4]" }

# FILL
filler_placement -prefix ECO_FILLER_ [dict get $flow_files FILL_CELLS]
global_connect
check_placement -verbose

write_db $::env(ECO_RESULT)
