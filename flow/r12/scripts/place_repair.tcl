# SETUP REPAIR AFTER PLACEMENT
# ORFS repairs only slew, load and fanout here. Setup is repaired as well,
# with the slow and fast corners both loaded, so the clock tree starts from a
# placement that meets the period. The detailed placer legalizes after this.
source [file join [file dirname [info script]] stage_margin.tcl]
apply_stage_margin placement
estimate_parasitics -placement
repair_timing_helper -setup

# Buffers added since the grid was built need their supply pins joined.
global_connect
report_worst_slack -max -digits 1
report_tns -digits 1

source [file join [file dirname [info script]] port_buffers.tcl]
