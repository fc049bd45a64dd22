# DESIGN
foreach liberty $::env(RC_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)
source $::env(RC_LAYER_RC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET SELECTION
# Clock nets, nets with a non-default rule and nets without exactly one
# driver are left out. The routed length of each layer comes from the
# detailed route, and each segment is counted once.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set totals [dict create]
set net_counts [dict create clock 0 signal 0]
set selected {}
set out [open $::env(RC_OUT)/routed.txt w]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  set kind [expr {$type eq "CLOCK" || [dict exists $clock_nets $name] ? "clock" : "signal"}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set lengths [dict create]
  set seen [dict create]
  set points [dict create]
  set last {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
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
        if {[llength $last] && $point ne $last} {
          set key [list $layer {*}[lsort [list $last $point]]]
          if {![dict exists $seen $key]} {
            dict set seen $key 1
            lassign $last x1 y1
            lassign $point x2 y2
            dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          }
        }
        dict set points [$decoder getJunctionId] $point
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set points [$decoder getJunctionId] $last
      }
    }
  }
  set total 0
  dict for {layer length} $lengths {
    incr total $length
    dict incr totals [list $kind $layer] $length
  }
  dict incr net_counts $kind
  if {$kind eq "clock" || $type ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  if {$total < $::env(RC_MIN_LENGTH) * $dbu} {
    continue
  }
  set sta_net [sta::find_net $name]
  if {$sta_net eq "" || $sta_net eq "NULL"} {
    continue
  }
  set drivers {}
  set pins [$sta_net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![$pin is_hierarchical]} {
      lappend drivers $pin
    }
  }
  $pins finish
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  lappend selected $name $sta_net $driver
  set row "net $name [get_full_name $driver]"
  dict for {layer length} $lengths {
    append row " $layer [format %.3f [expr {double($length) / $dbu}]]"
  }
  puts $out $row
}
close $out
puts "rc: [expr {[llength $selected] / 3}] nets selected"

# LENGTH PER LAYER
# Routed length of every clock and every other signal net, for the averaged
# wire estimates.
set out [open $::env(RC_OUT)/layer_length.txt w]
dict for {kind count} $net_counts {
  puts $out "nets $kind $count"
}
dict for {key length} $totals {
  puts $out "length [join $key] [format %.3f [expr {double($length) / $dbu}]]"
}
close $out

# WIRE DELAYS
# Each load's wire delay is the slow corner's max delay of the wire arc from
# the driver, the larger of rise and fall, in ps. The net's wire capacitance
# is written in fF.
proc write_wire_delays {path} {
  global selected
  set scene [sta::cmd_scene]
  set out [open $path w]
  foreach {name net driver} $selected {
    puts $out "net $name [format %.5f [expr {[$net wire_capacitance $scene max] * 1e15}]]"
    foreach vertex [$driver vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} {
          continue
        }
        set delay 0.0
        foreach arc [$edge timing_arcs] {
          foreach value [$edge arc_delays $arc] {
            set delay [expr {max($delay, $value)}]
          }
        }
        puts $out "load [get_full_name [[$edge to] pin]] [format %.6f [expr {$delay * 1e12}]]"
      }
      $edges finish
    }
  }
  close $out
}

# EXTRACTED
if {$::env(RC_SPEF) ne ""} {
  read_spef $::env(RC_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(RC_OUT)/extracted.spef
  read_spef $::env(RC_OUT)/extracted.spef
}
write_wire_delays $::env(RC_OUT)/extracted.txt
puts "rc: extracted delays written"
