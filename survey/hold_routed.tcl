source [file join [file dirname [info script]] session.tcl]
set work [survey_setting SURVEY_WORK]

suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach library [survey_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db [survey_input SURVEY_ODB]
set block [ord::get_db_block]

# ENDPOINTS FED THROUGH HOLD BUFFERS
set stream [open_output $work/touched.tsv]
puts $stream "endpoint\thold_buffers"
dict for {endpoint buffers} [hold_endpoints] {
  puts $stream "[plain $endpoint]\t[llength [lsort -unique $buffers]]"
}
close_output $stream $work/touched.tsv

set stream [open_output $work/scan_inputs.tsv]
puts $stream "port\tendpoint"
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    foreach endpoint [fanout_endpoints [$bterm getNet]] {
      puts $stream "[plain [$bterm getName]]\t[plain $endpoint]"
    }
  }
}
close_output $stream $work/scan_inputs.tsv

# FLOW-STYLE SESSION ON THE ROUTED DATABASE
# Both corners in one session as the flow loads them, each with sign-off's
# SPEF, and the mode's SDC with scan_en free. Beside sign-off's one-corner
# sessions this shows what the session alone moves.
set ::env(FLOW_SCAN_EN_FREE) 1
set spef_slow [survey_input SURVEY_SPEF_SLOW]
set spef_fast [survey_input SURVEY_SPEF_FAST]
read_extracted $spef_slow -corner slow
read_extracted $spef_fast -corner fast
set ::clock_tree_built 1
read_sdc [survey_input SURVEY_SDC]
read_extracted $spef_slow -corner slow
read_extracted $spef_fast -corner fast
utl::info FLW 973 "survey: routed database [survey_setting SURVEY_ODB], corners slow and fast in one session"

write_hold_slack $work/routed.tsv {slow fast} [survey_setting SURVEY_ODB]
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -from [get_ports {scan_in[0]}] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 > $work/routed_scan_in_0_$corner.rpt
}
