# Functional hold buffers of a database and the register pairs whose worst hold path runs through each chain.
foreach lib $::env(FAST_LIBS) { read_liberty $lib }
read_db $::env(HOLD_ODB)
set ::env(HOLD_NO_READ) 1
source [file join [file dirname [info script]] .. flow reports hold_buffer_classes.tcl]
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow constraints func.sdc]

set heads {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set net [output_net $inst]
  set load_kinds [lsort -unique [lmap load [far_loads $net] {lindex $load 0}]]
  set driver_kind [far_driver [input_net $inst]]
  if {"scan" in $load_kinds || "macro" in $load_kinds || $driver_kind eq "macro" || "port" in $load_kinds || $driver_kind eq "port"} continue
  set in [input_net $inst]
  set driver NULL
  foreach term [$in getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
  if {$driver ne "NULL" && [is_hold_buffer $driver]} continue
  lappend heads [$inst getName]
}
puts "functional chain heads [llength $heads]"
set out [open $::env(HOLD_OUT) w]
set pairs [dict create]
foreach head $heads {
  set ends [find_timing_paths -through [get_pins $head/A] -path_delay min -group_path_count 500 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set sp [get_property $end startpoint]
    set ep [get_property $end endpoint]
    set launch [get_full_name [get_cells -of_objects $sp]]
    set capture [get_full_name [get_cells -of_objects $ep]]
    set slack [get_property $end slack]
    puts $out "$head $launch $capture [format %.1f $slack]"
  }
}
close $out
