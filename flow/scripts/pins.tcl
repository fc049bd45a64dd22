# PIN SIDES
# Product pins run down the west edge lane by lane, lane 0 to the north, with
# the shared tag and ready between the upper and lower lanes. Records leave
# on the east, the register port on the south, clock, resets and scan on the
# north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

proc bus_bits {name low count} {
  set bits {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set lane_count [llength [get_ports prod_valid*]]
set address_bits [expr {[llength [get_ports prod_addr*]] / $lane_count}]
set segment [expr {($die_uy - $die_ly) / ($lane_count + 1)}]
set shared_slot [expr {($lane_count + 1) / 2}]

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set slot [expr {$lane < $shared_slot ? $lane : $lane + 1}]
  set top [expr {$die_uy - $slot * $segment}]
  set bottom [expr {$top - $segment}]
  set pins [concat \
    [bus_bits prod_valid $lane 1] \
    [bus_bits prod_re [expr {13 * $lane}] 13] \
    [bus_bits prod_im [expr {13 * $lane}] 13] \
    [bus_bits prod_weight [expr {4 * $lane}] 4] \
    [bus_bits prod_addr [expr {$address_bits * $lane}] $address_bits]]
  set_io_pin_constraint -pin_names $pins -region [format "left:%.3f-%.3f" $bottom $top]
}
set top [expr {$die_uy - $shared_slot * $segment}]
set_io_pin_constraint -pin_names {prod_tag prod_ready} \
  -region [format "left:%.3f-%.3f" [expr {$top - $segment}] $top]

set_io_pin_constraint -pin_names [get_ports rec_*] -region right:*
set_io_pin_constraint -pin_names [get_ports csr_*] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n rst_csr_n scan_*}] -region top:*
