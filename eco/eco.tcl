# FLOW FILES
set flow_files {}
set stream [open $::env(ECO_FLOW_FILES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set flow_files $name [string trim $value]
  }
}
close $stream

proc flow_file {name} {
  if {![dict exists $::flow_files $name] || [dict get $::flow_files $name] eq ""} {
    error "$::env(ECO_FLOW_FILES): $name is missing"
  }
  return [dict get $::flow_files $name]
}

# DESIGN
# Only the slow libraries are read: the resizer needs a view of the hold
# cell, and every figure that judges the ECO is taken later, a corner a session.
source [flow_file PLATFORM_TCL]
foreach library [concat [flow_file WC_NLDM_LIB_FILES] [flow_file ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set ::env($name) [flow_file $name]
}
source [flow_file FASTROUTE_TCL]

# PLAN
# One line an edit, written by eco/plan.py:
#   move PORT BUFFER
#   hold PORT LOAD_PIN
#   free NET
set moves {}
set holds {}
set frees {}
set stream [open $::env(ECO_PLAN)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  switch -- [lindex $line 0] {
    move { lappend moves [lrange $line 1 end] }
    hold { lappend holds [lrange $line 1 end] }
    free { lappend frees [lindex $line 1] }
    default { error "$::env(ECO_PLAN): cannot read '$line'" }
  }
}
close $stream
puts "plan: [llength $moves] port buffers to move, [llength $holds] hold cells to insert"

set summary [open $::env(ECO_SUMMARY) w]
set touched_nets {}
set movable {}

# Fillers and decaps inside a window around a spot are taken out, so that
# the legalizer finds free sites there and moves nothing else.
proc clear_fillers {x y} {
  set half_width [expr {12 * $::dbu}]
  set half_height [expr {5 * $::row_height}]
  set removed 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x - $half_width || [$box xMin] > $x + $half_width} continue
    if {[$box yMax] < $y - $half_height || [$box yMin] > $y + $half_height} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The spot inside the core that faces the pin
proc spot_beside {bterm width} {
  lassign [center [$bterm getBBox]] x y
  set clamp_x [expr {min(max($x, [$::core xMin]), [$::core xMax] - $width)}]
  set clamp_y [expr {min(max($y, [$::core yMin]), [$::core yMax] - $::row_height)}]
  if {$y <= [$::core yMin]} { return [list $clamp_x [$::core yMin]] }
  if {$y >= [$::core yMax]} { return [list $clamp_x [expr {[$::core yMax] - $::row_height}]] }
  if {$x <= [$::core xMin]} { return [list [$::core xMin] $clamp_y] }
  return [list [expr {[$::core xMax] - $width}] $clamp_y]
}

# Timing reports print instance names plain, and the database keeps their
# brackets escaped.
proc find_pin {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$::block findInst [regsub -all {([][])} $inst_name {\\\1}]] }
  if {$slash < 0 || $inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc touch {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  if {[lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

global_route -start_incremental

# PORT BUFFERS
foreach move $moves {
  lassign $move port_name buffer_name
  set bterm [$block findBTerm $port_name]
  set buffer [$block findInst $buffer_name]
  if {$bterm eq "NULL" || $buffer eq "NULL"} { error "plan: no port $port_name or cell $buffer_name" }
  set pin_net [$bterm getNet]
  if {[lsearch -exact [lmap term [$pin_net getITerms] {$term getInst}] $buffer] < 0} {
    error "plan: $buffer_name is not on the pin net of $port_name"
  }
  lassign [$buffer getLocation] old_x old_y
  lassign [spot_beside $bterm [[$buffer getMaster] getWidth]] x y
  set removed [clear_fillers $x $y]
  $buffer setLocation $x $y
  lappend movable $buffer
  foreach term [$buffer getITerms] { touch [$term getNet] }
  puts $summary [format "move %s %s from %.3f %.3f toward %.3f %.3f, %d fillers cleared" $port_name $buffer_name \
    [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $removed]
}

# HOLD CELLS
# The hold cell goes beside the driver and takes over the wire to the load,
# so it adds its own delay and leaves the wire as it was.
set hold_cell [flow_file HOLD_BUF_CELL]
foreach hold $holds {
  lassign $hold port_name load_name
  set load [find_pin $load_name]
  if {$load eq "NULL" || [$load getNet] eq "NULL"} { error "plan: no connected pin $load_name" }
  set net [$load getNet]
  set drivers [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }]
  if {[llength $drivers] != 1} { error "plan: the net of $load_name has no single driving cell" }
  set driver [lindex $drivers 0]
  touch $net
  lassign [$driver getAvgXY] -> x y
  set removed [clear_fillers $x $y]
  set cell_name eco_hold_[regsub -all {\W} $port_name _]
  insert_buffer -buffer_cell $hold_cell -load_pins [list [sta::find_pin [$load getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $cell_name -net_name ${cell_name}_net

  # insert_buffer may append a number to the names, so the new cell is found
  # as the driver of the load's new net.
  set inst NULL
  foreach term [[$load getNet] getITerms] {
    if {[$term isOutputSignal]} { set inst [$term getInst] }
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $hold_cell || [$load getNet] eq $net} {
    error "insert_buffer put no $hold_cell in front of $load_name"
  }
  set cell_name [$inst getName]
  lappend movable $inst
  foreach term [$inst getITerms] { touch [$term getNet] }
  puts $summary [format "hold %s %s %s before %s, %d fillers cleared" $port_name $cell_name $hold_cell $load_name $removed]
}

# RELEASED NETS TO REROUTE
foreach name $frees {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "plan: no routed net $name" }
  touch $net
  puts $summary "free $name"
}

# LEGALIZATION
# Every cell but the moved and new ones is locked, so the legalizer can only
# place those in the cleared sites.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable $inst] >= 0} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
# The banks' data wires fan in on M2 and M3 over the last few microns before
# their pins. On the first attempts the legalizer packed the csr_araddr
# buffers into that strip beside lane 3's ping bank, where the router found no
# access to two of their output pins. A placement blockage keeps moved and new
# cells 2.5 um clear of each macro's halo on its pin side while they are
# legalized.
set macro_keepout [expr {round(4.5 * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_x {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins_x [lindex [center [$term getBBox]] 0]
  }
  set pins_x [tcl::mathop::/ [tcl::mathop::+ {*}$pins_x] [llength $pins_x]]
  if {$pins_x < ([$box xMin] + [$box xMax]) / 2} {
    set x1 [expr {[$box xMin] - $macro_keepout}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $macro_keepout}]
  }
  lappend blockages [odb::dbBlockage_create $block $x1 [expr {[$box yMin] - 2 * $dbu}] $x2 \
    [expr {[$box yMax] + 2 * $dbu}]]
}

# A site kept free on each side of a moved or new cell leaves its pins the
# second-metal tracks that a packed cluster of port buffers took from each
# other (two pin shorts on the first attempt).
set_placement_padding -instances [lmap inst $movable {$inst getName}] -left 1 -right 1
detailed_placement
set_placement_padding -instances [lmap inst $movable {$inst getName}] -left 0 -right 0
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
}
foreach inst $movable {
  lassign [$inst getLocation] x y
  puts $summary [format "placed %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
check_placement -verbose

# ROUTING
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $summary "reroute [$net getName]"
}
global_route -end_incremental

# Every touched net needs guides for the detailed router
set unguided {}
foreach net $touched_nets {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} { error "global route left touched nets without guides: $unguided" }
set stream [open $::env(ECO_TOUCHED) w]
puts $stream [join [lmap net $touched_nets {$net getName}] "\n"]
close $stream
close $summary
write_db $::env(ECO_PRE_ROUTE)
