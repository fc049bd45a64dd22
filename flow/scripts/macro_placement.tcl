# LANE BLOCKS
# A lane block is the lane's pong bank (MY, pins east), a logic channel and
# its ping bank (R0, pins west). The channel holds the lane's logic at the
# row density limit, plus the row halo at each macro. Every size comes from
# the synthesized netlist and the measured core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set density $::env(LANE_ROW_DENSITY)
set site_width [expr {round(0.054 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# BANKS BY LANE
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
    utl::error FLW 920 "lane blocks: no lane index in bank name $name"
  }
  if {[regexp -nocase {ping|bank\W*0} $name]} {
    set side ping
  } elseif {[regexp -nocase {pong|bank\W*1} $name]} {
    set side pong
  } else {
    utl::error FLW 921 "lane blocks: can't tell ping from pong in $name"
  }
  if {[dict exists $banks $lane $side]} {
    utl::error FLW 922 "lane blocks: two $side banks in lane $lane"
  }
  dict set banks $lane $side $inst
}
set lanes [lsort -integer [dict keys $banks]]
set lane_count [llength $lanes]
if {$lane_count == 0 || [lindex $lanes end] != $lane_count - 1} {
  utl::error FLW 923 "lane blocks: lanes found: $lanes"
}
foreach lane $lanes {
  if {![dict exists $banks $lane ping] || ![dict exists $banks $lane pong]} {
    utl::error FLW 924 "lane blocks: lane $lane lacks a bank"
  }
}

set bank_master [[dict get $banks 0 ping] getMaster]
set macro_width [$bank_master getWidth]
set macro_height [$bank_master getHeight]

# LANE AREA
# Flattened synthesis keeps hierarchical names on registers only, so a lane
# owns its named cells plus the logic in their fan-in up to other registers.
# Logic reached from two lanes is counted in neither.
set owner [dict create]
set frontier {}
foreach lane $lanes {
  set ping_name [[dict get $banks $lane ping] getName]
  set pong_name [[dict get $banks $lane pong] getName]
  set prefix_length 0
  while {[string index $ping_name $prefix_length] eq [string index $pong_name $prefix_length]} {
    incr prefix_length
  }
  set prefix [string range $ping_name 0 [string last . [string range $ping_name 0 [expr {$prefix_length - 1}]]]]
  dict set lane_prefix $lane $prefix
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      dict set owner [$inst getName] $lane
      lappend frontier $inst
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set lane [dict get $owner [$inst getName]]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[[$source getMaster] isBlock]} {
          continue
        }
        if {[dict exists $owner $source_name]} {
          set other [dict get $owner $source_name]
          if {$other ne $lane && $other ne "shared" && ![is_register $source]} {
            dict set owner $source_name shared
          }
          continue
        }
        if {[is_register $source] && ![string match ICG* [[$source getMaster] getName]]} {
          continue
        }
        dict set owner $source_name $lane
        lappend next $source
      }
    }
  }
  set frontier $next
}
set lane_area [dict create]
foreach lane $lanes {
  dict set lane_area $lane 0.0
}
dict for {name lane} $owner {
  if {$lane ne "shared"} {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isBlock]} {
      dict set lane_area $lane [expr {[dict get $lane_area $lane] + [cell_area $inst]}]
    }
  }
}
set largest_lane [tcl::mathfunc::max {*}[dict values $lane_area]]

# CHANNEL AND STRIP
set channel_rows [expr {$largest_lane / ($density * $macro_height / $dbu)}]
set channel [expr {int(ceil($channel_rows * $dbu / $site_width)) * $site_width + 2 * $halo}]
set block_width [expr {2 * $macro_width + $channel}]
set gap [expr {2 * $halo}]

# The west strip takes the port registers: the cells that the product pins
# drive, at the same density over the core height.
set strip_area 0.0
set counted {}
foreach bterm [$block getBTerms] {
  if {![string match prod_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[lsearch -exact $counted [$inst getName]] < 0} {
      lappend counted [$inst getName]
      set strip_area [expr {$strip_area + [cell_area $inst]}]
    }
  }
}
set strip [expr {int(ceil($strip_area / ($density * $core_height / $dbu) * $dbu / $site_width)) * $site_width + $halo}]

# ARRANGEMENT
# A single stack beside the west strip when it fits the core height, else
# rows along the north and south edges, else three rows for five lanes.
set stack_height [expr {$lane_count * $macro_height + ($lane_count - 1) * $gap}]
set columns [expr {($lane_count + 1) / 2}]
set two_row_width [expr {$strip + $columns * $block_width + ($columns - 1) * $gap}]
set three_row_width [expr {$strip + 2 * $block_width + $gap}]
if {$stack_height <= $core_height && $strip + $block_width <= $core_width} {
  set arrangement stack
} elseif {$two_row_width <= $core_width && 2 * $macro_height + $gap <= $core_height} {
  set arrangement two_rows
} elseif {$lane_count == 5 && $three_row_width <= $core_width && 3 * $macro_height + 2 * $gap <= $core_height} {
  set arrangement three_rows
} else {
  utl::error FLW 925 [format "lane blocks: %d lanes of %.2f x %.2f um fit no arrangement in a %.2f x %.2f um core" \
    $lane_count [expr {double($block_width) / $dbu}] [expr {double($macro_height) / $dbu}] \
    [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}]]
}

# Lane positions as {column row}; row 0 is the north edge.
set north_y [expr {($core_uy - $macro_height) / $m4_pitch * $m4_pitch}]
set south_y [expr {($core_ly + $m4_pitch - 1) / $m4_pitch * $m4_pitch}]
set middle_y [expr {($core_ly + ($core_height - $macro_height) / 2) / $m4_pitch * $m4_pitch}]
set west_x [expr {$core_lx + $strip}]
set position [dict create]
foreach lane $lanes {
  switch $arrangement {
    stack {
      set column 0
      set y [expr {($core_uy - ($lane + 1) * $macro_height - $lane * $gap) / $m4_pitch * $m4_pitch}]
    }
    two_rows {
      set column [expr {$lane % $columns}]
      set y [expr {$lane < $columns ? $north_y : $south_y}]
    }
    three_rows {
      lassign [dict get {0 {0 north} 1 {1 north} 2 {0 middle} 3 {0 south} 4 {1 south}} $lane] column row
      set y [set ${row}_y]
    }
  }
  set x [expr {$west_x + $column * ($block_width + $gap)}]
  set x [expr {$core_lx + ($x - $core_lx + $site_width - 1) / $site_width * $site_width}]
  dict set position $lane [list $x $y]
}

# PLACEMENT
set plan [open $::env(REPORTS_DIR)/floorplan_plan.txt w]
puts $plan [format "core_um %.3f %.3f %.3f %.3f" [expr {double($core_lx) / $dbu}] [expr {double($core_ly) / $dbu}] \
  [expr {double($core_ux) / $dbu}] [expr {double($core_uy) / $dbu}]]
puts $plan "arrangement $arrangement"
puts $plan [format "channel_um %.3f" [expr {double($channel) / $dbu}]]
puts $plan [format "west_strip_um %.3f" [expr {double($strip) / $dbu}]]
puts $plan "row_density $density"
puts $plan [format "halo_um %.3f" [expr {double($halo) / $dbu}]]
foreach lane $lanes {
  lassign [dict get $position $lane] x y
  set pong [dict get $banks $lane pong]
  set ping [dict get $banks $lane ping]
  place_macro -macro_name [$pong getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation MY
  place_macro -macro_name [$ping getName] \
    -location [list [expr {double($x + $macro_width + $channel) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0
  foreach bank [list $pong $ping] {
    $bank setPlacementStatus FIRM
  }
  puts $plan [format "lane %d area_um2 %.1f ping %s pong %s" $lane [dict get $lane_area $lane] [$ping getName] \
    [$pong getName]]
  utl::info FLW 926 [format "lane %d: %.1f um2 of logic, block at (%.3f, %.3f)" $lane [dict get $lane_area $lane] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $plan
utl::info FLW 927 [format "lane blocks: %s, channel %.2f um, west strip %.2f um, core %.2f x %.2f um" $arrangement \
  [expr {double($channel) / $dbu}] [expr {double($strip) / $dbu}] [expr {double($core_width) / $dbu}] \
  [expr {double($core_height) / $dbu}]]
