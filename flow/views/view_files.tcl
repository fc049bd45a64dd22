set out $::env(VIEWS_DIR)
set block $::env(VIEWS_TOP)

# FLOW FILES
# Written by the flow's print targets, one 'NAME: value' line each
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

# The corner's cell libraries come first, so that the model takes its
# nominal conditions from them and not from the bank's typical view.
proc corner_libraries {corner} {
  set prefix [dict get {SS WC TT TC FF BC} $corner]
  return [concat [flow_file ${prefix}_NLDM_LIB_FILES] [flow_file ADDITIONAL_LIBS]]
}

# The platform's message suppressions are written for OpenROAD, and sta has
# its own command for the one that they hold.
proc read_corner_libraries {corner} {
  if {[info commands suppress_message] ne ""} {
    source [flow_file PLATFORM_TCL]
  } else {
    suppress_msg 1212
  }
  foreach library [corner_libraries $corner] { read_liberty $library }
}

# Ports of the block module in a netlist, as {direction range name}
proc netlist_ports {netlist} {
  set stream [open $netlist]
  set ports {}
  set in_module 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $::block\\M" $line]} { set in_module 1 }
    if {!$in_module} continue
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} { error "$netlist: no ports of $::block found" }
  return $ports
}

# FUNCTIONAL CONSTRAINTS FOR THE MODEL
# Port delays, the port driver and the loads are the chip's to give, so they
# are held back. write_timing_model would set the port delays aside in any
# case, and an input delay that refers to a register pin crashes OpenSTA once
# the register clock that it names is deleted.
proc read_model_constraints {} {
  set held {set_input_delay set_output_delay set_driving_cell set_load}
  foreach command $held {
    rename $command held_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  uplevel #0 {source flow/constraints/func.sdc}
  foreach command $held {
    rename $command ""
    rename held_$command $command
  }
  set_propagated_clock [all_clocks]
}

# Port driver and output load of the functional constraints, as
# {cell pin load}
proc functional_port_conditions {} {
  set stream [open flow/constraints/func.sdc]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} $text -> cell pin] ||
      ![regexp -line {^set_load (\S+) \[all_outputs\]$} $text -> load]} {
    error "flow/constraints/func.sdc: no set_driving_cell or set_load for every port"
  }
  return [list $cell $pin $load]
}

# Ports with a path that starts or ends at a bank, given port delays on clk
proc bank_ports {} {
  set banks [get_cells -filter "ref_name == fakeregfile_128x64" *]
  if {![llength $banks]} { error "no bank instances found" }
  set ports {}
  foreach end [find_timing_paths -from [all_inputs] -to $banks -group_path_count 100000 -endpoint_path_count 1] {
    dict set ports [get_full_name [[[$end path] start_path] pin]] 1
  }
  foreach end [find_timing_paths -from $banks -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set ports [get_full_name [$end pin]] 1
  }
  return [dict keys $ports]
}
