# Global route trial of the clock-tree database at one layer adjustment
#
# Run like grt_noclock.tcl, with PROBE_ADJUST (0 to 1) and PROBE_DIR. The
# clock nets lose their non-default rules first, as in the flow's global
# route stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/route_prepare.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M2-M7 $::env(PROBE_ADJUST)
global_route -congestion_iterations 15 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(PROBE_DIR)/congestion.rpt -allow_congestion -verbose
