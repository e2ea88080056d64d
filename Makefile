# =====================================================================
# Makefile
# Build, implementation and sign-off of Gavia-CCM
# =====================================================================

NUM_CORES ?= 8
BUILD     ?= build/gavia_ccm
FLOW_HOME ?= /opt/orfs/flow

WORK    := $(abspath $(BUILD))/orfs
RESULTS := $(WORK)/results/asap7/gavia_ccm/base
RTL     := $(wildcard rtl/*.sv)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's make runs serially (-j1), whatever -j this make has: its
# stage goals (do-floorplan and the rest) name their steps together on one
# command line, and each step assumes that the one before it ended. For the
# same reason each goal here has a call of its own.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK) \
         GAVIA_ROOT=$(CURDIR) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(DONT_USE)"

SDC        := constraints/flow.sdc constraints/func.sdc
FLOW_SETUP := flow/config.mk flow/outline.mk

.PHONY: all synth floorplan place cts route gds signoff early

.PHONY: lanes latency
.PHONY: test function ci ci-flow checks floorplan-check fanout-check slvt-check clean
.PHONY: signoff-run routed-checks insertion-delay scan-flush stage-spread reset-xcheck hold-buffers rtl-cosim \
        hold-power hold-drift spare-map spare-map-placed release

all: gds

# Hand-off views (LEF, Liberty at three corners, SPEF, netlist, SDC, GDS,
# insertion delay)
include flow/views.mk

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/placed.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
gds:       $(BUILD)/final.gds

$(BUILD)/synth.v: $(RTL) $(SDC) flow/synth.mk flow/synth_canonicalize.tcl flow/clock_gate_map.v
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_2_yosys.v $@
	cp $(WORK)/reports/asap7/gavia_ccm/base/synth_stat.txt $(BUILD)/synth_stat.txt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(FLOW_SETUP) flow/pins.tcl flow/floorplan.tcl \
                        flow/scan_replace.tcl flow/macro_place.tcl flow/pdn.tcl
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD)/placed.odb: $(BUILD)/floorplan.odb flow/scan_stitch.tcl flow/scan_chains.tcl flow/spares.tcl \
                      flow/place_checks.tcl
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

$(BUILD)/cts.odb: $(BUILD)/placed.odb flow/pre_cts.tcl flow/post_cts.tcl flow/clock_prep.tcl \
                  flow/scan_chains.tcl
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

$(BUILD)/route.odb: $(BUILD)/cts.odb
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $@

$(BUILD)/routed.gds: $(BUILD)/route.odb flow/layer_rc.tcl
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/routed.odb
	cp $(RESULTS)/6_final.gds $@

# ECO on the routed block, from its own extraction: slew and capacitance
# repair where any net is over its limit, then threshold swaps. Its hold
# step (ECO_HOLD=1) is off: hold is repaired before detailed routing, after
# the tree and again after global route, each endpoint class with the
# margin that its measured drift from the global route's estimate to
# sign-off needs (constraints/flow.sdc), and sign-off meets it without the
# step. A repair routes again only the nets whose pins changed, but the
# detailed router sweeps the whole block like a full route (run R21: 22
# minutes and 33 GB for 5 buffers), so it runs only when needed. On run R16
# that route stopped with DRT-1231; flow/eco_route.tcl now takes the wire
# off such a pin's net and routes again (see there).
ECO_HOLD ?= 0
ECO_RESULTS := $(WORK)/results/asap7/gavia_ccm/eco

$(BUILD)/final.gds: $(BUILD)/routed.gds flow/eco.tcl flow/eco_route.tcl
	mkdir -p $(ECO_RESULTS) $(WORK)/logs/asap7/gavia_ccm/eco $(WORK)/reports/asap7/gavia_ccm/eco
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_0_routed.spef
	ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_extract
	test -s $(ECO_RESULTS)/6_0_routed.spef
	ECO_HOLD=$(ECO_HOLD) ECO_STEP=swap $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

$(BUILD)/final.odb: $(BUILD)/final.gds

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

checks: floorplan-check fanout-check slvt-check

floorplan-check: $(BUILD)/placed.odb
	scripts/floorplan_check $<

fanout-check: $(BUILD)/placed.odb
	scripts/fanout_check $<

slvt-check: $(BUILD)/placed.odb
	scripts/slvt_check $<

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

early: $(BUILD)/placed.odb
	signoff run signoff/gavia_ccm.toml --early $<

# Run with make -k, so that every check reports. The sign-off records
# this base's figures in runs/signoff.csv (SIGNOFF_ARGS= compares them with
# the recorded ones instead), and the release verdict compares with them.
signoff: signoff-run checks routed-checks views hold-power hold-drift

SIGNOFF_ARGS ?= --record

signoff-run: $(BUILD)/final.gds
	signoff run signoff/gavia_ccm.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

release: signoff-run
	signoff run signoff/gavia_ccm.toml -j $(NUM_CORES) --release --out build/signoff/release/gavia_ccm

routed-checks: insertion-delay scan-flush stage-spread hold-buffers rtl-cosim reset-xcheck latency \
               spare-map

insertion-delay: $(BUILD)/final.odb
	scripts/insertion_delay --out $(BUILD)/insertion_delay $<

scan-flush: $(BUILD)/final.odb
	scripts/scan_flush $<

stage-spread: $(BUILD)/final.odb
	scripts/stage_spread --spef $(ECO_RESULTS)/6_final.spef $<

# Hold buffers of the final database by path class and by the stage that
# added them (tree, routing, ECO)
hold-buffers: $(BUILD)/final.odb
	scripts/hold_buffers --tree $(BUILD)/cts.odb --routed $(BUILD)/routed.odb \
	  --out $(BUILD)/hold_buffers $(BUILD)/final.odb

# The hold buffers' share of power at the workload, from sign-off's
# per-instance table
hold-power: signoff-run
	scripts/hold_power build/signoff/gavia_ccm

# Drift of hold slack at FF by endpoint class, from the tree and global
# route estimates to sign-off's extraction (the margins of flow.sdc)
hold-drift: signoff-run
	scripts/hold_drift --threads 2 --out $(BUILD)/hold_drift $(BUILD)/cts.odb \
	  $(RESULTS)/5_1_grt.odb $(BUILD)/final.odb build/signoff/gavia_ccm/parasitics/FF.spef

reset-xcheck:
	scripts/reset_xcheck

# Spare clusters against the plan: count, content, ties and reach
SPARE_CLUSTERS = 80

spare-map: $(BUILD)/final.odb
	scripts/spare_map --clusters $(SPARE_CLUSTERS) --units u_normalizer,u_record,u_regs $<

spare-map-placed: $(BUILD)/placed.odb
	scripts/spare_map --clusters $(SPARE_CLUSTERS) $<

# The RTL and the final netlist side by side on random traffic
rtl-cosim: $(BUILD)/final.odb
	WORK=$(abspath $(BUILD))/rtl_cosim scripts/rtl_cosim $<

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------

# CI runs make -k -j3 test. The function sign-off, the reset check and the
# lanes regression need only the sources and run beside synthesis and
# placement (the lanes regression in the first slot that frees, so that
# synthesis starts at once); the goals on the placed database then run
# side by side. The lanes regression is the only test at 1 and 3 warp
# lanes. At 3 a lane steps by 3, 2 or 5 pixels within a row, and a fault
# in the 2-pixel step passes every other goal
# (tests/cases/lanes_regression).
CI_GOALS   = function reset-xcheck ci-flow lanes early floorplan-check spare-map-placed
CI_PLACED  = early floorplan-check spare-map-placed
CI_RUNS    = $(addprefix ci-goal-,$(CI_GOALS))
CI_RECORDS ?= build/ci

# The function sign-off shares the machine with the placer, so it takes
# four cores rather than NUM_CORES
FUNCTION_CORES ?= 4

.PHONY: ci-goals $(CI_RUNS)

# Bench, mutants and the lock need only the sources
function:
	signoff run signoff/gavia_ccm.toml --only lock,design,bench,coverage,mutants \
	  -j $(FUNCTION_CORES) --out build/signoff/function

ci-flow: $(BUILD)/placed.odb

# Each goal runs in a make of its own and leaves its exit status and
# seconds in $(CI_RECORDS)/GOAL; a goal without a record did not run. The
# goals on the placed database take it as ci-flow left it (-o), so a
# stale time stamp can never start the flow three times over.
$(CI_RUNS): ci-goal-%:
	@mkdir -p $(CI_RECORDS)
	@rm -f $(CI_RECORDS)/$*
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(if $(filter $*,$(CI_PLACED)),-o $(BUILD)/placed.odb) $*; \
	status=$$?; \
	echo "$$status $$(($$(date +%s) - start))" > $(CI_RECORDS)/$*; \
	exit $$status

$(addprefix ci-goal-,$(CI_PLACED)): ci-goal-ci-flow

ci: $(CI_RUNS)

ci-goals:
	@echo $(CI_GOALS)

test: ci

# Bench runs at 1 and 3 warp lanes (a CI goal)
lanes:
	scripts/lanes_regression

# Project regression outside CI
latency:
	scripts/warp_latency

clean:
	rm -rf $(BUILD)
