foreach name {SKEW_ODB SKEW_LIBS SKEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gate skew: $name is not set"
  }
}
set sdc_file [file normalize [file join [file dirname [info script]] .. .. constraints func.sdc]]
if {[info exists ::env(SKEW_SDC)] && $::env(SKEW_SDC) ne ""} {
  set sdc_file $::env(SKEW_SDC)
}
set inputs [list $::env(SKEW_ODB) $sdc_file {*}$::env(SKEW_LIBS)]
foreach name {SKEW_SPEF SKEW_RC SKEW_TRANSFERS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs $::env($name)
  }
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "gate skew: missing input $path"
  }
}
set has_spef [expr {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""}]
if {!$has_spef && (![info exists ::env(SKEW_RC)] || $::env(SKEW_RC) eq "")} {
  error "gate skew: set SKEW_SPEF, or SKEW_RC for placement parasitics"
}

# DESIGN AND ONE CORNER
foreach liberty $::env(SKEW_LIBS) {
  read_liberty $liberty
}
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]

# Functional mode, clocks propagated. Extracted parasitics go in ahead of the
# SDC, as in sign-off, so the port budgets reference the extracted tree.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
if {$has_spef} {
  read_spef $::env(SKEW_SPEF)
  read_sdc $sdc_file
  set parasitics "SPEF $::env(SKEW_SPEF)"
} else {
  source $::env(SKEW_RC)
  read_sdc $sdc_file
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock arrival of a register, midway between early and late, as the port
# budgets count it.
proc clock_arrival {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK clk}} {
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq "" || [string is alpha $early] || [string is alpha $late]} {
        return ""
      }
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Register sinks behind a clock net, through the tree's buffers and inverters.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# The database escapes the brackets that the timer's names carry bare.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {sqrt($square / $count)}]]
}

set report [open $::env(SKEW_REPORT).partial w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "written by flow/r12/scripts/[file tail [info script]] for $::env(SKEW_ODB)"
say "corner libraries: [lmap path $::env(SKEW_LIBS) {file tail $path}]"
say "parasitics: $parasitics, SDC $sdc_file, clocks propagated, func mode"
say "arrival: clock pin, rise, mean of early and late (ps)"

# GATE LATENCY
set dbu [$block getDbUnitsPerMicron]
set gate_means {}
set gated {}
say ""
say [format "%-60s %-22s %5s %7s %7s %7s %7s %7s %7s %7s" gate master sinks x_um y_um clk_pin \
  sink_min sink_mean sink_max spread]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks [expr {$gclk eq "NULL" ? {} : [clock_sinks $gclk]}]
  set arrivals {}
  foreach sink $sinks {
    dict set gated [$sink getName] [$inst getName]
    set arrival [clock_arrival $sink]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  lassign [statistics $arrivals] count low mean high
  set pin [get_pins [$inst getName]/CLK]
  set gate_pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  lassign [$inst getLocation] x y
  say [format "%-60s %-22s %5d %7.2f %7.2f %7.1f %7.1f %7.1f %7.1f %7.1f" [$inst getName] \
    [[$inst getMaster] getName] [llength $sinks] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $gate_pin $low $mean $high [expr {$high - $low}]]
  if {$count > 0} {
    lappend gate_means $mean
  }
}

set ungated {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $gated [$inst getName]]} {
    set arrival [clock_arrival $inst]
    if {$arrival ne ""} {
      lappend ungated $arrival
    }
  }
}
lassign [statistics $gate_means] count low mean high deviation
say ""
say [format "gates %d, sink-mean latency min %.1f mean %.1f max %.1f spread %.1f sigma %.1f ps" \
  $count $low $mean $high [expr {$high - $low}] $deviation]
lassign [statistics $ungated] count low mean high deviation
say [format "ungated registers %d, latency min %.1f mean %.1f max %.1f sigma %.1f ps" \
  $count $low $mean $high $deviation]

# PORT REGISTERS
# Registers on port paths, against the mean arrival of their clock, for each
# interface.
set clock_means [dict create]
foreach clock {clk csr_clk} {
  dict set clock_means $clock [mean_clock_arrival $clock]
}
say ""
say [format "mean register arrival clk %.1f ps, csr_clk %.1f ps" \
  [dict get $clock_means clk] [dict get $clock_means csr_clk]]
say [format "%-10s %-8s %6s %9s %9s %-s" interface clock count below_ps above_ps "worst register"]
foreach {interface clock patterns} {product clk prod_* record clk rec_* phase clk csr_clk_phase
                                    register csr_clk {csr_a* csr_w* csr_b* csr_r*} scan clk scan_*} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set registers {}
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    }
  }
  if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      if {![$start is_top_level_port]} {
        lappend registers [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  set below 0.0
  set above 0.0
  set worst ""
  set count 0
  foreach name [lsort -unique $registers] {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "gate skew: $name of the $interface ports is not in the database"
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [clock_arrival $inst]
    if {$arrival eq ""} {
      continue
    }
    incr count
    set offset [expr {$arrival - [dict get $clock_means $clock]}]
    if {$offset < $below} {
      set below $offset
    }
    if {$offset > $above} {
      set above $offset
    }
    if {abs($offset) >= max(abs($below), $above)} {
      set worst [format "%s %+.1f" $name $offset]
    }
  }
  say [format "%-10s %-8s %6d %9.1f %9.1f %s" $interface $clock $count $below $above $worst]
}

# TRANSFER SKEW
# Capture arrival less launch arrival, so positive is a late capture. Lines
# of the transfer file are "launch capture" register names, anything after is
# ignored.
if {[info exists ::env(SKEW_TRANSFERS)] && $::env(SKEW_TRANSFERS) ne ""} {
  set limits {0 5 10 15 20 25}
  set bins [lrepeat [expr {[llength $limits] + 1}] 0]
  set skews {}
  set missing {}
  set transfers 0
  set file [open $::env(SKEW_TRANSFERS) r]
  set worst {}
  set pairs [dict create]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    lassign $line launch capture
    incr transfers
    set launch_inst [find_inst $launch]
    set capture_inst [find_inst $capture]
    if {$launch_inst eq "NULL" || $capture_inst eq "NULL"} {
      lappend missing "$launch $capture"
      continue
    }
    set launch_arrival [clock_arrival $launch_inst]
    set capture_arrival [clock_arrival $capture_inst]
    if {$launch_arrival eq "" || $capture_arrival eq ""} {
      lappend missing "$launch $capture"
      continue
    }
    set skew [expr {$capture_arrival - $launch_arrival}]
    lappend skews $skew
    set pair [lmap inst [list $launch_inst $capture_inst] {
      expr {[dict exists $gated [$inst getName]] ? [dict get $gated [$inst getName]] : "ungated"}
    }]
    dict lappend pairs $pair $skew
    lappend worst [list $skew $launch $capture]
    set index 0
    while {$index < [llength $limits] && $skew > [lindex $limits $index]} {
      incr index
    }
    lset bins $index [expr {[lindex $bins $index] + 1}]
  }
  close $file
  if {[llength $skews] == 0} {
    error "gate skew: no transfer of $::env(SKEW_TRANSFERS) is found in $::env(SKEW_ODB)"
  }
  lassign [statistics $skews] count low mean high deviation
  say ""
  say "transfers $transfers from $::env(SKEW_TRANSFERS), timed $count, not found or unclocked [llength $missing]"
  say [format "capture-late skew min %.1f mean %.1f max %.1f sigma %.1f ps" $low $mean $high $deviation]
  set lower "-inf"
  foreach limit [concat $limits inf] count $bins {
    say [format "  skew (%s, %s] ps %6d" $lower $limit $count]
    set lower $limit
  }
  say "worst capture-late transfers:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 19] {
    say [format "  %+6.1f %s -> %s" {*}$entry]
  }
  say "gate pairs with the most transfers over 5 ps (launch gate -> capture gate):"
  set ranked {}
  dict for {pair values} $pairs {
    set late [llength [lmap value $values {expr {$value > 5 ? $value : [continue]}}]]
    lassign [statistics $values] count low mean high
    lappend ranked [list $late $count $mean $high {*}$pair]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 29] {
    if {[lindex $entry 0] == 0} {
      break
    }
    say [format "  %4d of %4d mean %+6.1f max %+6.1f  %s -> %s" {*}$entry]
  }
  foreach pair [lrange $missing 0 9] {
    say "  not found: $pair"
  }
}

close $report
file rename -force $::env(SKEW_REPORT).partial $::env(SKEW_REPORT)
