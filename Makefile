# MENHADEN-ISQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := menhaden_isq
DESIGN_JSON ?= design.json
NUM_FIFOS ?= 12
THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
SCAN_STITCH_TCL ?= scripts/scan_stitch.tcl
# Global placement for wire length, then repair_design and repair_timing,
# reached -46 ps at SS in run R04; the timing-driven placer took 31 minutes
# and left -516 ps before repair (run R02b)
GPL_TIMING_DRIVEN ?= 0
# Remove synthesis's buffers before global placement, so that repair buffers
# each net along its placed wire (run R17)
REMOVE_SYNTH_BUFFERS ?= 1
# Repair slew, capacitance and setup on the global routes' wires before
# detailed routing (flow/route.tcl). On run R23's clock-tree database it
# took the global routes' WNS from -321.8 to -301.7 ps and the pins over
# the slew limit from 2,237 to 36 (runs/r23_release_candidate.rst)
GLOBAL_ROUTE_REPAIR ?= 1
# Last detailed routing iteration, counted from 0. Routing starts only from
# a global route without overflow, and the router's later iterations work on
# what is left, so 13 iterations bound the stage.
DROUTE_END_ITER ?= 12
# Detailed routing runs once in a session; what a stage's routing leaves is
# routed again by passes in sessions of their own (flow/detail_pass.tcl),
# at most this many after each stage. In run R23 a second routing in the
# same session came back to the same 14,190 violations, even from no wires
# at all, while a session of its own started from 2,474 and reached 0
# (flow/incremental_route.tcl).
DETAIL_PASSES ?= 4
# Repair slew, capacitance and hold on the extracted wires and reroute the
# changed nets (flow/post_route.tcl). In run R17 the reroute after repair
# crashed after counting 6.6 million violations, since the repair started
# from a database that extraction had stripped of the router's patches; the
# extraction now runs in a session of its own.
POST_ROUTE_REPAIR ?= 1
# Rounds of post-route repair, each from the last one's routed database. In
# run R18 one round left -29.4 ps of hold at FF on the extracted wires; a
# second round closed it (+3.4 ps) once the nets at the router's last
# violations were routed again from their guides (flow/incremental_route.tcl).
POST_ROUTE_ROUNDS ?= 2
# Passes of the electrical fix, which takes the pins over the slew or
# capacitance limit from the timer's own list on extracted wires and
# reroutes (flow/electrical_fix.tcl). The first pass reads the last round's
# database and each later one its own extraction: in run R28 one pass left
# six pins over the slew limit on nets that its reroute had moved.
POST_ROUTE_ELECTRICAL ?= 2
# Rounds of the setup touch-up at the end of the route stage
# (flow/setup_touch_up.tcl): each resizes the cells of the worst setup path,
# then of the wakeup-select loop's worst path, on the extracted wires.
SETUP_TOUCH_UP_ROUNDS ?= 24
SETUP_TOUCH_UP_LOOP_ROUNDS ?= 1
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

B := $(BUILD_DIR)
LOGS := $(B)/logs
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_SCRIPTS := flow/platform.tcl
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

export FLOW_DIR := $(CURDIR)/flow
export SCRIPTS_DIR := $(CURDIR)/scripts
export CONSTRAINTS_DIR := $(CURDIR)/constraints
export BUILD_DIR
export NUM_FIFOS
export THREADS
export RTL_FILES
export KLAYOUT
export SCAN_STITCH_TCL
export GPL_TIMING_DRIVEN
export REMOVE_SYNTH_BUFFERS
export DROUTE_END_ITER
export GLOBAL_ROUTE_REPAIR
export DETAIL_PASSES
export POST_ROUTE_REPAIR
export POST_ROUTE_ROUNDS
export POST_ROUTE_ELECTRICAL
export SETUP_TOUCH_UP_ROUNDS
export SETUP_TOUCH_UP_LOOP_ROUNDS

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place cts route finish views ci-flow check-flow check-floorplan vt-share clean FORCE
all: finish

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
place: $(B)/place.odb
cts: $(B)/cts.odb
route: $(B)/route.odb
finish: $(B)/$(DESIGN).gds
views: $(B)/views/$(DESIGN)_ss.lib $(B)/views/$(DESIGN)_tt.lib $(B)/views/$(DESIGN)_ff.lib

# Stage stamps
# A stamp holds the hash of its stage's inputs and settings. It is rewritten
# only when that hash changes, so a stage reruns on a change of content and
# never on a change of date alone.
INPUTS_synth = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(FLOW_SCRIPTS)
SETTINGS_synth = NUM_FIFOS=$(NUM_FIFOS)
SETTINGS_global_place = SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) REMOVE_SYNTH_BUFFERS=$(REMOVE_SYNTH_BUFFERS)
SETTINGS_global_route = GLOBAL_ROUTE_REPAIR=$(GLOBAL_ROUTE_REPAIR)
SETTINGS_detail_route = DROUTE_END_ITER=$(DROUTE_END_ITER)
SETTINGS_route = DROUTE_END_ITER=$(DROUTE_END_ITER) DETAIL_PASSES=$(DETAIL_PASSES) POST_ROUTE_REPAIR=$(POST_ROUTE_REPAIR) POST_ROUTE_ROUNDS=$(POST_ROUTE_ROUNDS) POST_ROUTE_ELECTRICAL=$(POST_ROUTE_ELECTRICAL) SETUP_TOUCH_UP_ROUNDS=$(SETUP_TOUCH_UP_ROUNDS) SETUP_TOUCH_UP_LOOP_ROUNDS=$(SETUP_TOUCH_UP_LOOP_ROUNDS)
INPUTS_floorplan = $(B)/synth.v flow/floorplan.tcl flow/pdn.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
INPUTS_global_place = $(B)/floorplan.odb flow/place.tcl scripts/scan_swap.tcl $(SCAN_STITCH_TCL) $(FLOW_SCRIPTS) $(SDC_FILES)
INPUTS_place = $(B)/global_place.odb flow/place.tcl flow/loop_trees.tcl scripts/layout_image.py $(FLOW_SCRIPTS) $(SDC_FILES)
INPUTS_cts = $(B)/place.odb flow/cts.tcl flow/loop_trees.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
INPUTS_global_route = $(B)/cts.odb flow/route.tcl flow/loop_trees.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
INPUTS_detail_route = $(B)/global_route.odb flow/route.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
INPUTS_route = $(B)/detail_route.odb flow/post_route.tcl flow/loop_trees.tcl flow/electrical_fix.tcl flow/hold_touch_up.tcl flow/setup_touch_up.tcl flow/touch_up.tcl flow/incremental_route.tcl \
  flow/detail_pass.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
INPUTS_finish = $(B)/route.odb flow/finish.tcl scripts/layout_image.py scripts/routing_image.py $(FLOW_SCRIPTS)

$(B)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_$*)'; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$* inputs changed"; fi

$(B)/floorplan.stamp: $(B)/synth.v
$(B)/global_place.stamp: $(B)/floorplan.odb
$(B)/place.stamp: $(B)/global_place.odb
$(B)/cts.stamp: $(B)/place.odb
$(B)/global_route.stamp: $(B)/cts.odb
$(B)/detail_route.stamp: $(B)/global_route.odb
$(B)/route.stamp: $(B)/detail_route.odb
$(B)/finish.stamp: $(B)/route.odb

# Synthesis
$(B)/synth.v: $(B)/synth.stamp
	@mkdir -p $(LOGS)
	$(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl

# Floorplan, pins, macros, taps and power grid
$(B)/floorplan.odb: $(B)/floorplan.stamp
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	$(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

# Scan swap and global placement, then repair and legal placement
$(B)/global_place.odb: $(B)/global_place.stamp
	@mkdir -p $(LOGS)
	PLACE_STEP=global $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/global_place.log

$(B)/place.odb: $(B)/place.stamp
	@mkdir -p $(LOGS)
	PLACE_STEP=detail $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Clock trees and timing repair at both corners
$(B)/cts.odb: $(B)/cts.stamp
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Global routing, antennas and fill, then detailed routing
$(B)/global_route.odb: $(B)/global_route.stamp
	@mkdir -p $(LOGS)
	ROUTE_STEP=global $(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/global_route.log

$(B)/detail_route.odb: $(B)/detail_route.stamp
	@mkdir -p $(LOGS)
	ROUTE_STEP=detail $(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Detailed routing passes in sessions of their own after a stage that left
# nets pending (flow/detail_pass.tcl). Arguments: the run command, the build
# folder, the database name, the routing report, the SPEF, DEF and netlist
# names (or empty), the report that takes the figures, antennas (0 or 1),
# fill (0 or 1).
define detail_passes
for pass in $$(seq 1 $(DETAIL_PASSES)); do \
  [ -e $(2)/reroute_pending.txt ] || break; \
  DETAIL_DB=$(3) DETAIL_DRC=$(4) DETAIL_SPEF=$(5) DETAIL_DEF=$(6) DETAIL_VERILOG=$(7) DETAIL_FIGURES=$(8) \
    DETAIL_ANTENNAS=$(9) DETAIL_FILL=$(10) DETAIL_PASS=$$pass \
    $(1) flow/detail_pass.tcl 2>&1 | tee $(2)/logs/$(3)_pass_$$pass.log; \
done
endef

# Slew, capacitance and hold repair on the extracted wires, rerouted in place,
# then the electrical fix from the timer's own list and a hold touch-up
$(B)/route.odb: $(B)/route.stamp
	@mkdir -p $(LOGS)
	rm -f $(B)/reroute_pending.txt $(B)/reroute_unresolved.txt
	POST_ROUTE_STEP=extract $(OPENROAD_RUN) flow/post_route.tcl 2>&1 | tee $(LOGS)/post_route_extract.log
	for round in $$(seq 1 $(POST_ROUTE_ROUNDS)); do \
	  POST_ROUTE_STEP=repair POST_ROUTE_ROUND=$$round $(OPENROAD_RUN) flow/post_route.tcl 2>&1 | tee $(LOGS)/post_route_$$round.log; \
	  $(call detail_passes,$(OPENROAD_RUN),$(B),route_$${round},post_route_drc_$${round}.rpt,route_$${round}.spef,,route_$${round}.v,post_route.txt,0,1); \
	done
	$(OPENROAD_RUN) flow/electrical_fix.tcl 2>&1 | tee $(LOGS)/post_route_electrical.log
	$(call detail_passes,$(OPENROAD_RUN),$(B),route,electrical_drc.rpt,route.spef,$(DESIGN).def,route.v,post_route.txt,0,1)
	for electrical in $$(seq 2 $(POST_ROUTE_ELECTRICAL)); do \
	  ELECTRICAL_INPUT=route $(OPENROAD_RUN) flow/electrical_fix.tcl 2>&1 | tee $(LOGS)/post_route_electrical_$$electrical.log; \
	  $(call detail_passes,$(OPENROAD_RUN),$(B),route,electrical_drc.rpt,route.spef,$(DESIGN).def,route.v,post_route.txt,0,1); \
	done
	$(OPENROAD_RUN) flow/hold_touch_up.tcl 2>&1 | tee $(LOGS)/hold_touch_up.log
	$(call detail_passes,$(OPENROAD_RUN),$(B),route,hold_drc.rpt,route.spef,$(DESIGN).def,route.v,post_route.txt,0,1)
	$(OPENROAD_RUN) flow/setup_touch_up.tcl 2>&1 | tee $(LOGS)/setup_touch_up.log
	$(call detail_passes,$(OPENROAD_RUN),$(B),route,setup_touch_up_drc.rpt,route.spef,$(DESIGN).def,route.v,post_route.txt,0,1)
	TOUCH_UP_FIGURES=post_route.txt $(OPENROAD_RUN) flow/touch_up.tcl 2>&1 | tee $(LOGS)/touch_up.log
	$(call detail_passes,$(OPENROAD_RUN),$(B),route,touch_up_drc.rpt,route.spef,$(DESIGN).def,route.v,post_route.txt,0,1)

# GDS
$(B)/$(DESIGN).gds: $(B)/finish.stamp
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

# Hand-off views: LEF, Liberty and SPEF by corner, netlist and SDC
INPUTS_views = $(B)/route.odb flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
$(B)/views.stamp: $(B)/route.odb

$(B)/views/$(DESIGN)_%.lib: $(B)/views.stamp
	@mkdir -p $(LOGS) $(@D)
	VIEW_CORNER=$* $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

# Checks of the flow's databases
CHECK_DB ?=
export CHECK_DB

check-flow: $(B)/global_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow.log

check-floorplan: $(if $(CHECK_DB),,$(B)/place.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

vt-share: $(if $(CHECK_DB),,$(B)/place.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/vt_share.tcl 2>&1 | tee $(LOGS)/vt_share.log

# Scan shift simulation of a stitched netlist, with the chain lengths that
# the stitcher reported
SCAN_NETLIST ?= $(B)/place.v
SCAN_CHAINS ?= $(B)/reports/scan_chains.txt
.PHONY: scan-shift

scan-shift:
	@mkdir -p $(LOGS)
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) 2>&1 | tee $(LOGS)/scan_shift.log

# Proof that the shift mode's hold exceptions name only D pins of scan flops
.PHONY: shift-exceptions
shift-exceptions: $(if $(CHECK_DB),,$(B)/place.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/shift_exceptions.tcl 2>&1 | tee $(LOGS)/shift_exceptions.log

# Nets across the issue core region's edges, and a short global route of a
# placement with overflow by band of x
.PHONY: edge-crossings route-trial cut-crossings
cut-crossings: $(if $(CHECK_DB),,$(B)/global_place.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/cut_crossings.tcl 2>&1 | tee $(LOGS)/cut_crossings.log
edge-crossings: $(if $(CHECK_DB),,$(B)/global_place.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/edge_crossings.tcl 2>&1 | tee $(LOGS)/edge_crossings.log

route-trial: $(if $(CHECK_DB),,$(B)/global_place.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/route_trial.tcl 2>&1 | tee $(LOGS)/route_trial.log

# Flow through global placement for CI, with its checks
ci-flow: check-flow

clean:
	rm -rf $(B)

# Clock insertion delay and skew by group of registers
clock-report: $(if $(CHECK_DB),,$(B)/cts.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

# Slack of the wakeup-select loop, and the proof that no exception covers it
loop-report: $(if $(CHECK_DB),,$(B)/cts.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/loop_report.tcl 2>&1 | tee $(LOGS)/loop_report.log

# Shift-mode paths into and out of the scan lockup latches
lockup-report: $(if $(CHECK_DB),,$(B)/cts.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) scripts/lockup_report.tcl 2>&1 | tee $(LOGS)/lockup_report.log

# Full rebuild of both revisions to GDS and the hand-off views, then sign-off
# of both and every check of the project's own. Each check runs even when an
# earlier one fails. Run with -j3 or more, the base revision's sign-off
# starts as soon as its GDS and views are written, while the ECO revision is
# still being routed.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
.PHONY: clock-report loop-report lockup-report signoff signoff-base signoff-eco
signoff-base: finish views
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco: eco eco-views
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff:
	@status=0; \
	$(MAKE) -k signoff-base signoff-eco || status=1; \
	$(MAKE) check-floorplan CHECK_DB=$(B)/route.odb || status=1; \
	$(MAKE) vt-share CHECK_DB=$(B)/route.odb || status=1; \
	$(MAKE) clock-report CHECK_DB=$(B)/route.odb || status=1; \
	$(MAKE) loop-report CHECK_DB=$(B)/route.odb || status=1; \
	$(MAKE) lockup-report CHECK_DB=$(B)/route.odb || status=1; \
	$(MAKE) shift-exceptions CHECK_DB=$(B)/route.odb || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(B)/route.v || status=1; \
	$(MAKE) eco-count || status=1; \
	$(MAKE) check-floorplan CHECK_DB=$(ECO_B)/route.odb || status=1; \
	$(MAKE) loop-report CHECK_DB=$(ECO_B)/route.odb || status=1; \
	$(MAKE) shift-exceptions CHECK_DB=$(ECO_B)/route.odb || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_B)/route.v SCAN_CHAINS=$(ECO_B)/reports/scan_chains.txt || status=1; \
	tests/four_state/run.sh || status=1; \
	tests/run_num_fifos_13.sh || status=1; \
	tests/guard_unit/run.sh || status=1; \
	tests/write_stage/run.sh || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

# ECO revision sources: the frozen RTL and bench, copied and patched with the
# starvation guard. The copy is remade when the patch or a copied file changes.
ECO_B := build/$(DESIGN)_eco
ECO_PATCH := eco/starvation_guard.patch
INPUTS_eco_src = $(ECO_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv))
.PHONY: eco-src

eco-src: $(ECO_B)/src/patched

$(ECO_B)/src.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_src) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco-src inputs changed"; fi

# Fuzz 0, so that a hunk whose context has changed fails instead of landing
# in the wrong place
$(ECO_B)/src/patched: $(ECO_B)/src.stamp
	rm -rf $(ECO_B)/src
	mkdir -p $(ECO_B)/src
	cp -r rtl tb $(ECO_B)/src/
	patch -d $(ECO_B)/src -p1 -F0 --batch --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Starvation guard ECO: the patched RTL through the flow's own synthesis,
# then its difference patched into the routed base, placed with every base
# cell locked, routed incrementally and streamed. ECO_BASE_DIR holds the base
# route.odb and its chain report.
ECO_BASE_DIR ?= $(B)
ECO_CELL_LIMIT ?= 250
ECO_SCRIPTS := flow/eco.tcl flow/loop_trees.tcl flow/electrical_fix.tcl flow/hold_touch_up.tcl flow/touch_up.tcl flow/incremental_route.tcl flow/detail_pass.tcl \
  flow/eco_diff.py flow/eco_netlist.py $(FLOW_SCRIPTS)
INPUTS_eco_patch = $(ECO_B)/synth.v $(ECO_BASE_DIR)/route.odb $(ECO_BASE_DIR)/reports/scan_chains.txt \
  $(ECO_SCRIPTS) $(SDC_FILES)
INPUTS_eco_route = $(ECO_B)/eco_global_route.odb $(ECO_SCRIPTS) $(SDC_FILES)
INPUTS_eco_repair = $(ECO_B)/eco_detail_route.odb $(ECO_SCRIPTS) $(SDC_FILES)
INPUTS_eco_finish = $(ECO_B)/route.odb flow/finish.tcl scripts/layout_image.py scripts/routing_image.py $(FLOW_SCRIPTS)
SETTINGS_eco_patch = ECO_BASE_DIR=$(ECO_BASE_DIR)
SETTINGS_eco_route = DROUTE_END_ITER=$(DROUTE_END_ITER) DETAIL_PASSES=$(DETAIL_PASSES)
SETTINGS_eco_repair = DROUTE_END_ITER=$(DROUTE_END_ITER) DETAIL_PASSES=$(DETAIL_PASSES)
ECO_RUN = BUILD_DIR=$(ECO_B) ECO_BASE_DIR=$(ECO_BASE_DIR) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD_RUN)
.PHONY: eco eco-synth eco-count

# The synthesis below runs make again with BUILD_DIR set to the ECO folder,
# where these rules would name the same files as the base stages
ifneq ($(B),$(ECO_B))

eco: $(ECO_B)/$(DESIGN).gds

eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=eco/design.json BUILD_DIR=$(ECO_B)

$(ECO_B)/eco_%.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS_eco_$*)'; sha256sum $(INPUTS_eco_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco $* inputs changed"; fi

$(ECO_B)/eco_patch.stamp: eco-synth $(ECO_BASE_DIR)/route.odb
$(ECO_B)/eco_route.stamp: $(ECO_B)/eco_global_route.odb
$(ECO_B)/eco_repair.stamp: $(ECO_B)/eco_detail_route.odb
$(ECO_B)/eco_finish.stamp: $(ECO_B)/route.odb

# Patch, placement and incremental global routing
$(ECO_B)/eco_global_route.odb: $(ECO_B)/eco_patch.stamp
	@mkdir -p $(ECO_B)/logs
	ECO_STEP=patch $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(ECO_B)/logs/eco_patch.log

# Detailed routing
$(ECO_B)/eco_detail_route.odb: $(ECO_B)/eco_route.stamp
	@mkdir -p $(ECO_B)/logs
	rm -f $(ECO_B)/reroute_pending.txt $(ECO_B)/reroute_unresolved.txt
	ECO_STEP=route $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(ECO_B)/logs/eco_route.log
	$(call detail_passes,$(ECO_RUN),$(ECO_B),eco_detail_route,eco_route_drc.rpt,,,,eco_route_passes.txt,1,0)

# Extraction in a session of its own, then repair of the ECO's nets on the
# extracted wires, routed again, the electrical fix on the nets of the ECO's
# cells, a hold touch-up on the endpoints that the reroutes left under 0 ps,
# and a last touch-up with new cells only (hold cells and repeaters) for
# what the steps before it leave
$(ECO_B)/route.odb: $(ECO_B)/eco_repair.stamp
	@mkdir -p $(ECO_B)/logs
	ECO_STEP=extract $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(ECO_B)/logs/eco_extract.log
	rm -f $(ECO_B)/reroute_pending.txt
	ECO_STEP=repair $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(ECO_B)/logs/eco_repair.log
	$(call detail_passes,$(ECO_RUN),$(ECO_B),route,eco_route_drc.rpt,route.spef,$(DESIGN).def,route.v,eco_repair.txt,1,1)
	ELECTRICAL_INPUT=route ELECTRICAL_FIGURES=eco_repair.txt ELECTRICAL_BASE_DB=$(ECO_BASE_DIR)/route.odb \
	  $(ECO_RUN) flow/electrical_fix.tcl 2>&1 | tee $(ECO_B)/logs/eco_electrical.log
	$(call detail_passes,$(ECO_RUN),$(ECO_B),route,electrical_drc.rpt,route.spef,$(DESIGN).def,route.v,eco_repair.txt,1,1)
	HOLD_FIGURES=eco_repair.txt HOLD_ANTENNAS=1 $(ECO_RUN) flow/hold_touch_up.tcl 2>&1 | tee $(ECO_B)/logs/eco_hold.log
	$(call detail_passes,$(ECO_RUN),$(ECO_B),route,hold_drc.rpt,route.spef,$(DESIGN).def,route.v,eco_repair.txt,1,1)
	TOUCH_UP_FIGURES=eco_repair.txt TOUCH_UP_ANTENNAS=1 $(ECO_RUN) flow/touch_up.tcl 2>&1 | tee $(ECO_B)/logs/eco_touch_up.log
	$(call detail_passes,$(ECO_RUN),$(ECO_B),route,touch_up_drc.rpt,route.spef,$(DESIGN).def,route.v,eco_repair.txt,1,1)

# GDS, by the base revision's own script
$(ECO_B)/$(DESIGN).gds: $(ECO_B)/eco_finish.stamp
	@mkdir -p $(ECO_B)/logs
	BUILD_DIR=$(ECO_B) $(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(ECO_B)/logs/finish.log

# Hand-off views of the ECO revision, by the base revision's own script
INPUTS_eco_views = $(ECO_B)/route.odb flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
$(ECO_B)/eco_views.stamp: $(ECO_B)/route.odb
.PHONY: eco-views
eco-views: $(ECO_B)/views/$(DESIGN)_ss.lib $(ECO_B)/views/$(DESIGN)_tt.lib $(ECO_B)/views/$(DESIGN)_ff.lib

$(ECO_B)/views/$(DESIGN)_%.lib: $(ECO_B)/eco_views.stamp
	@mkdir -p $(ECO_B)/logs $(@D)
	BUILD_DIR=$(ECO_B) VIEW_CORNER=$* $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(ECO_B)/logs/views_$*.log

# Cells added, removed, moved and resized against the base, within the limit
ECO_DB ?= $(ECO_B)/route.odb
eco-count: $(ECO_DB)
	@mkdir -p $(ECO_B)/logs
	ECO_BASE_DB=$(ECO_BASE_DIR)/route.odb ECO_DB=$(ECO_DB) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
	  $(OPENROAD_RUN) scripts/eco_count.tcl 2>&1 | tee $(ECO_B)/logs/eco_count.log
endif
