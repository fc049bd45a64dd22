set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set block rigaudon_lta

# Files as the flow resolves them, one 'NAME: value' line each
set flow_files {}
set stream [open $::env(VIEWS_FLOW_FILES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set flow_files $name [string trim $value]
  }
}
close $stream

proc flow_file {name} {
  if {![dict exists $::flow_files $name] || [dict get $::flow_files $name] eq ""} {
    error "flow variable $name is missing from $::env(VIEWS_FLOW_FILES)"
  }
  return [dict get $::flow_files $name]
}

proc corner_libraries {corner} {
  set prefix [dict get {SS WC TT TC FF BC} $corner]
  return [concat [flow_file ${prefix}_NLDM_LIB_FILES] [flow_file ADDITIONAL_LIBS]]
}

# LAYOUT VIEWS
if {$step eq "layout"} {
  read_db $::env(VIEWS_ODB)

  write_abstract_lef -bloat_occupied_layers $out/$block.lef

  # Filler, decap and tap cells carry no logic, so the plain netlist leaves
  # them out. The power-aware netlist keeps every cell for LVS at the top.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      set type [$master getType]
      if {!$signal_pins || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$block.v
  write_verilog -include_pwr_gnd $out/${block}_pg.v
  exit
}

# TIMING MODEL
# One corner per session. With several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  source [flow_file PLATFORM_TCL]
  foreach library [corner_libraries $corner] { read_liberty $library }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)

  # The port driving cell would be counted into every arc of the model
  # (25 ps for BUFx2), so its lines are held back until the model is written.
  set stream [open $::env(VIEWS_SDC)]
  set sdc_lines [split [read $stream] "\n"]
  close $stream
  set model_sdc {}
  set driver_lines {}
  foreach line $sdc_lines {
    if {[string match "set_driving_cell *" [string trimleft $line]]} {
      lappend driver_lines $line
    } else {
      lappend model_sdc $line
    }
  }
  if {![llength $driver_lines] || [string match "*set_driving_cell*" [join $model_sdc "\n"]]} {
    error "$::env(VIEWS_SDC): expected set_driving_cell on single lines of its own"
  }
  set model_sdc_file $out/model_$corner.sdc
  set stream [open $model_sdc_file w]
  puts $stream [join $model_sdc "\n"]
  close $stream

  set ::clock_tree_built 1
  source $model_sdc_file
  set_propagated_clock [all_clocks]

  # Hand-off constraints from the slow corner, with the driving cell put back
  if {$corner eq "SS"} {
    write_sdc -no_timestamp $out/sdc.tmp
    set stream [open $out/sdc.tmp]
    set written [read $stream]
    close $stream
    set note {# The register clock csr_clk is made inside the block, so the Liberty views
# time the csr_* ports against clk through the divider's gate. At the top,
# give those paths a setup multiplier of 2 and a hold multiplier of 1 on clk.
# csr_clk_phase is high in the clk cycle that ends on a register clock edge.}
    regsub -line {^create_generated_clock -name csr_clk } $written "$note\n&" written
    set stream [open $out/$block.raw.sdc w]
    puts -nonewline $stream $written
    puts $stream "[join $driver_lines "\n"]"
    close $stream
    file delete $out/sdc.tmp
  }

  # write_timing_model gives arcs only for clocks defined on ports, so the
  # register clock is removed and its registers are timed from clk.
  delete_generated_clock [get_clocks csr_clk]
  write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
  exit
}

# READ-BACK
# Ports of the hand-off netlist's block module, as {direction range name}
proc netlist_ports {netlist} {
  set stream [open $netlist]
  set ports {}
  set in_module 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^module rigaudon_lta\M} $line]} { set in_module 1 }
    if {!$in_module} continue
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} { error "$netlist: no ports of rigaudon_lta found" }
  return $ports
}

if {$step eq "check_lef"} {
  set expected {}
  foreach port [netlist_ports $out/$block.v] {
    lassign $port direction range name
    if {![regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
      lappend expected $name
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend expected "$name\[$bit\]" }
  }

  read_lef [flow_file TECH_LEF]
  read_lef $out/$block.lef
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} { error "$out/$block.lef: no macro $block" }
  if {[$master getType] ne "BLOCK"} { error "$block is of class [$master getType], not BLOCK" }
  set signal_pins {}
  set supply_pins {}
  foreach terminal [$master getMTerms] {
    if {![llength [$terminal getMPins]]} { error "LEF pin [$terminal getName] has no shape" }
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supply_pins [$terminal getName]
    } else {
      lappend signal_pins [$terminal getName]
    }
  }
  if {[lsort $signal_pins] ne [lsort $expected]} {
    error "LEF pins and netlist ports differ: [llength $signal_pins] pins against [llength $expected] port bits"
  }
  if {[lsort $supply_pins] ne {VDD VSS}} { error "LEF supply pins are {$supply_pins}, not VDD and VSS" }
  puts [format "LEF: %s %.3f x %.3f um, %d signal pins as in the netlist, supply %s" $block \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [llength $signal_pins] $supply_pins]
  exit
}

if {$step eq "check_netlist"} {
  foreach library [corner_libraries SS] { read_liberty $library }
  read_verilog $out/$block.v
  link_design -no_black_boxes $block
  read_spef $out/$block.spef
  puts "netlist: [llength [get_cells *]] instances linked"
  report_parasitic_annotation
  exit
}

# Each model in a session of its own, inside a wrapper that takes the
# block's ports straight to its own
if {$step eq "check_model"} {
  set corner $::env(VIEWS_CORNER)
  set ports [netlist_ports $out/$block.v]
  set wrapper $out/check_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module views_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  $block u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $stream "endmodule"
  close $stream

  read_liberty $out/${block}_$corner.lib
  read_verilog $wrapper
  link_design -no_black_boxes views_top
  create_clock -name clk -period 943 [get_ports clk]
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
  set_load 5 [all_outputs]
  set_propagated_clock [all_clocks]

  set figures {}
  foreach output {prod_ready rec_tvalid} {
    set end [lindex [find_timing_paths -to [get_ports $output] -path_delay max] 0]
    if {$end eq ""} { error "${block}_$corner: no arc from clk to $output" }
    dict set figures $output [sta::time_sta_ui [$end data_arrival_time]]
  }
  foreach input {prod_valid rec_tready} {
    set end [lindex [find_timing_paths -from [get_ports $input] -path_delay max] 0]
    if {$end eq ""} { error "${block}_$corner: no setup arc from $input" }
    dict set figures $input [expr {943 - [sta::time_sta_ui [$end data_required_time]]}]
  }
  dict for {name value} $figures {
    puts [format "%s: %-10s %s %.1f ps" ${block}_$corner $name \
      [expr {$name in {prod_ready rec_tvalid} ? "clock-to-output" : "setup"}] $value]
  }
  report_checks -to [get_ports prod_ready] -format full -digits 1

  # The models are checked slow to fast, and each must be faster than the
  # last. Written in one session with several corners, every model would
  # carry the slow clock-to-output.
  set slower [dict get {SS {} TT SS FF TT} $corner]
  if {$slower ne ""} {
    set stream [open $out/check_$slower.txt]
    set slow_figures [read $stream]
    close $stream
    foreach output {prod_ready rec_tvalid} {
      if {[dict get $figures $output] >= [dict get $slow_figures $output]} {
        error "clk to $output is [dict get $figures $output] ps at $corner, not below [dict get $slow_figures $output] at $slower"
      }
    }
  }
  set stream [open $out/check_$corner.txt w]
  puts $stream $figures
  close $stream
  exit
}

error "VIEWS_STEP must be layout, model, check_lef, check_netlist or check_model, not $step"
