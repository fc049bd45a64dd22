# PORT BUFFERS BESIDE THEIR PINS
# Timing-driven placement pulls a port buffer toward its loads, and where a
# bank covers the pins the legalizer then finds a row far from the pin. Every
# port buffer is put on the core edge facing its pin before detailed
# placement, so the pin net stays within the specification's bound. The
# scan ports' buffers, which the chain stitching adds, are placed alike.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set buffers {}
  foreach term [$net getITerms] {
    if {[regexp {^(input|output)[0-9]+$|^scan_(input|output)_buffer_[0-9]+$} [[$term getInst] getName]]} {
      lappend buffers [$term getInst]
    }
  }
  if {[llength $buffers] != 1} continue
  set buffer [lindex $buffers 0]
  set width [[$buffer getMaster] getWidth]

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 960 "port buffers: $moved placed beside their pins"
