source [file join [file dirname [info script]] view_files.tcl]

set step $::env(VIEWS_STEP)
set result $::env(VIEWS_RESULT)
set figures {}

proc figure {args} {
  lappend ::figures [join $args " "]
}

proc write_figures {} {
  set stream [open $::result.tmp w]
  puts $stream [join $::figures "\n"]
  close $stream
  file rename -force $::result.tmp $::result
}

proc read_cell_lefs {} {
  read_lef [flow_file TECH_LEF]
  foreach lef [concat [flow_file SC_LEF] [flow_file ADDITIONAL_LEFS]] { read_lef $lef }
}

# Signal pins of a LEF macro as {name direction}
proc macro_pins {master} {
  set pins {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    if {![llength [$terminal getMPins]]} { error "LEF pin [$terminal getName] has no shape" }
    lappend pins [list [$terminal getName] [string tolower [$terminal getIoType]]]
  }
  return [lsort -index 0 $pins]
}

# A wrapper that takes the block's ports straight to its own, so that the
# Liberty view can be linked and timed as a cell
proc write_wrapper {file} {
  set ports [netlist_ports $::out/$::block.v]
  set stream [open $file w]
  puts $stream "module views_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  $::block u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $stream "endmodule"
  close $stream
}

# PORT FIGURES
# Both the block and its model are timed with clk ideal at the pin, the port
# driver and load of the functional constraints, and neither OCV nor
# uncertainty. Each figure is taken the way write_timing_model takes it: the
# worst over the port's paths of arrival less capture clock latency plus the
# check's own margin (setup, hold), and the arrival at the output (clock to
# output).
proc port_conditions {} {
  lassign [functional_port_conditions] driver driver_pin load
  set inputs [delete_from_list [all_inputs] [get_ports clk]]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_driving_cell -lib_cell $driver -pin $driver_pin $inputs
  set_load $load [all_outputs]
  set_clock_uncertainty 0 [all_clocks]
  unset_timing_derate
}

proc port_figures {} {
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    foreach {kind side} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -from $port -path_delay $side] {
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        if {$worst eq "" || $value > $worst} { set worst $value }
      }
      if {$worst ne ""} { figure $kind $name [format %.2f $worst] }
    }
  }
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    foreach {kind side} {late max early min} {
      set arrivals [lmap end [find_timing_paths -to $port -path_delay $side] {
        sta::time_sta_ui [$end data_arrival_time]
      }]
      if {[llength $arrivals]} { figure $kind $name [format %.2f [tcl::mathfunc::$side {*}$arrivals]] }
    }
  }
}

# NETLIST AGAINST THE LEF
if {$step eq "netlist"} {
  read_cell_lefs
  read_verilog $out/$block.v
  link_design $block
  set design [ord::get_db_block]
  figure instances [llength [$design getInsts]]

  read_lef $out/$block.lef
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} { error "$out/$block.lef: no macro $block" }
  if {[$master getType] ne "BLOCK"} { error "$block is of class [$master getType], not BLOCK" }
  set ports {}
  foreach terminal [$design getBTerms] {
    lappend ports [list [$terminal getName] [string tolower [$terminal getIoType]]]
  }
  set ports [lsort -index 0 $ports]
  set pins [macro_pins $master]
  if {$ports ne $pins} {
    set missing [lmap pin $pins { if {$pin in $ports} continue; set pin }]
    set extra [lmap port $ports { if {$port in $pins} continue; set port }]
    error "netlist ports and LEF pins differ: LEF only [lrange $missing 0 4], netlist only [lrange $extra 0 4]"
  }
  set supplies [lsort [lmap terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} continue
    $terminal getName
  }]]
  if {$supplies ne {VDD VSS}} { error "LEF supply pins are {$supplies}, not VDD and VSS" }
  figure ports [llength $ports]
  figure size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]

  # Scan chains, from each scan_in through buffers, inverters and scan flops
  # to its scan_out
  proc next_stops {net} {
    set stops {}
    foreach terminal [$net getBTerms] {
      if {[string match scan_out* [$terminal getName]]} { lappend stops [list port [$terminal getName]] }
    }
    foreach terminal [$net getITerms] {
      if {![$terminal isInputSignal]} continue
      set instance [$terminal getInst]
      set cell [[$instance getMaster] getName]
      if {[string match SDF* $cell] && [[$terminal getMTerm] getName] eq "SI"} {
        lappend stops [list flop $instance]
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stops {*}[next_stops [$output getNet]]
          }
        }
      }
    }
    return $stops
  }

  set scan_flops 0
  foreach instance [$design getInsts] {
    if {[string match SDF* [[$instance getMaster] getName]]} { incr scan_flops }
  }
  set chained 0
  set chain_count [llength [get_ports scan_in*]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$design findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set stops [next_stops $net]
      if {[llength $stops] != 1} { error "scan chain $chain forks or breaks after $length flops: $stops" }
      lassign [lindex $stops 0] kind stop
      if {$kind eq "port"} break
      incr length
      if {$length > $scan_flops} { error "scan chain $chain loops" }
      set net [[$stop findITerm QN] getNet]
    }
    if {$stop ne "scan_out\[$chain\]"} { error "scan chain $chain ends at $stop" }
    figure chain $chain $length
    incr chained $length
  }
  if {$chained != $scan_flops} { error "$chained flops in the scan chains, $scan_flops scan flops in the netlist" }
  figure scan_flops $scan_flops
  write_figures
  exit
}

# POWER NETLIST
if {$step eq "power_netlist"} {
  read_cell_lefs
  read_verilog $out/${block}_pg.v
  link_design $block
  set design [ord::get_db_block]
  set physical 0
  foreach instance [$design getInsts] {
    set signals 0
    foreach terminal [$instance getITerms] {
      set type [[$terminal getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$terminal getNet]
        if {$net eq "NULL" || [$net getName] ne $expected} {
          error "[$instance getName]/[[$terminal getMTerm] getName] is not on $expected"
        }
      } else {
        incr signals
      }
    }
    set type [[$instance getMaster] getType]
    if {!$signals || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      incr physical
    }
  }
  foreach supply {VDD VSS} {
    if {[$design findBTerm $supply] eq "NULL"} { error "no $supply port in the power netlist" }
  }
  figure instances [llength [$design getInsts]]
  figure physical_only $physical
  write_figures
  exit
}

# LEF AND LIBERTY TOGETHER
if {$step eq "library"} {
  set corner $::env(VIEWS_CORNER)
  set file $out/${block}_$corner.lib
  read_lef [flow_file TECH_LEF]
  read_lef $out/$block.lef
  read_liberty $file
  set wrapper [file rootname $result]_top.v
  write_wrapper $wrapper
  read_verilog $wrapper
  link_design views_top

  set cell [get_lib_cells -of_objects [get_cells u_block]]
  if {[get_full_name $cell] ne "${block}_$corner/$block"} { error "u_block links to [get_full_name $cell]" }
  set names [lmap pin [get_lib_pins -of_objects $cell] { get_full_name $pin }]
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    lappend pins [list $name [get_property $pin direction]]
  }
  set pins [lsort -index 0 $pins]
  set lef_pins [macro_pins [[ord::get_db] findMaster $block]]
  if {$pins ne $lef_pins} {
    error "Liberty and LEF pins differ: [llength $pins] against [llength $lef_pins]"
  }
  figure pins [llength $pins]

  # The model must carry the corner's own conditions and its header notes
  set stream [open $file]
  set text [read $stream]
  close $stream
  set stream [open [lindex [corner_libraries $corner] 0]]
  if {[string match *.gz [lindex [corner_libraries $corner] 0]]} { zlib push gunzip $stream }
  set cells [read $stream]
  close $stream
  foreach attribute {nom_voltage nom_temperature nom_process} {
    if {![regexp "$attribute\\s*:\\s*(\[-0-9.\]+)" $text -> model_value] ||
        ![regexp "$attribute\\s*:\\s*(\[-0-9.\]+)" $cells -> cell_value]} {
      error "$attribute missing"
    }
    if {$model_value != $cell_value} { error "$file: $attribute $model_value, the $corner cells have $cell_value" }
    figure $attribute $model_value
  }
  foreach phrase {"Written by write_timing_model" "typical view only" "is an estimate"} {
    if {[string first $phrase $text] < 0} { error "$file: header lacks '$phrase'" }
  }
  foreach {type edge} {min_clock_tree_path rise max_clock_tree_path rise} {
    if {![regexp "timing_type : $type;\\s*cell_$edge\\(scalar\\) \\\u007b\\s*values\\(\"(\[-0-9.\]+)\"\\)" $text -> value]} {
      error "$file: no $type"
    }
    figure $type [format %.2f $value]
  }
  set marks [regexp -all -line {^\s*/\* estimate:} $text]
  figure estimate_marks $marks
  write_figures
  exit
}

# THE BLOCK'S OWN TIMING
# The routed database with the corner's SPEF view, under the conditions the
# model was written in
if {$step eq "block"} {
  set corner $::env(VIEWS_CORNER)
  read_corner_libraries $corner
  read_db $::env(VIEWS_SOURCE)/6_final.odb
  read_spef $out/${block}_$corner.spef

  # CTS dummy loads have an open output, so only those may stay unannotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr unannotated
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      error "$name drives [get_full_name $net] and has no parasitics"
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $unannotated} {
    error "parasitic annotation report not understood"
  }
  figure unannotated_open_drivers $unannotated

  read_model_constraints
  figure insertion [format %.2f [mean_clock_arrival clk]]

  # Clock arrival at the register pins that the port budgets refer to
  set stream [open $out/${block}_func.sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
  close $stream
  unset_timing_derate
  report_worst_slack -max -digits 2
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {$arrival eq "" || [$path arrival] > $arrival} { set arrival [$path arrival] }
    }
    $paths finish
    if {$arrival eq ""} { error "no clock arrival at $name" }
    figure reference $name [format %.2f [sta::time_sta_ui $arrival]]
  }

  delete_generated_clock [get_clocks csr_clk]
  port_conditions
  port_figures

  set ports [bank_ports]
  figure bank_ports [llength $ports] {*}$ports
  write_figures
  exit
}

# THE MODEL
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  read_corner_libraries $corner
  read_liberty $out/${block}_$corner.lib
  set wrapper [file rootname $result]_top.v
  write_wrapper $wrapper
  read_verilog $wrapper
  link_design -no_black_boxes views_top

  # With an ideal clock, OpenSTA takes the model's clock tree paths off every
  # arc, so the clock is propagated as it is at the top after its own tree.
  # The period plays no part in the figures.
  create_clock -name clk -period 943 [get_ports clk]
  set_propagated_clock [all_clocks]
  port_conditions
  port_figures
  write_figures
  exit
}

# NETLIST, SPEF AND SDC TOGETHER
if {$step eq "constraints"} {
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  read_corner_libraries $corner
  read_verilog $out/$block.v
  link_design -no_black_boxes $block
  read_spef $out/${block}_$corner.spef
  read_sdc $out/${block}_$mode.sdc

  foreach {kind side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $kind path in $mode mode" }
    figure $kind [format %.2f $worst]
  }
  # check_setup lists the reset synchronizers' first stages, which only a
  # set_max_delay bounds. An endpoint is counted when no such bound ends there.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listed [sta::redirect_string_end]
  set bounded 0
  set unconstrained 0
  foreach line [split $listed "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set path_delay 0
    foreach end [find_timing_paths -to [get_pins $name]] {
      if {[$end is_path_delay]} { set path_delay 1 }
    }
    if {$path_delay} {
      incr bounded
    } else {
      puts "unconstrained endpoint $name"
      incr unconstrained
    }
  }
  figure max_delay_endpoints $bounded
  figure unconstrained_endpoints $unconstrained
  write_figures
  exit
}

error "VIEWS_STEP must be netlist, power_netlist, library, block, model or constraints, not $step"
