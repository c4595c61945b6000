# Global route trial of a placed database without the clock nets
#
# Run through the flow's make, e.g.
#   make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow LANES=36 NUM_CORES=7 FLOW_VARIANT=NAME run \
#     RUN_SCRIPT=$PWD/flow/trials/congestion/grt_noclock.tcl PROBE_DIR=OUT
# Ten congestion iterations at the platform's layer adjustment (0.25).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -skip_large_fanout_nets 200 -congestion_iterations 10 -congestion_report_iter_step 5 \
  -congestion_report_file $::env(PROBE_DIR)/congestion.rpt -allow_congestion -verbose
