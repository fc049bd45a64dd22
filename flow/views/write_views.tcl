source [file join [file dirname [info script]] view_files.tcl]

set step $::env(VIEWS_STEP)
set source $::env(VIEWS_SOURCE)
set run $::env(VIEWS_RUN)
set work $::env(VIEWS_WORK)

# Puts a comment block at the head of a written view
proc add_header {file lines} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set stream [open $file.tmp w]
  puts -nonewline $stream [join $lines "\n"]
  puts $stream ""
  puts -nonewline $stream $text
  close $stream
  file rename -force $file.tmp $file
}

# LAYOUT VIEWS
if {$step eq "layout"} {
  read_db $source/6_final.odb

  write_abstract_lef -bloat_occupied_layers $out/$block.lef
  add_header $out/$block.lef [list \
    "# Abstract of $block, written by write_abstract_lef (flow/views/write_views.tcl)" \
    "# from the routed database of the $run"]

  # Filler, decap, tap and antenna cells carry no logic, so the plain netlist
  # leaves them out. The power netlist keeps every cell for LVS at the top.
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
  add_header $out/$block.v [list \
    "// Netlist of $block with its scan chains and clock tree, physical-only cells left out." \
    "// Written by write_verilog (flow/views/write_views.tcl) from the routed database of the $run."]
  add_header $out/${block}_pg.v [list \
    "// Power netlist of $block, every cell with its VDD and VSS connections." \
    "// Written by write_verilog (flow/views/write_views.tcl) from the routed database of the $run."]
  exit
}

# CONSTRAINTS PER MODE
# The SDC is written from the routed block, so that the port budgets are
# resolved against the register nearest the mean clock arrival, as in
# sign-off.
if {$step eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  read_corner_libraries SS
  read_db $source/6_final.odb
  read_spef $source/6_final.spef

  set ::clock_tree_built 1
  source flow/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${block}_$mode.sdc

  set header [list \
    "# Constraints of $block in $mode mode, from flow/constraints/$mode.sdc." \
    "# Written by write_sdc (flow/views/write_views.tcl) at the SS corner on the routed" \
    "# database of the $run." \
    "# The port delays refer to register clock pins inside the block (-reference_pin)," \
    "# so this file serves with the netlist."]
  if {$mode eq "func"} {
    lappend header \
      "# The register clock csr_clk is made inside the block, so the Liberty views" \
      "# time the csr_* ports against clk through the divider's gate. At the top," \
      "# those paths get a setup multiplier of 2 and a hold multiplier of 1 on clk," \
      "# and csr_clk_phase is high in the clk cycle that ends on a register clock edge."
  }
  add_header $out/${block}_$mode.sdc $header
  exit
}

# TIMING MODEL
# One corner per session. With several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  read_corner_libraries $corner
  read_db $source/6_final.odb
  read_spef $source/6_final.spef

  read_model_constraints
  set insertion [mean_clock_arrival clk]

  # write_timing_model gives arcs only for clocks defined on ports, so the
  # register clock is removed and its registers are timed from clk.
  delete_generated_clock [get_clocks csr_clk]

  # Ports whose paths start or end at a bank. The port delays given here
  # only let the search start, and write_timing_model sets them aside.
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
  set ports [bank_ports]

  # A first model gives the load of every input pin, and the final one is
  # written with the slew that the functional constraints' port driver gives
  # into that load. The driver's delay stays out of the model, since the chip
  # times its own driver.
  set raw $work/${block}_$corner.raw.lib
  write_timing_model -library_name ${block}_$corner -cell_name $block $raw
  lassign [functional_port_conditions] driver driver_pin
  exec python3 flow/views/port_slews.py --cell $driver --pin $driver_pin --model $raw \
    --out $work/${block}_$corner.slews.tcl --skip clk {*}[corner_libraries $corner]
  source $work/${block}_$corner.slews.tcl
  write_timing_model -library_name ${block}_$corner -cell_name $block $raw
  set stream [open $work/${block}_$corner.notes w]
  puts $stream "insertion [format %.2f $insertion]"
  puts $stream "driver $driver"
  foreach port $ports { puts $stream "bank $port" }
  close $stream
  exit
}

error "VIEWS_STEP must be layout, constraints or model, not $step"
