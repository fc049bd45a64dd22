source [file join [file dirname [info script]] session.tcl]
set corner [survey_setting SURVEY_CORNER]
set work [survey_setting SURVEY_WORK]
open_signoff_session $corner func
set block [ord::get_db_block]

# SINK LATENCY
# The nominal latency is the mean of the early and late arrival, which takes
# the SDC's symmetric 5% derates back out.
set clock_tree [walk_clock_tree clk]
set stream [open_output $work/sinks_$corner.tsv]
puts $stream "sink\tgate\tclock\tnominal_ps\tlate_ps\tearly_ps"
dict for {sink gate} [dict get $clock_tree sinks] {
  set pin [get_pins $sink]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || [string match -nocase *inf* "$late$early"]} {
    error "survey: no clock arrival at $sink"
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" [plain $sink] [plain $gate] [join $clocks ,] \
    [expr {($late + $early) / 2}] $late $early]
}
close_output $stream $work/sinks_$corner.tsv

set stream [open_output $work/gates_$corner.tsv]
puts $stream "gate\tparent\tcell\tnominal_ps"
dict for {gate parent} [dict get $clock_tree gates] {
  set pin [get_pins $gate/CLK]
  set nominal [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  puts $stream [format "%s\t%s\t%s\t%.3f" [plain $gate] [plain $parent] [[[$block findInst $gate] getMaster] getName] \
    $nominal]
}
close_output $stream $work/gates_$corner.tsv

if {![info exists ::env(SURVEY_TRANSFERS)] || !$::env(SURVEY_TRANSFERS)} {
  exit
}

# PRODUCT PORT REGISTERS
# The registers that a prod_* input reaches before any other register.
set stream [open_output $work/port_registers.tsv]
puts $stream "port\tregister\tgate"
set sinks [dict get $clock_tree sinks]
foreach bterm [$block getBTerms] {
  if {![string match prod_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach endpoint [fanout_endpoints [$bterm getNet]] {
    set clock_pin [regsub {/[^/]+$} $endpoint /CLK]
    if {[dict exists $sinks $clock_pin]} {
      puts $stream "[plain [$bterm getName]]\t[plain $endpoint]\t[plain [dict get $sinks $clock_pin]]"
    }
  }
}
close_output $stream $work/port_registers.tsv

# FUNCTIONAL HOLD TRANSFERS
# Buffers are classed with the procedures of the class report itself. The
# topmost functional buffer of each chain is timed, and the worst hold path
# through it to each endpoint gives one transfer.
set ::env(HOLD_NO_READ) 1
source [survey_input SURVEY_HOLD_CLASSES]

proc hold_class {inst} {
  set load_kinds [lsort -unique [lmap load [far_loads [output_net $inst]] {lindex $load 0}]]
  set driver_kind [far_driver [input_net $inst]]
  if {"scan" in $load_kinds} {
    return scan
  } elseif {"macro" in $load_kinds || $driver_kind eq "macro"} {
    return macro
  } elseif {"port" in $load_kinds || $driver_kind eq "port"} {
    return port
  }
  return functional
}

set functional [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst] && [hold_class $inst] eq "functional"} {
    dict set functional [$inst getName] 1
  }
}

proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {[llength $clock_pin]} {
    return [get_full_name $clock_pin]
  }
  return [get_full_name $pin]
}

set stream [open_output $work/transfers.tsv]
puts $stream "buffer\tlaunch\tendpoint\tcapture\thold_slack_ps"
set tops 0
dict for {name _} $functional {
  set inst [$block findInst $name]
  set above NULL
  foreach term [[input_net $inst] getITerms] {
    if {[$term isOutputSignal]} {
      set above [[$term getInst] getName]
    }
  }
  if {[dict exists $functional $above]} {
    continue
  }
  incr tops
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set through [get_pins $name/[[$term getMTerm] getName]]
    }
  }
  set ends [find_timing_paths -through $through -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "survey: no hold path through $name"
  }
  foreach end $ends {
    set launch [clock_pin_of [[[$end path] start_path] pin]]
    puts $stream [format "%s\t%s\t%s\t%s\t%.3f" $name [plain $launch] [plain [get_full_name [$end pin]]] \
      [plain [clock_pin_of [$end pin]]] [sta::time_sta_ui [$end slack]]]
  }
}
close_output $stream $work/transfers.tsv
utl::info FLW 971 "survey: [dict size $functional] functional hold buffers, $tops chain tops timed"
