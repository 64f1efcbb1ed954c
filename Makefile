FLOW_HOME ?= /opt/orfs/flow
# flow/views.tcl reads it from the environment
export FLOW_HOME
PYTHON ?= python3
THREADS ?= 8
# Detailed routing runs at a pinned thread count, so that it repeats exactly.
# In run R2 it held 41 to 44 GB through each iteration on 15 threads, a level
# set by the design rather than by the threads, and peaked at 48.9 GB, so the
# machine needs a swap file beside its 47 GB. 15 threads keep each full
# iteration near an hour.
ROUTE_THREADS ?= 15
RTL ?= $(sort $(wildcard rtl/*.sv))

BUILD := build/subotica_icp
KEYS := $(BUILD)/keys
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/subotica_icp/base
VIEWS := $(BUILD)/views

# The platform sets DONT_USE_CELLS after the design's configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(RTL))"

SYNTH_INPUTS := $(RTL)
FLOORPLAN_INPUTS := flow/floorplan.py flow/post_floorplan.tcl flow/pdn.tcl flow/post_pdn.tcl flow/scan.tcl \
	constraints/func.sdc constraints/common.sdc
PLACE_INPUTS := flow/post_global_place_skip_io.tcl flow/post_global_place.tcl flow/post_detail_place.tcl flow/scan.tcl \
	flow/test_control.tcl
CTS_INPUTS := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/clock_macros.tcl flow/clock_slew.tcl \
	flow/scan.tcl flow/scan_restitch.tcl \
	constraints/func.sdc constraints/common.sdc
GRT_INPUTS := flow/pre_global_route.tcl flow/test_control.tcl
ROUTE_INPUTS := flow/pre_detail_route.tcl flow/route_resume.tcl flow/drt_steps.tcl
FINAL_INPUTS :=
ECO_INPUTS := flow/eco.tcl flow/eco_route.tcl flow/drt_steps.tcl constraints/func.sdc constraints/common.sdc
ECO_HOLD_INPUTS := flow/eco_hold.tcl flow/eco_route.tcl flow/drt_steps.tcl constraints/func.sdc constraints/common.sdc
VIEWS_INPUTS := flow/views.tcl scripts/lef_reserved_tracks.py constraints/func.sdc constraints/shift.sdc \
	constraints/common.sdc

# flow/config.mk is arranged by stage, so each stage hashes it only up to the
# heading of the stage after it.
CONFIG_END_synth := \# floorplan
CONFIG_END_floorplan := \# placement
CONFIG_END_place := \# clock tree
CONFIG_END_cts := \# routing
CONFIG_END_grt := \# detailed routing
CONFIG_END_route := \# ECO
CONFIG_END_eco := \# ECO second pass

.PHONY: all synth floorplan place place_gp cts grt route eco eco_hold final views clean check_flow check_floorplan test cases ci timing signoff power_sources reset_sim scan_shift check_views pin_table FORCE

all: views

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/place
cts: $(STAMPS)/cts
grt: $(STAMPS)/grt
route: $(STAMPS)/route
eco: $(STAMPS)/eco
eco_hold: $(STAMPS)/eco_hold
final: $(STAMPS)/final
views: $(STAMPS)/views

# content keys
# A key file is rewritten only when the hash of its stage's inputs changes, so
# a stage reruns when its own inputs or an earlier stage change, never on a
# date alone.
$(KEYS)/synth.key: FORCE
$(KEYS)/floorplan.key: FORCE
$(KEYS)/place.key: FORCE
$(KEYS)/cts.key: FORCE
$(KEYS)/grt.key: FORCE
$(KEYS)/route.key: FORCE
$(KEYS)/eco.key: FORCE
$(KEYS)/eco_hold.key: FORCE
$(KEYS)/final.key: FORCE
$(KEYS)/views.key: FORCE

$(KEYS)/%.key:
	@mkdir -p $(@D)
	@{ awk -v end='$(CONFIG_END_$*)' 'end != "" && index($$0, end) == 1 {exit} {print}' flow/config.mk; \
	  cat /dev/null $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_grt = $(GRT_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_eco_hold = $(ECO_HOLD_INPUTS)
INPUTS_final = $(FINAL_INPUTS)
INPUTS_views = $(VIEWS_INPUTS)

# stages
$(STAMPS)/synth: $(KEYS)/synth.key
	@mkdir -p $(@D)
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The constraints are read from here on, so an edit reruns the flow from the
# floorplan, not from synthesis.
$(STAMPS)/floorplan: $(KEYS)/floorplan.key $(STAMPS)/synth
	cp constraints/func.sdc $(RESULTS)/1_synth.sdc
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --output $(BUILD)/floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan
	touch $@

$(STAMPS)/place: $(KEYS)/place.key $(STAMPS)/floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place
	touch $@

# global placement alone, for CI
place_gp: $(STAMPS)/place_gp

$(STAMPS)/place_gp: $(KEYS)/place.key $(STAMPS)/floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/cts: $(KEYS)/cts.key $(STAMPS)/place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts
	touch $@

# The route stage keeps its result as 5_4_route_base.odb. The eco stage reads
# that copy and writes 5_route.odb, which the final stage reads, so a rerun of
# the eco stage starts again from the routed database.
# Global routing with its repair, and detailed routing, are stages of their
# own, since each takes hours: a run can stop between them and go on from
# 5_1_grt.odb.
$(STAMPS)/grt: $(KEYS)/grt.key $(STAMPS)/cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt
	touch $@

# Detailed routing writes a snapshot after each iteration that leaves
# violations (flow/pre_detail_route.tcl). A snapshot stands for the route
# key and the content of 5_1_grt.odb it was made from; when a stopped route
# is made again with the same inputs, flow/route_resume.tcl goes on from the
# newest snapshot instead of routing from the start.
SNAPSHOTS := $(RESULTS)/5_2_route_snapshots
$(STAMPS)/route: $(KEYS)/route.key $(STAMPS)/grt
	@mkdir -p $(SNAPSHOTS)
	@cat $(KEYS)/route.key $(RESULTS)/5_1_grt.odb | sha256sum > $(SNAPSHOTS)/inputs.new
	@if ! cmp -s $(SNAPSHOTS)/inputs.new $(SNAPSHOTS)/inputs; then \
	  rm -f $(SNAPSHOTS)/drt_iter*.odb; mv $(SNAPSHOTS)/inputs.new $(SNAPSHOTS)/inputs; \
	else rm $(SNAPSHOTS)/inputs.new; fi
	if ls $(SNAPSHOTS)/drt_iter*.odb > /dev/null 2>&1; then \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	    RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume run; \
	else \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route; \
	fi
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_route_base.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_4_route_base.sdc
	touch $@

# repair with extracted parasitics at both corners, and an incremental route
# flow/eco.tcl repairs and legalizes, flow/eco_route.tcl routes the changed
# nets. When the router stops at a pin without an access point (DRT-1231),
# eco_route.tcl removes that net's wires and stops, and the route runs again
# in a new session, up to three times.
ECO_ARGS = NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  ECO_IN=$(abspath $(RESULTS))/5_4_route_base.odb ECO_PLACED=$(abspath $(RESULTS))/5_4_eco_placed.odb \
	  ECO_OUT=$(abspath $(RESULTS))/5_route.odb ECO_RETRY=$(abspath $(RESULTS))/5_4_eco_retry.txt \
	  ECO_REPORTS=$(abspath $(BUILD))/reports/asap7/subotica_icp/base ECO_THREADS=$(ROUTE_THREADS)
$(STAMPS)/eco: $(KEYS)/eco.key $(STAMPS)/route
	$(ORFS) $(ECO_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	for attempt in 1 2 3 4; do \
	  if $(ORFS) $(ECO_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt run; then \
	    break; \
	  fi; \
	  if [ $$attempt = 4 ] || [ ! -s $(RESULTS)/5_4_eco_retry.txt ]; then exit 1; fi; \
	  echo "eco: route attempt $$attempt stopped at DRT-1231, again"; \
	done
	touch $@

# A second pass of the ECO stage's repair on its routed result, with the
# extraction of the routed block (flow/eco_hold.tcl): port registers late on
# their clock, setup and hold, and a route of the nets that it changes. In run
# R12 the clock slew buffers' input wires, estimated from placement in the
# first pass, were slower once routed, and hold at FF fell from +5.3 to
# -5.9 ps (four endpoints behind those buffers); and the first register of a
# scan chain was 50.6 ps late at SS. The eco stage's own result is kept as
# 5_4_eco_route.odb, so that this pass can run again from it.
ECO_HOLD_ARGS = NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  ECO_IN=$(abspath $(RESULTS))/5_4_eco_route.odb ECO_PLACED=$(abspath $(RESULTS))/5_5_eco_hold_placed.odb \
	  ECO_OUT=$(abspath $(RESULTS))/5_route.odb ECO_RETRY=$(abspath $(RESULTS))/5_5_eco_hold_retry.txt \
	  ECO_REPORTS=$(abspath $(BUILD))/reports/asap7/subotica_icp/base/eco_hold ECO_THREADS=$(ROUTE_THREADS)
$(RESULTS)/5_4_eco_route.odb: $(STAMPS)/eco
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco_route.sdc

$(STAMPS)/eco_hold: $(KEYS)/eco_hold.key $(STAMPS)/eco $(RESULTS)/5_4_eco_route.odb
	$(ORFS) $(ECO_HOLD_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold run
	for attempt in 1 2 3 4; do \
	  if $(ORFS) $(ECO_HOLD_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_hold_route_$$attempt run; then \
	    break; \
	  fi; \
	  if [ $$attempt = 4 ] || [ ! -s $(RESULTS)/5_5_eco_hold_retry.txt ]; then exit 1; fi; \
	  echo "eco_hold: route attempt $$attempt stopped at DRT-1231, again"; \
	done
	touch $@

$(STAMPS)/final: $(KEYS)/final.key $(STAMPS)/eco_hold
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-klayout_tech do-klayout do-gds-merged
	cp $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds
	touch $@

# hand-off views, one session for each Liberty corner
$(STAMPS)/views: $(KEYS)/views.key $(STAMPS)/final
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/subotica_icp.gds
	VIEW=abstract RESULTS=$(RESULTS) VIEWS=$(VIEWS) openroad -no_splash -exit flow/views.tcl
	VIEW=slow RESULTS=$(RESULTS) VIEWS=$(VIEWS) openroad -no_splash -exit flow/views.tcl
	VIEW=fast RESULTS=$(RESULTS) VIEWS=$(VIEWS) openroad -no_splash -exit flow/views.tcl
	touch $@

# checks
# The register port, its reset and scan chain 15 are timed on clk_cfg, every
# other port on clk_core. The functional model holds the test controls low, so
# they and the gated scan outputs have no arc, nor have the constant output
# bits and the unread input bits that the sign-off configuration lists.
# The reserved M7 tracks are those of flow/floorplan.py.
check_views: $(STAMPS)/views
	openroad -python -no_splash -exit scripts/check_views.py --design subotica_icp \
	  --lef $(VIEWS)/subotica_icp.lef --reserved-m7 0.016 0.192 \
	  --liberty $(VIEWS)/subotica_icp_slow.lib $(VIEWS)/subotica_icp_fast.lib \
	  --netlist $(VIEWS)/subotica_icp.v --pg-netlist $(VIEWS)/subotica_icp_pg.v \
	  --spef $(VIEWS)/subotica_icp_SS.spef $(VIEWS)/subotica_icp_FF.spef \
	  --sdc $(VIEWS)/subotica_icp_func.sdc $(VIEWS)/subotica_icp_shift.sdc \
	  --gds $(VIEWS)/subotica_icp.gds \
	  --clock 'cfg_*=clk_cfg' --clock rst_cfg_n=clk_cfg --clock 'scan_in[15]=clk_cfg' --clock '*=clk_core' \
	  --untimed 'scan_out*' --untimed scan_en --untimed test_mode \
	  --allow signoff/subotica_icp.toml

# pin table of the integration notes, from the database that places the pins
pin_table: $(STAMPS)/place
	openroad -python -no_splash -exit scripts/pin_table.py \
	  --db $(RESULTS)/3_2_place_iop.odb --out doc/pin_table.rst

check_flow: $(STAMPS)/place
	$(PYTHON) scripts/check_flow.py --build $(BUILD)

check_floorplan: $(STAMPS)/place
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD)

# four-state reset simulation of the RTL in Icarus
reset_sim:
	OUT=$(BUILD)/reset_sim scripts/reset_sim.sh

# scan shift through every chain, simulated on the netlist of a database
SCAN_DB ?= $(RESULTS)/6_final.odb

scan_shift:
	$(PYTHON) scripts/scan_shift.py --db $(SCAN_DB) --out $(BUILD)/scan_shift

# static-drop feed points, from the floorplan's M7 pins
power_sources: $(STAMPS)/floorplan
	DB=$(RESULTS)/2_floorplan.odb OUT=signoff/power_sources.toml openroad -no_splash -exit scripts/power_sources.tcl

clean:
	rm -rf $(BUILD)

# model and bench
test:
	$(PYTHON) -m pytest -q model
	signoff run signoff/subotica_icp.toml --only lock,design,bench --out build/signoff/test

cases:
	$(PYTHON) model/gen_cases.py

# placed timing by unit, and the micro-rotation loop of each engine
# (PROPAGATED=1 once the clock tree is built)
TIMING_DB ?= $(RESULTS)/3_place.odb
PROPAGATED ?= 0
TRIAGE_CLOCKS := $(if $(filter 1,$(PROPAGATED)),--clocks)

timing:
	DB=$(TIMING_DB) OUT=$(BUILD)/timing PROPAGATED=$(PROPAGATED) \
	  openroad -no_splash -exit scripts/report_timing.tcl > $(BUILD)/timing.log 2>&1
	$(PYTHON) scripts/timing_triage.py $(BUILD)/timing --loop $(TRIAGE_CLOCKS)

# the test command: the function checks run beside the flow through placement,
# since the keep-out and grid checks need a legalized database
ci:
	@mkdir -p $(BUILD)
	$(PYTHON) -m pytest -q model
	OUT=$(BUILD)/reset_sim scripts/reset_sim.sh > $(BUILD)/reset_sim.log 2>&1 || { cat $(BUILD)/reset_sim.log; exit 1; }
	grep -x "RESET X PASS" $(BUILD)/reset_sim.log
	set -e; \
	signoff run signoff/subotica_icp.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci \
	  > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory place; \
	$(PYTHON) scripts/check_flow.py --build $(BUILD); \
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD); \
	signoff run signoff/subotica_icp.toml --early $(RESULTS)/3_place.odb --out build/signoff/early; \
	status=0; wait $$function || status=$$?; \
	cat $(BUILD)/ci_function.log; \
	exit $$status

# everything to GDS and the views, the whole sign-off run, then the project's own checks
SIGNOFF_OUT := build/signoff/subotica_icp
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_ARGS ?=

signoff: views
	@status=0; \
	signoff run signoff/subotica_icp.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	DB=$(RESULTS)/6_final.odb SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef OUT=$(BUILD)/timing_final PROPAGATED=1 \
	  openroad -no_splash -exit scripts/report_timing.tcl > $(BUILD)/timing_final.log 2>&1 || status=1; \
	$(PYTHON) scripts/timing_triage.py $(BUILD)/timing_final --loop --clocks || status=1; \
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) --placed 6_final.odb || status=1; \
	OUT=$(BUILD)/reset_sim scripts/reset_sim.sh > $(BUILD)/reset_sim.log 2>&1 || status=1; \
	grep -x "RESET X PASS" $(BUILD)/reset_sim.log || { echo "RESET X FAIL"; status=1; }; \
	$(PYTHON) scripts/scan_shift.py --db $(RESULTS)/6_final.odb --out $(BUILD)/scan_shift || status=1; \
	$(MAKE) --no-print-directory check_views || status=1; \
	DB=$(RESULTS)/6_final.odb OUT=$(BUILD)/clock_final SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  openroad -no_splash -exit scripts/clock_report.tcl > $(BUILD)/clock_final.log 2>&1 || status=1; \
	exit $$status
