# One corner and one mode per session, as sign-off times them, on the
# global-route estimate. Sign-off holds scan_en by case analysis in each
# mode, so the flow's free scan_en is not inherited.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)

foreach library $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# The SDC's port delays refer to the register clock pin at the mean clock
# arrival, which it measures as it is read, and sign-off reads it with the
# parasitics in place. Read before the estimate, the mean is a tree's
# without wires: on the derivative's routed layout that reference was about
# 6 ps later at FF than sign-off's, and every port path read that much more
# hold. HOLD_ESTIMATE_FIRST reads the SDC after the estimate. Release 1.2
# was built with the SDC read first, and keeps that order.
if {[info exists ::env(HOLD_ESTIMATE_FIRST)] && $::env(HOLD_ESTIMATE_FIRST)} {
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC_DIR)/$mode.sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC_DIR)/$mode.sdc
  estimate_parasitics -global_routing
}

set stream [open $::env(HOLD_OUT).tmp w]
# Each line ends with the data path's pins, so the repair can choose where
# on the path its buffers go.
proc write_ends {kind name ends} {
  set lines {}
  foreach end $ends {
    set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
    lappend lines [format "%s %s %.2f %s %s" $kind $name [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
      [join $pins ,]]
  }
  foreach line $lines { puts $::stream $line }
}

# PORT PATHS
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    write_ends port $name [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1]
  } else {
    write_ends port $name [find_timing_paths -to $port -path_delay min -group_path_count 1]
  }
}

# CROSSINGS BETWEEN CLK AND CSR_CLK
# Only the ones within reach of the target are listed.
if {[llength [get_clocks -quiet csr_clk]]} {
  foreach {from to} {clk csr_clk csr_clk clk} {
    write_ends crossing $from>$to [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(HOLD_REPORT_BELOW_PS)]
  }
}
close $stream
file rename -force $::env(HOLD_OUT).tmp $::env(HOLD_OUT)
