# DESIGN
foreach liberty $::env(RC_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(RC_ODB)
set block [ord::get_db_block]
file mkdir $::env(RC_OUT)

# ROUTED WIRES
# The router writes each segment and via as a path of its own, with no
# junctions or pins in the wire, so connectivity is rebuilt from geometry:
# segments and vias by their end points, pins by their shapes.
# The wires are decoded before extraction, which drops the router's patches.
set out [open $::env(RC_OUT)/wires.txt w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set decoder [odb::dbWireDecoder]
set masters [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  puts $out "net [$net getName] $type [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
  set points [dict create]
  set last {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      1 - 2 {
        set layer [[$decoder getLayer] getName]
        set last [dict get $points [$decoder getJunctionValue]]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          puts $out "segment $layer $last $point"
        }
        dict set points [$decoder getJunctionId] $point
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        puts $out "via $bottom $top $last"
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set points [$decoder getJunctionId] $last
      }
      12 {
        break
      }
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    dict set masters [$master getName] 1
    set shapes {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend shapes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    puts $out "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$master getName] [$iterm getIoType] $shapes"
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    puts $out "port [$bterm getName] - [$bterm getIoType] $shapes"
  }
}
close $out

# PIN CAPACITANCE
set out [open $::env(RC_OUT)/pin_caps.txt w]
foreach master [dict keys $masters] {
  foreach lib_pin [get_lib_pins -quiet */$master/*] {
    if {[get_property $lib_pin direction] eq "input"} {
      puts $out "$master [get_name $lib_pin] [get_property $lib_pin capacitance]"
    }
  }
}
close $out

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_OUT)/extracted.spef
