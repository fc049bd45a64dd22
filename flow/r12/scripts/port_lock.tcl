# PORT BUFFERS HELD BESIDE THEIR PINS
# flow/r12/scripts/port_buffers.tcl puts each port buffer on the core edge
# facing its pin before the first detailed placement. Later legalizations
# made room there for new cells by moving port buffers: on release 1.2's
# first run, hold buffers inserted beside the product inputs at global route
# pushed two of them 17 um inward, and their pin nets went over the
# specification's bound. From here on every detailed placement holds the
# port buffers where they stand (LOCKED) and moves the other cells; they
# return to PLACED afterwards, so that a resize stays possible. A port buffer
# that overlaps another port buffer, as after a resize, is left free.

proc port_lock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$|^scan_(input|output)_buffer_[0-9]+$} [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      lappend buffers $inst
    }
  }
  # Overlaps among port buffers, row by row
  set rows [dict create]
  foreach inst $buffers {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set overlapping [dict create]
  dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [lindex $members [expr {$index - 1}]] -> previous_max previous
      lassign [lindex $members $index] x_min -> inst
      if {$x_min < $previous_max} {
        dict set overlapping $previous 1
        dict set overlapping $inst 1
      }
    }
  }
  set locked {}
  foreach inst $buffers {
    if {![dict exists $overlapping $inst]} { lappend locked $inst }
  }
  return [list $locked [dict size $overlapping]]
}

if {[info commands ::port_lock_detailed_placement] eq ""} {
  rename ::detailed_placement ::port_lock_detailed_placement
  proc ::detailed_placement {args} {
    lassign [port_lock_buffers] locked free
    foreach inst $locked { $inst setPlacementStatus LOCKED }
    utl::info FLW 961 "port buffers: [llength $locked] held in place for detailed placement, $free left free"
    set status [catch {uplevel 1 [list ::port_lock_detailed_placement {*}$args]} result options]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return -options $options $result
  }
}
