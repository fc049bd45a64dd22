source [file join [file dirname [info script]] session.tcl]
set work [survey_setting SURVEY_WORK]

# FLOW SESSION
# The stage database where hold repair last ran, timed as the flow times it:
# both corners in one session, the stage's written SDC with scan_en free, the
# platform's layer RC and the global-route estimate.
set ::env(FLOW_SCAN_EN_FREE) 1
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach library [survey_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db [survey_input SURVEY_STAGE_ODB]
read_sdc [survey_input SURVEY_STAGE_SDC]
set layer_rc [survey_libraries layer_rc]
set derate [file join [file dirname $layer_rc] derate.tcl]
if {[file exists $derate]} {
  source $derate
}
source $layer_rc
estimate_parasitics -global_routing
utl::info FLW 972 "survey: flow session on [survey_setting SURVEY_STAGE_ODB], corners slow and fast"

write_hold_slack $work/flow.tsv {slow fast} [survey_setting SURVEY_STAGE_ODB]
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -from [get_ports {scan_in[0]}] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 > $work/flow_scan_in_0_$corner.rpt
}
