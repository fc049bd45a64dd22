# One corner and one mode per session, as sign-off times them. With several
# corners loaded, the divided register clock takes the slow corner's latency
# at the fast one too, which moved a port's hold by 5 ps.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set output $::env(ECO_TIMING)

# FLOW FILES
set flow_files {}
set stream [open $::env(ECO_FLOW_FILES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set flow_files $name [string trim $value]
  }
}
close $stream
foreach name {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS PLATFORM_TCL} {
  if {![dict exists $flow_files $name] || [dict get $flow_files $name] eq ""} {
    error "$::env(ECO_FLOW_FILES): $name is missing"
  }
}

# DESIGN
source [dict get $flow_files PLATFORM_TCL]
set prefix [dict get {SS WC TT TC FF BC} $corner]
foreach library [concat [dict get $flow_files ${prefix}_NLDM_LIB_FILES] [dict get $flow_files ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc

# PORT PATHS
# The worst path from each input and to each output, over every path group. Ports with no timed
# path of a kind (the clock, the resets' hold) get no line of that kind.
proc worst_end {ends} {
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

proc path_line {kind name end} {
  set start [get_full_name [[[$end path] start_path] pin]]
  format "%s %s %.2f %s %s" $kind $name [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]
}

set stream [open $output.tmp w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach {kind side} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    if {[llength $ends]} { puts $stream [path_line $kind $name [worst_end $ends]] }
  }
}

# WHOLE BLOCK
foreach {kind side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $ends]} { error "no $kind path in $mode mode at $corner" }
  puts $stream [path_line worst_$kind block [worst_end $ends]]
}
close $stream
file rename -force $output.tmp $output

# PATH REPORTS
# The ten worst hold paths that start or end at a port
set ports [get_ports -filter "direction == input" *]
report_checks -path_delay min -from $ports -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2 > $output.paths
report_checks -path_delay min -to [get_ports -filter "direction == output" *] -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 2 >> $output.paths
