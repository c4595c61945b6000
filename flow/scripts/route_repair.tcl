# Repair at global route

# Repair slew, capacitance, setup and hold with the global routes'
# parasitics. The flow's own repair at this stage is skipped. Setup repair
# runs where GRT_REPAIR_SETUP is 1: it was left out while the stock route's
# detoured clock trunk put setup 240 to 330 ps short here, and went back in
# once the resistance-aware route brought that to -37 ps before repair
# (runs/clock_route_detour.rst).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The incremental route is resistance-aware as the main route is, where
# ENABLE_RESISTANCE_AWARE is 1.
set res_aware {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  set res_aware -resistance_aware
}
# Slew, setup and hold are repaired here with margins of their own
# (GRT_SLEW_MARGIN, GRT_SETUP_SLACK_MARGIN, GRT_HOLD_SLACK_MARGIN), which
# stand for what the detailed route's wires take from the global routes'
# estimate. The flow's own settings (SLEW_MARGIN, SETUP_SLACK_MARGIN,
# HOLD_SLACK_MARGIN) hold again after each repair.
proc with_margin {margin_var flow_var script} {
  set saved {}
  if {[info exists ::env($flow_var)]} {
    set saved $::env($flow_var)
  }
  if {[env_var_exists_and_non_empty $margin_var]} {
    set ::env($flow_var) $::env($margin_var)
  }
  set code [catch {uplevel 1 $script} result]
  if {$saved eq ""} {
    unset -nocomplain ::env($flow_var)
  } else {
    set ::env($flow_var) $saved
  }
  return -code $code $result
}
global_route -start_incremental
with_margin GRT_SLEW_MARGIN SLEW_MARGIN {repair_design_helper}
source $::env(FLOW_SCRIPTS)/clock_leaf_sizes.tcl
if {[env_var_equals GRT_REPAIR_SETUP 1]} {
  with_margin GRT_SETUP_SLACK_MARGIN SETUP_SLACK_MARGIN {repair_timing_helper -setup}
  report_worst_slack -max
}
if {[env_var_exists_and_non_empty GRT_HOLD_DELAY_MARGIN]} {
  source $::env(FLOW_SCRIPTS)/hold_delay.tcl
  report_worst_slack -min
}
with_margin GRT_HOLD_SLACK_MARGIN HOLD_SLACK_MARGIN {repair_timing_helper -hold}
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Tie the supply pins of the cells added here
global_connect
