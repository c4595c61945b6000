# Global route trial of the clock-tree database with more tracks held back at
# posterior bank 0's channel mouth
#
# Run like grt_noclock.tcl, with PROBE_REGION_ADJUST (0 to 1) and PROBE_DIR.
# Elsewhere the global route stage's own 0.10 holds (route_prepare.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/route_prepare.tcl
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment {236 46 292 84} -layer $layer -adjustment $::env(PROBE_REGION_ADJUST)
}
global_route -congestion_iterations 15 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(PROBE_DIR)/congestion.rpt -allow_congestion -verbose
