source [file join [file dirname [info script]] session.tcl]
set work [survey_setting SURVEY_WORK]

# SIGN-OFF POWER SESSION
# As sign-off measures power: typical libraries, the routed database with its
# typical SPEF, the port loads and the workload activity on every pin. No SDC
# is read, so clock pins take their activity from the file too.
suppress_message STA 1212
foreach library [survey_libraries TT] {
  read_liberty $library
}
read_db [survey_input SURVEY_ODB]
read_extracted [survey_input SURVEY_SPEF]
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [survey_input SURVEY_PORT_LOADS]
namespace eval ::so {}
source [survey_input SURVEY_ACTIVITY]
set block [ord::get_db_block]

# INSTANCE CLASSES
set clock_tree [walk_clock_tree clk]
set tree [dict create]
foreach name [dict get $clock_tree tree] {
  dict set tree $name 1
}

proc power_class {inst tree} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return bank
  } elseif {[is_physical $master]} {
    return physical
  } elseif {[string match ICG* [$master getName]]} {
    return clock_gate
  } elseif {[dict exists $tree $name]} {
    return clock_tree
  } elseif {[regexp {^(hold[0-9]+|corner_hold_[0-9]+)$} $name]} {
    return hold_buffer
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffer
  } elseif {[is_register $master]} {
    return register
  }
  return combinational
}

# PIN TRACE
# The timer's power trace gives the internal power of each pin, which the
# instance figures lump together. The timer computes every instance at its
# first request, so the trace covers the whole design.
sta::set_debug power 2
sta::redirect_file_begin $work/trace.txt.tmp
sta::instance_power [lindex [sta::network_leaf_instances] 0] [sta::cmd_scene]
sta::redirect_file_end
sta::set_debug power 0
file rename -force $work/trace.txt.tmp $work/trace.txt

set stream [open_output $work/classes.tsv]
puts $stream "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  puts $stream [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] [power_class $db_inst $tree] \
    $internal $switching $leakage] \t]
}
close_output $stream $work/classes.tsv
