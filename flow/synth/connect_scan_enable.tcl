# CLOCK GATE TEST PINS
# Synthesis ties the test pin of every inferred gate low, which would stop
# shift for registers whose functional enable is low. Every gate's SE goes to
# scan_en instead, and ties left without a load are removed.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "no net scan_en in the synthesized netlist"
}

set gates 0
set rewired 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq "scan_en"} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_pin disconnect
    lappend tie_nets $old_net
  }
  $test_pin connect $scan_enable
  incr rewired
}

set ties_removed 0
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr ties_removed
    }
    odb::dbNet_destroy $net
  }
}

# GATED SHARE
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  incr flops
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  foreach term [$clock_net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      incr gated
      break
    }
  }
}

set report [open $::env(REPORTS_DIR)/synth_clock_gating.txt w]
puts $report "clock gates          $gates"
puts $report "test pins rewired    $rewired"
puts $report "ties removed         $ties_removed"
puts $report "flops                $flops"
puts $report "flops behind a gate  $gated"
puts $report [format "gated share          %.1f%%" [expr {$flops ? 100.0 * $gated / $flops : 0.0}]]
close $report
utl::info FLW 902 [format "%d clock gates, test pins on scan_en; %d of %d flops gated (%.1f%%)" \
  $gates $gated $flops [expr {$flops ? 100.0 * $gated / $flops : 0.0}]]
