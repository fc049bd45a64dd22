# LIBRARIES
if {$::env(SLACK_FAST) eq ""} {
  define_corners slow
} else {
  define_corners slow fast
}
foreach liberty $::env(SLACK_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(SLACK_FAST) {
  read_liberty -corner fast $liberty
}
read_db $::env(SLACK_ODB)
source $::env(SLACK_RC)
if {[info exists ::env(SLACK_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(SLACK_CLOCK_TREE_BUILT)
}

# PARASITICS AND CONSTRAINTS
# Estimates need the clocks first, to know the clock nets. Extracted
# parasitics are read ahead of the SDC, as sign-off does, so that the port
# budgets' reference registers are picked on the extracted tree.
switch -- $::env(SLACK_PARASITICS) {
  placement {
    read_sdc $::env(SLACK_SDC)
    estimate_parasitics -placement
  }
  global_routing {
    read_sdc $::env(SLACK_SDC)
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(SLACK_RULES)
    set spef [file rootname $::env(SLACK_OUT)].spef
    write_spef $spef
    read_spef $spef
    read_sdc $::env(SLACK_SDC)
  }
  default {
    error "unknown SLACK_PARASITICS $::env(SLACK_PARASITICS)"
  }
}

# ENDPOINT SLACK
# Setup slack, worst over the loaded corners, in the SDC's unit (ps).
set out [open $::env(SLACK_OUT).partial w]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack ne "-INF"} {
    puts $out "[get_full_name $pin] $slack"
  }
}
close $out
file rename -force $::env(SLACK_OUT).partial $::env(SLACK_OUT)
report_worst_slack -max
report_tns
