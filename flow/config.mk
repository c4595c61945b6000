# Canary-LDPC flow settings

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export FLOW_SCRIPTS := $(FLOW_ROOT)/scripts
export FLOW_SYNTH := $(FLOW_ROOT)/synth

export PLATFORM = asap7
export DESIGN_NAME = canary_ldpc
export DESIGN_NICKNAME = canary_ldpc

# Design
LANES ?= 36
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(FLOW_ROOT)/constraints/canary_ldpc.func.sdc
export FLOW_TEST_CONTROLS = free
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Cells
# DFFHQx4 has no scan twin, so the flops map to DFFHQN and are swapped for SDFH.
# The platform sets the dont-use list after this file, hence the override.
export ASAP7_USE_VT = RVT LVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SYNTH)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943

# Floorplan
# The outline was derived from the frozen synthesis (specification, RTL freeze
# and outline). outline.tcl derives it again and warns when they part.
export DIE_AREA = 0 0 514.08 128.52
export CORE_AREA = 2.16 2.16 511.92 126.36
export START_UTILIZATION = 52
export DIE_ASPECT_RATIO = 4
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export MACRO_CHANNEL_WIDE = 32
export MACRO_CHANNEL_TALL = 12
export BANK0_EAST_FACING ?= west
# Bank 0's pair stands 16 um below the core's top edge, so that its channel
# opens at both ends. With the wider M6 strap pitch below it took global
# route's overflow without the clock at the platform's 0.25 from 84 to 14
# (runs/bank0_floorplan.rst).
export BANK0_TOP_GAP ?= 16
export BANK0_WRITE_REGION ?= 0
export BANK0_CHANNEL ?= $(MACRO_CHANNEL_WIDE)
# The mouth cap is on at 30%: after the tree it took global route's overflow
# at the platform's 0.25 from run B's 192 to 68, 46 of them at bank 0
# (runs/detailed_route.rst, Bank 0's floorplan). It does not clear bank 0.
export BANK0_MOUTH_DENSITY ?= 30
export CONTROL_WIDTH = 40
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# Over the macros M6 carries every horizontal signal, and straps at a 5.4 um
# pitch took 14% of its tracks: 61 of the 84 overflow of the trial above were
# on M6. At 10.8 um the drop analysis read 2% more drop.
export PDN_M6_WIDTH ?= 0.288
export PDN_M6_PITCH ?= 10.8

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pin_placement.tcl

# Scan
# Chains follow position in windows of this width, and within a window the
# flops of one clock gate after another (flow/scripts/scan_stitch.tcl).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_GROUP_WINDOW = 20

# Placement
export PLACE_DENSITY = 0.60
# COLLECTOR_REGION = 1 fences the UC collector's registers and the gates that
# feed only them in a square box west of posterior bank 1, sized to hold them
# at COLLECTOR_REGION_DENSITY percent (flow/scripts/collector_region.tcl).
# The global placer counts the bank 0 mouth cap's blocked area (1,089 um2)
# as fixed cells inside every region, so the box is sized at 18%, which the
# placer sees as about 40% of its free area. At 40% the region's overflow
# stayed at 5.24 and never fell.
export COLLECTOR_REGION ?= 0
export COLLECTOR_REGION_DENSITY ?= 18
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/collector_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# Clock tree
# clock_prepare.tcl splits every clock gate into copies of at most
# CLOCK_LEAF_FANOUT registers within CLOCK_LEAF_SPAN um, copies an enable
# register beside its gates where it drives more than CLOCK_ENABLE_FANOUT of
# them, and holds the SRAM clock pins off the tree until post_cts.tcl gives
# each a leaf buffer of its own beside the nearest register leaf. With
# CLOCK_TREE_BUILD = 1, clock_tree.tcl
# then builds the core clock's tree by position: leaf buffers for the
# ungated registers, the core cut into CLOCK_TREE_COLUMNS columns of two
# tiles, a driver at each tile's centre over at most CLOCK_TILE_FANOUT
# clusters of its leaf drivers, an H-tree from the core's centre to the
# tiles, and repeaters from the port every CLOCK_FEED_STEP um. The tree
# builder only builds pclk. Every buffer and gate of the core clock's tree is
# LVT. The first tree by position cut its upper levels by count and gave
# 669 ps of insertion and 149 ps of setup skew at placement; the H-tree gives
# 512 and 105 ps (runs/clock_tree.rst).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CLOCK_GATE_CELL ?= ICGx5_ASAP7_75t_L
# Gates over this load (fF, slow corner, estimated) get the larger cell once
# placed (clock_leaf_sizes.tcl). At 26 fF, run 9's worst clock slew was
# 60.8 ps at TT against 60 ps, on an ICGx5 copy of 31 flops over 20 by 16 um
# (runs/run9_issue26.rst).
export CLOCK_GATE_LARGE_CELL ?= ICGx8DC_ASAP7_75t_L
export CLOCK_GATE_LARGE_LOAD ?= 23
export CLOCK_LEAF_FANOUT ?= 32
export CLOCK_LEAF_SPAN ?= 30
export CLOCK_ENABLE_FANOUT ?= 48
# Buffer that carries each scan hop to and between the enable register's
# copies (clock_prepare.tcl)
export SCAN_HOP_CELL ?= BUFx2_ASAP7_75t_R
export CLOCK_TREE_BUILD ?= 1
export CLOCK_LEAF_CELL ?= BUFx4f_ASAP7_75t_L
export CLOCK_TREE_COLUMNS ?= 16
export CLOCK_TREE_FANOUT ?= 8
export CLOCK_TILE_CELL ?= BUFx24_ASAP7_75t_L
export CLOCK_TILE_FANOUT ?= 6
export CLOCK_TREE_CELL ?= BUFx16f_ASAP7_75t_L
export CLOCK_ROOT_CELL ?= BUFx16f_ASAP7_75t_L
export CLOCK_FEED_STEP ?= 150
# CLOCK_TRUNK_Y (um from the die's bottom edge) moves the H-tree's upper
# levels and its root onto a row of their own; empty keeps them on the core's
# middle row, in the mouth of posterior bank 0's channel.
export CLOCK_TRUNK_Y ?=

# The constraints are read again once the tree is built, so that the port
# budgets count from the mean clock arrival, and the repair follows them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC = $(FLOW_ROOT)/constraints/canary_ldpc.func.sdc
# A scan hop from QN to the next SI has about 15 ps of hold slack at FF with
# no skew at all, so a 20 ps margin sent nearly every hop to repair (21,076
# endpoints on the first pass's tree). The routed ECO repairs what is left.
export HOLD_SLACK_MARGIN = 5

# Skip the flow's own metric reports, which take about five minutes a stage at
# this size. The hooks print the slack of each stage instead.
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_prepare.tcl
# At the platform's 0.25 the tree's database of the H-tree run kept 22 of
# overflow at bank 0 after 15 iterations, and the flow's incremental route
# stopped the stage; at 0.20 it had none (runs/htree_route.rst). 0.20 is a
# listed miss against the 0.25 that closure asks for.
export GLOBAL_ROUTE_ADJUSTMENT ?= 0.20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# Overflow fell little after the 15th of 30 iterations (234 to 182). The main
# route may end with overflow, so that its report shows where, but the
# flow's incremental route after it still stops the stage on any overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# Resistance-aware global route. The stock route took the H-tree's root net
# round the band's crowded tracks on M4 to M7 (433 um for a 256 um span), and
# the east half's clock came 110 ps late: setup -241 ps and hold -111 ps
# before repair, against +0.01 and +4.66 ps with placement parasitics. With
# -resistance_aware the same tree read -36.9 and -4.2 ps, with both halves'
# clock within 5 ps of each other (runs/clock_route_detour.rst).
export ENABLE_RESISTANCE_AWARE ?= 1
# CLOCK_ROUTING_LAYERS (e.g. M6-M7) gives the tree's non-leaf nets a layer
# range of their own in global route (route_prepare.tcl); empty leaves them
# on the signal layers.
export CLOCK_ROUTING_LAYERS ?=
# Setup repair at global route (route_repair.tcl), before the hold repair.
export GRT_REPAIR_SETUP ?= 1
# Margins of the repair at global route. On run 6 the detailed route took
# setup from -0.97 to -95.51 ps at SS and hold from +4.89 to -12.97 ps at FF
# once extracted. Of the 114 endpoints then missing setup, 106 had had less
# than 50 ps at global route (the loss: median 27 ps, at most 102 ps); the 67
# missing hold at FF had had 5.1 to 15.5 ps, and lost at most 18.9 ps
# (runs/run6_resistance_aware.rst, Global route against extraction).
export GRT_SETUP_SLACK_MARGIN ?= 50
export GRT_HOLD_SLACK_MARGIN ?= 20
# Ahead of the hold repair, hold_delay.tcl buffers every register input
# under the hold margin whose setup slack has room for a buffer, in batches:
# run 7's hold repair at this margin took about one endpoint a pass on
# 8,968 endpoints, most of them scan hops (runs/run7_margins.rst). A BUFx2
# adds about 13 ps at FF, and 150 ps of setup slack leaves room for three at
# SS.
export GRT_HOLD_DELAY_MARGIN ?= 20
export GRT_HOLD_DELAY_SETUP_FLOOR ?= 150
export HOLD_DELAY_CELL ?= BUFx2_ASAP7_75t_R
export HOLD_DELAY_STEP ?= 13
# The sign-off run on run 6's route found 481 pins over the 320 ps slew limit
# at SS. At global route their slew had been 214 ps or more (median 283 ps,
# one already over the limit), and extraction raised it by 22% at the
# median; 461 of the 481 were above 240 ps at global route, which a 25%
# margin repairs (same record).
export GRT_SLEW_MARGIN ?= 25

# Detailed route
# The router runs to its own iteration limit, and the antenna repair after
# it is on. The earlier passes stopped it after five iterations, because
# routing at a layer adjustment of 0.10 had left it 82,687 violations in its
# first iteration, nearly all at bank 0 (runs/clean_rebuild.rst).
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 0

# Routed ECO
# The stage is off. It repairs setup, hold at both corners, slew,
# capacitance and fanout on the extracted routed wires, and its repairs ran
# on run 6's route (setup -95.51 to +0.15 ps and hold -12.97 to +5.00 ps by
# their own estimate, 571 cells). Its detailed route of the 1,195 changed
# nets then failed twice in this OpenROAD build. In the second attempt the
# router assigned tracks to those nets alone, yet its first iteration ended
# with 6.1 million violations; its connectivity check after it then found 874
# zero-length segments and 4,219 nets whose wires no longer reach their
# pins, and the session ended in a
# segmentation fault (runs/run6_resistance_aware.rst, Routed ECO). Until a
# detailed route on a routed database works, the flow passes the detailed
# route's database through unchanged, and the misses that the ECO would
# repair stand in signoff/pending. Set ROUTE_ECO here rather than on the
# command line, so that the flow stamp sees the change.
#
# ROUTE_ECO = vt runs route_eco_vt.tcl instead: it mends the last setup,
# hold and slew misses by swapping cells between RVT and LVT alone, which
# moves no pin and no wire, so the routed database needs no routing. Run 8's
# sign-off run missed by 31 ps of setup on 8 endpoints, 0.8 ps of hold on one
# SRAM address pin and 3.4 ps of slew on 5 pins (runs/run8_rtl_change.rst).
# The setup margin covers the difference between this stage's extraction and
# the sign-off command's; an LVT cell on a hold miss goes back to RVT only
# where its output keeps 40 ps of setup slack.
export ROUTE_ECO = vt
export VT_ECO_SETUP_MARGIN = 20
export VT_ECO_HOLD_MARGIN = 3
export VT_ECO_SETUP_ROOM = 40
# VT_ECO_HOLD_BUFFERS = 1 puts HOLD_DELAY_CELL buffers ahead of the inputs
# still under VT_ECO_HOLD_MARGIN once the swaps are done, where setup keeps
# VT_ECO_SETUP_ROOM: one for every HOLD_DELAY_STEP ps short of
# VT_ECO_HOLD_BUFFER_MARGIN. They are placed with every other cell locked,
# and only their nets are routed again (route_eco_vt_apply.tcl). Run 9's
# swaps left 11 inputs under 3 ps, the worst -4.7 ps, each with over 270 ps
# of setup slack.
export VT_ECO_HOLD_BUFFERS = 1
export VT_ECO_HOLD_BUFFER_MARGIN = 8

# Finishing
# The fakeram macros have no layout of their own.
export GDS_ALLOW_EMPTY = fakeram.*

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/mesh_resistance.tcl
