# Canary-LDPC build

PYTHON ?= python3
CORES ?= 8
LANES ?= 36
BUILD := build
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/canary_ldpc/base
REPORTS := $(FLOW_WORK)/reports/asap7/canary_ldpc/base
LOGS := $(FLOW_WORK)/logs/asap7/canary_ldpc/base
CONFIG := signoff/canary_ldpc.toml
SIGNOFF := signoff run $(CONFIG) -j $(CORES)
CHECKS := $(BUILD)/checks
# Threads of each flow stage, pinned, since a stage repeats exactly only at
# the same count: synthesis to the clock tree, global route, and detailed
# route with finishing. The first routed pass (runs/routed_first_pass.rst)
# ran 6, 14 and 12; the clean rebuild runs 12, 14 and 12. CORES sets the
# sign-off command's jobs.
PLACE_CORES ?= 12
GRT_CORES ?= 14
DRT_CORES ?= 12
ORFS_AT = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  LANES=$(LANES) NUM_CORES=$(1)
ORFS := $(call ORFS_AT,$(PLACE_CORES))

.PHONY: all test ci tables vectors model check-model lint bench function \
  workload-record synth floorplan place place-gp cts route finish early check-floorplan \
  check-floorplan-placed \
  signoff own-checks check-scan check-reset check-reset-final check-vt \
  check-utilization check-clock check-floorplan-final stamp-flow views check-views clean route-malloc \
  formal-survivors formal-mutants formal-fanout formal-read-pending formal-assign-bias

all: finish

# Code tables, reference model and bench vectors
tables:
	$(PYTHON) model/matrix.py

vectors:
	$(PYTHON) model/make_vectors.py

model: tables vectors

check-model:
	$(PYTHON) -m pytest -q tests
	$(PYTHON) model/matrix.py --check
	$(PYTHON) model/make_vectors.py --check

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module canary_ldpc \
	  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(wildcard tb/macros/*.sv)

# Bench, coverage and mutants through the sign-off command
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Sustained-workload record from the bench's workload run
workload-record: bench
	$(PYTHON) scripts/workload_record.py

# Proofs that the two surviving mutants change no port. The .sby files read
# the mutated copies from build/formal/mutants.
FORMAL := $(BUILD)/formal
SBY_TASK = cd formal && sby -f -d ../$(FORMAL)/$(1)_$(2) $(1).sby $(2)

formal-survivors: formal-fanout formal-read-pending formal-assign-bias
	@echo "formal-survivors: every proof and cover passed"

formal-mutants:
	$(PYTHON) formal/make_mutants.py --out $(FORMAL)/mutants

formal-fanout:
	$(PYTHON) formal/check_fanout.py --work $(FORMAL)/fanout

formal-read-pending: formal-mutants
	$(call SBY_TASK,read_pending_reset,wrapper)
	$(call SBY_TASK,read_pending_reset,wrapper_cover)
	$(call SBY_TASK,read_pending_reset,block)

formal-assign-bias: formal-mutants
	$(call SBY_TASK,assign_bias_stuck,vote)
	$(call SBY_TASK,assign_bias_stuck,vote_cover)
	$(call SBY_TASK,assign_bias_stuck,block)

# Flow stages; each one restarts from the database of the stage before
stamp-flow:
	$(PYTHON) scripts/flow_stamp.py --results $(RESULTS) --logs $(LOGS) --reports $(REPORTS)

synth: stamp-flow
	$(ORFS) synth

floorplan: stamp-flow
	$(ORFS) floorplan

place-gp: stamp-flow
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: stamp-flow
	$(ORFS) place

cts: stamp-flow
	$(ORFS) cts

route: cts
	$(call ORFS_AT,$(GRT_CORES)) $(RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory $(RESULTS)/5_2_route.odb
	$(call ORFS_AT,$(DRT_CORES)) route

# Memory allocator of the detailed route and the routed ECO
# The router builds a batch of up to 1,024 workers at a time and frees them
# when the batch ends. With the C library's allocator the freed memory stayed
# with the process: in run 6's routed ECO it held 47 GB after the first
# batches, filled the swap file and stalled. With jemalloc it fell to about
# 10 GB between batches (runs/run6_resistance_aware.rst, Routed ECO).
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = env LD_PRELOAD=$(ROUTE_MALLOC) MALLOC_CONF=background_thread:true

route-malloc:
	@test -r $(ROUTE_MALLOC) || { echo "make: $(ROUTE_MALLOC) is missing; install the libjemalloc2 package (doc/flow.rst, Run time and memory)"; exit 1; }

# Detailed route, kept under its own name as the routed ECO's input
$(RESULTS)/5_2_route_before_eco.odb: $(RESULTS)/5_1_grt.odb | route-malloc
	$(ROUTE_ENV) $(call ORFS_AT,$(DRT_CORES)) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# Routed ECO in a session of its own, written where the fill step reads
# Its detailed route passes over the whole routed block, as the main detailed
# route does, and fewer threads did not lower its memory in the first trial
# (runs/route_eco_trial.rst), so it runs at the detailed route's count.
ECO_CORES ?= 12
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_2_route_before_eco.odb | route-malloc
	$(ROUTE_ENV) $(call ORFS_AT,$(ECO_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco

finish: route
	$(call ORFS_AT,$(DRT_CORES)) finish

# Checks on the globally placed design (CI); cells within the keep-outs are
# judged only on the legal placement, by check-floorplan-placed
early: place-gp
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

check-floorplan: place-gp
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb --floorplan $(RESULTS)/2_1_floorplan.odb --config flow/config.mk

check-floorplan-placed: place
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.odb --floorplan $(RESULTS)/2_1_floorplan.odb --config flow/config.mk

# What CI runs: the README's test command (make -j 2 runs the bench and the flow side by side)
test ci: check-model function early check-floorplan

# Full sign-off from a clean build: the sign-off command and, beside it, the
# project's own checks (both only read the final database). Every check runs
# even after a failure, and the target fails at the end if any of them failed.
OWN_CHECKS := check-scan check-reset check-reset-final check-vt check-utilization \
  check-clock check-floorplan-final check-views

signoff: finish
	@status=0; \
	$(SIGNOFF) --record --out $(BUILD)/signoff/full & pid=$$!; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	wait $$pid || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: failures above; misses must stand in signoff/pending"; fi; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Project's own checks on the final database
check-scan:
	$(PYTHON) scripts/scan_check.py --odb $(RESULTS)/6_final.odb --chains $(RESULTS)/4_scan_chains.txt \
	  --work $(CHECKS)/scan

check-reset:
	$(PYTHON) scripts/reset_check.py --netlist $(RESULTS)/1_2_yosys.v --work $(CHECKS)/reset

check-reset-final:
	$(PYTHON) scripts/reset_check.py --odb $(RESULTS)/6_final.odb --work $(CHECKS)/reset_final

check-vt:
	$(PYTHON) scripts/vt_check.py $(RESULTS)/6_final.odb

check-utilization:
	$(PYTHON) scripts/utilization_check.py $(RESULTS)/6_final.odb --synth $(RESULTS)/1_2_yosys.v

check-clock:
	$(PYTHON) scripts/clock_check.py $(RESULTS)/6_final.odb --work $(CHECKS)/clock

check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/6_final.odb --floorplan $(RESULTS)/2_1_floorplan.odb --config flow/config.mk

# Hand-off views of the final database, and their read-backs
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS ?= 4
VIEW_FILES := $(addprefix $(VIEWS)/canary_ldpc,.gds .lef .v .pg.v .spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/canary_ldpc_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/canary_ldpc.$(mode).sdc)
VIEWS_OPENROAD = env -u FLOW_TEST_CONTROLS VIEWS_RESULTS=$(RESULTS) VIEWS_OUT=$(VIEWS) \
  openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit

views: $(VIEW_FILES)

$(VIEWS)/canary_ldpc.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/canary_ldpc.spef: $(RESULTS)/6_final.spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/canary_ldpc.lef: $(RESULTS)/6_final.odb flow/scripts/views_lef.tcl
	mkdir -p $(VIEWS)/logs
	$(VIEWS_OPENROAD) -log $(VIEWS)/logs/lef.log flow/scripts/views_lef.tcl

$(VIEWS)/canary_ldpc.v $(VIEWS)/canary_ldpc.pg.v &: $(RESULTS)/6_final.odb flow/scripts/views_netlist.tcl
	mkdir -p $(VIEWS)/logs
	$(VIEWS_OPENROAD) -log $(VIEWS)/logs/netlist.log flow/scripts/views_netlist.tcl

$(VIEWS)/canary_ldpc_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
  flow/constraints/canary_ldpc.func.sdc flow/scripts/views_liberty.tcl flow/scripts/views_kit.tcl
	mkdir -p $(VIEWS)/logs $(VIEWS)/work
	VIEWS_CORNER=$* VIEWS_SDC=flow/constraints/canary_ldpc.func.sdc \
	  $(VIEWS_OPENROAD) -log $(VIEWS)/logs/liberty_$*.log flow/scripts/views_liberty.tcl

$(VIEWS)/canary_ldpc.%.sdc: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
  flow/constraints/canary_ldpc.%.sdc flow/scripts/views_sdc.tcl flow/scripts/views_kit.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_MODE=$* VIEWS_SDC=flow/constraints/canary_ldpc.$*.sdc \
	  $(VIEWS_OPENROAD) -log $(VIEWS)/logs/sdc_$*.log flow/scripts/views_sdc.tcl

check-views: views
	$(PYTHON) scripts/views_check.py --work $(CHECKS)/views all --views $(VIEWS) --config flow/config.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(CHECKS) $(VIEWS) $(FORMAL)
