# Meadowfoam-WCG

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

WORK    := build/flow
RESULTS := $(WORK)/results/asap7/wcg/base
STAMPS  := $(WORK)/stamps
PLACED  := $(RESULTS)/3_place.odb

# The platform sets DONT_USE_CELLS itself, so the extra entry must come from the
# command line. Yosys would otherwise map every flop to DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    WORK_HOME=$(ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
ORFS_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/backend.mk \
    WORK_HOME=$(ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
ORFS_ECO_SETUP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/eco_setup.mk \
    WORK_HOME=$(ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/eco.mk \
    WORK_HOME=$(ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
STAGE = STAGE_DIR=$(WORK) STAGE_SETTINGS='$(DONT_USE)' scripts/stage

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan place cts route eco-setup eco-repair eco final final-steps views signoff check check-backend mutant-traces netlist-traces model-test ci clean

all: place

# Synthesis
synth:
	@test -n "$(RTL)" || { echo "design.json lists no RTL"; exit 1; }
	$(STAGE) synth $(RESULTS)/1_synth.odb design.json $(RTL) flow/config.mk flow/synth.mk -- \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E " cells$$|Chip area" $(WORK)/reports/asap7/wcg/base/synth_stat.txt | tail -2

# Floorplan
# The netlist's database is read again with the committed constraints, so a
# constraint change restarts here and not at synthesis.
floorplan: synth
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(STAMPS)/synth constraints/func.sdc \
	    flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
	    flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl -- \
	    $(ORFS) do-1_synth do-floorplan

# Placement
# Timing-driven global placement, scan stitching, buffering, legalization and
# timing repair. Pins are placed in the floorplan, so the stock pin placement
# step is skipped. The repaired database becomes 3_place.odb for the later stages.
place: floorplan
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(STAGE) place $(RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/floorplan flow/place.mk \
	    flow/scan_stitch.tcl flow/detail_place.tcl flow/place_repair.tcl -- \
	    $(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(PLACED)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# Clock tree
# The hooks place the clock gates, take the memories off the tree and hang
# them back on it, then repair hold at the slow and fast corners.
cts: place
	$(STAGE) cts $(RESULTS)/4_cts.odb $(STAMPS)/place flow/backend.mk flow/cts.mk flow/cts.tcl \
	    flow/cts_repair.tcl flow/cts_balance.tcl flow/timing_summary.tcl constraints/func.sdc -- \
	    $(ORFS_BACKEND) do-4_1_cts do-4_cts

# Routing and filler
route: cts
	$(STAGE) route $(RESULTS)/5_route.odb $(STAMPS)/cts flow/route.mk flow/global_route_layers.tcl flow/port_buffers.tcl \
	    flow/global_route_report.tcl flow/detail_route_report.tcl flow/fill_report.tcl -- \
	    $(ORFS_BACKEND) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database
# Clock padding, design and setup repair with the routed layout's extracted
# parasitics (flow/eco_setup.tcl), hold repair (flow/eco_repair.tcl), then
# the changed nets are routed again (flow/eco.tcl).
eco-setup: route
	$(STAGE) eco-setup $(RESULTS)/5_4_eco_setup.odb $(STAMPS)/route flow/eco_setup.mk \
	    flow/eco_setup.tcl flow/cts_balance.tcl flow/timing_summary.tcl constraints/func.sdc -- \
	    $(ORFS_ECO_SETUP) run RUN_SCRIPT=$(ROOT)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_eco_setup

eco-repair: eco-setup
	$(STAGE) eco-repair $(RESULTS)/5_4_eco_repaired.odb $(STAMPS)/eco-setup flow/eco.mk \
	    flow/eco_repair.tcl flow/eco_nets.tcl flow/spef_drop_nets.py flow/timing_summary.tcl -- \
	    $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair

eco: eco-repair
	$(STAGE) eco $(RESULTS)/5_4_eco.odb $(STAMPS)/eco-repair flow/eco.tcl flow/eco_nets.tcl flow/timing_summary.tcl -- \
	    $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Final database, extracted timing and GDS
# The ECO's database stands in for the flow's fill step; the platform has no
# metal fill rules.
final: eco
	$(STAGE) final $(RESULTS)/6_final.gds $(STAMPS)/eco flow/final.mk flow/final.tcl \
	    flow/final_report.tcl -- \
	    $(MAKE) --no-print-directory final-steps

final-steps:
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS_BACKEND) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views, one corner a session
views: final
	for corner in SS TT FF; do \
	    $(ORFS_BACKEND) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        WCG_VIEW_CORNER=$$corner || exit 1; \
	done

# Clock and layout checks on the final database
# Skew at every corner and mode from the extracted SPEF, clock pin slew at TT,
# utilization over the L and the SLVT share.
check-backend:
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	    CHECK_DB=$(RESULTS)/6_final.odb CHECK_PARASITICS=$(RESULTS)/6_final.spef \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -exit -threads 1 scripts/check_clock.tcl || status=1; \
	done; done; \
	CHECK_DB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/check_layout.tcl || status=1; \
	exit $$status

# Full sign-off from a clean checkout
# The command's own run, then the project's checks that it does not make.
# Every step runs, and the target fails if any of them did.
signoff: views
	@status=0; \
	signoff run signoff/wcg.toml -D work=$(WORK) || status=1; \
	$(MAKE) --no-print-directory check check-backend || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	$(MAKE) --no-print-directory mutant-traces || status=1; \
	$(MAKE) --no-print-directory netlist-traces || status=1; \
	bash tests/scan/run.sh $(RESULTS)/6_final.odb build/scan/final || status=1; \
	GATED_DB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/gated_flops.tcl || status=1; \
	python3 scripts/power.py --db $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --clock-tree --build build/power/final || status=1; \
	exit $$status

# Floorplan and scan targets on the placed database
# The check must also fail on a copy with pmem1 turned the wrong way.
check:
	CHECK_DB=$(PLACED) openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl
	FLIP_DB=$(PLACED) FLIP_OUT=$(WORK)/flipped.odb FLIP_PATTERN='*u_pmem1*' \
	    openroad -no_splash -exit -threads 1 scripts/flip_macro.tcl
	CHECK_DB=$(WORK)/flipped.odb openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl \
	    > $(WORK)/flipped.log 2>&1; test $$? -ne 0 && grep "u_pmem1.* is MY, not R0" $(WORK)/flipped.log

# Surviving mutants against the unmutated design, port by port in every cycle
# of the bench's runs. The check must also fail on a mutant that the bench
# catches.
mutant-traces:
	bash tests/mutants/run.sh tests/mutants/survivors.txt
	bash tests/mutants/run.sh tests/mutants/caught.txt > build/mutrace/caught.out 2>&1; \
	    test $$? -ne 0 && grep -q "MUTANT TRACES FAIL" build/mutrace/caught.out

# The final netlist against the RTL, port by port in every cycle of the
# bench's runs. The check must also fail on a copy of the synthesized netlist
# with one gate of a lane multiplier turned from AND into OR.
netlist-traces:
	bash tests/netlist/run.sh $(RESULTS)/6_final.odb build/netrace/final
	mkdir -p build/netrace
	python3 tests/netlist/break_netlist.py $(RESULTS)/1_2_yosys.v build/netrace/broken.v _118326_
	bash tests/netlist/run.sh build/netrace/broken.v build/netrace/broken > build/netrace/broken.out 2>&1; \
	    test $$? -ne 0 && grep -q "NETLIST TRACES FAIL" build/netrace/broken.out

# Reference model
model-test:
	python3 model/test_model.py

# Continuous integration
# Every step runs, and the target fails if any of them did.
ci:
	@status=0; \
	python3 model/test_model.py || status=1; \
	signoff run signoff/wcg.toml --only lock,design,bench,mutants --out build/signoff-ci || status=1; \
	$(MAKE) --no-print-directory place || status=1; \
	signoff run signoff/wcg.toml --early $(PLACED) || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	exit $$status

clean:
	rm -rf $(WORK) build/signoff-ci
