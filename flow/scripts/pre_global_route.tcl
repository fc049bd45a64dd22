# The global-route repair that follows reads its setup margin from the
# environment.
source [file join [file dirname [info script]] stage_margin.tcl]
apply_stage_margin global_route
