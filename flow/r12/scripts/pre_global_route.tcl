# The global-route repair that follows reads its setup margin from the
# environment.
source [file join [file dirname [info script]] stage_margin.tcl]
apply_stage_margin global_route

# POWER RECOVERY AHEAD OF THE LAST REPAIR
# The flow's global-route stage repairs slew, then setup and hold, on the
# global-route estimate. Recovery runs first, inside the flow's own
# procedure, so that the repairs that follow see every cell it changed.
source [file join [file dirname [info script]] port_lock.tcl]
source [file join [file dirname [info script]] recover_power.tcl]
rename ::repair_design_helper ::flow_repair_design_helper
proc ::repair_design_helper {} {
  global_route -start_incremental
  recover_power RECOVERY_FLOOR_PS {placement global_routing}
  detailed_placement
  global_route -end_incremental
  # Without a placement estimate first, the resizer stops on the swapped
  # cells with EST-0104 (inconsistent parasitics state).
  estimate_parasitics -placement
  estimate_parasitics -global_routing

  # A buffer stepped down from BUFx5 to BUFx2 drove 70 loads at 320 ps of
  # slew on this estimate and at 342 ps after extraction, over the kit's
  # 320 ps limit. The slew repair that follows recovery keeps 15% in hand.
  set ::env(SLEW_MARGIN) 15
  flow_repair_design_helper
}
