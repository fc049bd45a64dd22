# The ECO router holds every wire but the touched nets', and does not see a
# corner-spacing conflict between a new wire and a held one. The routed
# database is checked around the touched nets, and each held net that a
# marker names with a touched net is written out, to be rerouted with them.
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]

set touched [dict create]
set stream [open $::env(ECO_TOUCHED)]
foreach name [split [read $stream] "\n"] {
  if {[string trim $name] ne ""} { dict set touched [string trim $name] 1 }
}
close $stream
if {[dict size $touched] == 0} { error "no touched net in $::env(ECO_TOUCHED)" }

# CHECKED AREA
# The bounding box of every touched net's route guides, with a 2 um halo
set x1 {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in $::env(ECO_CHECK_ODB)" }
  set guides [$net getGuides]
  if {![llength $guides]} { error "touched net $name has no route guide" }
  foreach guide $guides {
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    if {$x1 eq ""} {
      lassign [list $left $bottom $right $top] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, $left)}]
      set y1 [expr {min($y1, $bottom)}]
      set x2 [expr {max($x2, $right)}]
      set y2 [expr {max($y2, $top)}]
    }
  }
}
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
drt::check_drc -output_file $::env(ECO_DRC_REPORT) -box $area

# CONFLICTS
set conflicts {}
set markers 0
set stream [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
  set new [lmap name $nets {expr {[dict exists $touched $name] ? [continue] : $name}}]
  if {[llength $new] == [llength $nets]} continue
  if {[llength $new] == 0} { error "a marker names only touched nets: $line" }
  incr markers
  foreach name $new {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      error "a marker names $name with a touched net, and it can't be rerouted"
    }
    if {[lsearch -exact $conflicts $name] < 0} { lappend conflicts $name }
  }
}
close $stream

set stream [open $::env(ECO_CONFLICTS) w]
puts -nonewline $stream [join $conflicts "\n"]
close $stream
puts "eco conflicts: $markers markers with a touched net, [llength $conflicts] held nets to reroute: $conflicts"
