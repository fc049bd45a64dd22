set odb_file $::env(PIN_NETS_ODB)
set spef_file $::env(PIN_NETS_SPEF)
set table_file $::env(PIN_NETS_TABLE)

read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Names in the SPEF and in the database are compared without escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# The port buffer is the one load of an input pin, or the one driver of an
# output pin
proc port_buffer {terminal} {
  set wanted [expr {[$terminal getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  return [lmap iterm [[$terminal getNet] getITerms] { if {[$iterm getIoType] ne $wanted} continue; set iterm }]
}

# The net on the buffer's other side
proc far_net {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getSigType] in {POWER GROUND} || [$other getIoType] eq [$iterm getIoType]} continue
    if {[$other getNet] ne "NULL"} { return [$other getNet] }
  }
  return NULL
}

# NETS TO LOOK UP
set terminals [lmap terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} continue
  set terminal
}]
set spef_nets {}
foreach terminal $terminals {
  set net [$terminal getNet]
  if {$net eq "NULL"} { error "port [$terminal getName] has no net" }
  dict set spef_nets [plain [$net getName]] {}
  set candidates [port_buffer $terminal]
  if {[llength $candidates] != 1} continue
  set far [far_net [lindex $candidates 0]]
  if {$far ne "NULL"} { dict set spef_nets [plain [$far getName]] {} }
}

# SPEF
# Each net looked up keeps its *D_NET total, and its connections,
# capacitances and resistances for the Elmore delay below.
set stream [open $spef_file]
set names {}
set totals {}
set parasitics {}
set capacitance_scale ""
set resistance_scale ""
set spef_design ""
set section ""
set current ""
while {[gets $stream line] >= 0} {
  if {$current eq "" && [string index $line 0] ne "*"} continue
  set fields [regexp -all -inline {\S+} $line]
  set keyword [lindex $fields 0]
  switch -exact -- $keyword {
    *DESIGN { set spef_design [string trim [lindex $fields 1] \"] }
    *C_UNIT {
      set unit [string toupper [lindex $fields 2]]
      if {![dict exists {PF 1 FF 1 NF 1} $unit]} { error "$spef_file: capacitance unit $unit not known" }
      set capacitance_scale [expr {[lindex $fields 1] * [dict get {PF 1000.0 FF 1.0 NF 1e6} $unit]}]
    }
    *R_UNIT {
      set unit [string toupper [lindex $fields 2]]
      if {![dict exists {OHM 1 KOHM 1} $unit]} { error "$spef_file: resistance unit $unit not known" }
      set resistance_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1000.0} $unit]}]
    }
    *NAME_MAP { set section names }
    *D_NET {
      set name [lindex $fields 1]
      if {[dict exists $names $name]} { set name [dict get $names $name] }
      set name [plain $name]
      set current ""
      set section ""
      if {[dict exists $spef_nets $name]} {
        set current $name
        dict set totals $name [lindex $fields 2]
        dict set parasitics $name {*CONN {} *CAP {} *RES {}}
      }
    }
    *CONN - *CAP - *RES { set section $keyword }
    *END {
      set current ""
      set section ""
    }
    default {
      if {$section eq "names" && [llength $fields] == 2} {
        dict set names $keyword [lindex $fields 1]
      } elseif {$current ne "" && $section ne ""} {
        dict with parasitics $current { lappend $section $fields }
      }
    }
  }
}
close $stream
if {$capacitance_scale eq "" || $resistance_scale eq ""} { error "$spef_file: no *C_UNIT or *R_UNIT line" }
if {$spef_design ne $design} { error "$spef_file is for $spef_design, the database is $design" }

proc femtofarads {value} {
  return [expr {$value * $::capacitance_scale}]
}

# Coupling capacitance of a net, which STA grounds in a run without crosstalk
proc coupling {net} {
  set sum 0.0
  foreach fields [dict get $::parasitics $net *CAP] {
    if {[llength $fields] == 4} { set sum [expr {$sum + [lindex $fields 3]}] }
  }
  return [femtofarads $sum]
}

# Elmore delay of a net in ps, from its driver to its farthest load, with
# the coupling capacitance grounded
proc elmore {net} {
  set loads {}
  set driver ""
  foreach fields [dict get $::parasitics $net *CONN] {
    lassign $fields kind node direction
    if {($kind eq "*P" && $direction eq "I") || ($kind eq "*I" && $direction eq "O")} {
      set driver $node
    } else {
      lappend loads $node
    }
  }
  set adjacent {}
  foreach fields [dict get $::parasitics $net *RES] {
    lassign $fields index first second resistance
    set resistance [expr {$resistance * $::resistance_scale}]
    dict lappend adjacent $first [list $second $resistance]
    dict lappend adjacent $second [list $first $resistance]
  }
  set node_caps {}
  foreach fields [dict get $::parasitics $net *CAP] {
    set node [lindex $fields 1]
    if {[llength $fields] == 4 && ![dict exists $adjacent $node]} { set node [lindex $fields 2] }
    set cap [femtofarads [lindex $fields end]]
    if {[dict exists $node_caps $node]} { set cap [expr {$cap + [dict get $node_caps $node]}] }
    dict set node_caps $node $cap
  }
  if {$driver eq "" || ![dict exists $adjacent $driver]} { return "" }

  # Tree from the driver, then the capacitance below every node
  set parent [dict create $driver {}]
  set order [list $driver]
  for {set position 0} {$position < [llength $order]} {incr position} {
    set node [lindex $order $position]
    foreach edge [dict get $adjacent $node] {
      lassign $edge other resistance
      if {[dict exists $parent $other]} continue
      dict set parent $other [list $node $resistance]
      lappend order $other
    }
  }
  set below {}
  foreach node [lreverse $order] {
    set cap [expr {[dict exists $node_caps $node] ? [dict get $node_caps $node] : 0.0}]
    if {[dict exists $below $node]} { set cap [expr {$cap + [dict get $below $node]}] }
    dict set below $node $cap
    set up [dict get $parent $node]
    if {[llength $up]} {
      set above [lindex $up 0]
      dict set below $above [expr {([dict exists $below $above] ? [dict get $below $above] : 0.0) + $cap}]
    }
  }

  set worst 0.0
  foreach load $loads {
    if {![dict exists $parent $load]} { return "" }
    set delay 0.0
    for {set node $load} {[llength [dict get $parent $node]]} {set node [lindex [dict get $parent $node] 0]} {
      set delay [expr {$delay + [lindex [dict get $parent $node] 1] * [dict get $below $node]}]
    }
    set worst [expr {max($worst, $delay)}]
  }
  return [expr {$worst * 1e-3}]
}

# Routed length of a net, along the centre line of each path of its wire
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} break
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $length
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TABLE
set rows {}
foreach terminal $terminals {
  set port [$terminal getName]
  set direction [string tolower [$terminal getIoType]]
  set net [$terminal getNet]
  set net_name [plain [$net getName]]
  set notes {}

  # Port buffer
  set cells [$net getITerms]
  set candidates [port_buffer $terminal]
  set buffer -
  set master -
  set distance -
  set far_load -
  if {[llength $candidates] == 1} {
    set iterm [lindex $candidates 0]
    set buffer [[$iterm getInst] getName]
    set master [[[$iterm getInst] getMaster] getName]
    # Manhattan distance between the pin centre and the buffer pin centre
    lassign [centre [$terminal getBBox]] pin_x pin_y
    lassign [centre [$iterm getBBox]] cell_x cell_y
    set distance [microns [expr {abs($pin_x - $cell_x) + abs($pin_y - $cell_y)}]]
    if {![regexp {^(BUF|HB)} $master]} { lappend notes "not a buffer" }
    set far [far_net $iterm]
    if {$far ne "NULL"} {
      set far_name [plain [$far getName]]
      if {![dict exists $totals $far_name]} { error "$spef_file: no *D_NET for $far_name (buffer of $port)" }
      set far_load [format %.3f [femtofarads [dict get $totals $far_name]]]
    }
  } elseif {![llength $candidates]} {
    lappend notes "no [expr {$direction eq "input" ? "load" : "driver"}]"
  } else {
    lappend notes "[llength $candidates] [expr {$direction eq "input" ? "loads" : "drivers"}]"
  }
  if {[llength $cells] > 1} { lappend notes "[llength $cells] cells on the net" }
  if {[llength [$net getBTerms]] > 1} { lappend notes "[llength [$net getBTerms]] ports on the net" }

  set length [wire_length $net]
  if {$length eq ""} {
    set length -
    lappend notes "no wire"
  } else {
    set length [microns $length]
  }

  if {![dict exists $totals $net_name]} { error "$spef_file: no *D_NET for $net_name (port $port)" }
  set total [format %.3f [femtofarads [dict get $totals $net_name]]]
  set coupled [format %.3f [coupling $net_name]]
  set delay [elmore $net_name]
  if {$delay eq ""} {
    set delay -
    lappend notes "no resistive path from driver to load in the SPEF"
  } else {
    set delay [format %.3f $delay]
  }

  lappend rows [list $port $direction $net_name [llength $cells] $buffer $master $distance $length $total $coupled \
                  $far_load $delay [expr {[llength $notes] ? [join $notes ", "] : "-"}]]
}

set header {port direction net cells buffer master distance_um wire_um cap_ff coupling_ff buffer_net_ff elmore_ps note}
file mkdir [file dirname $table_file]
set stream [open $table_file.tmp w]
puts $stream [join $header "\t"]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $stream [join $row "\t"]
}
close $stream
file rename -force $table_file.tmp $table_file

set single [llength [lsearch -all -exact -index 4 -not $rows -]]
puts "pin_nets: [llength $rows] signal ports, $single with one port buffer, written to $table_file"
