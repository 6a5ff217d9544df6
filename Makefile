# Meadowfoam-WCG

SHELL     := /bin/bash
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
# Threads of each flow step, pinned so that a run repeats exactly. A full
# sign-off run takes 10 of the 15 cores through the flow; CI takes 8 (below).
# The route stage runs alone, so it takes 14.
NUM_CORES ?= 10
ROUTE_CORES ?= 14

WORK    := build/flow
RESULTS := $(WORK)/results/asap7/wcg/base
STAMPS  := $(WORK)/stamps
PLACED  := $(RESULTS)/3_place.odb
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS itself, so the extra entry must come from the
# command line. Yosys would otherwise map every flop to DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    WORK_HOME=$(ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
ORFS_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/backend.mk \
    WORK_HOME=$(ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/eco.mk \
    WORK_HOME=$(ROOT)/$(WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
STAGE = STAGE_DIR=$(WORK) STAGE_SETTINGS='$(DONT_USE)' scripts/stage

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan ci-place place cts route eco eco-steps final final-steps views check-models signoff check check-backend mutant-traces netlist-traces model-test ci clean

all: place

# Synthesis
synth:
	@test -n "$(RTL)" || { echo "design.json lists no RTL"; exit 1; }
	$(STAGE) synth $(RESULTS)/1_synth.odb design.json $(RTL) flow/config.mk flow/synth.mk flow/synth_names.tcl -- \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E " cells$$|Chip area" $(WORK)/reports/asap7/wcg/base/synth_stat.txt | tail -2

# Floorplan
# The netlist's database is read again with the committed constraints, so a
# constraint change restarts here and not at synthesis.
floorplan: synth
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb $(STAMPS)/synth constraints/func.sdc \
	    flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
	    flow/lane_regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl -- \
	    $(ORFS) do-1_synth do-floorplan

# Global placement
# Timing-driven global placement with each lane fenced in its region, then
# scan stitching.
# Pins are placed in the floorplan, so the stock pin placement step is skipped.
# CI stops here, since the early sign-off run and the floorplan check need no
# legal placement.
ci-place: floorplan
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(STAGE) global-place $(GLOBAL_PLACED) $(STAMPS)/floorplan flow/place.mk \
	    flow/scan_stitch.tcl -- \
	    $(ORFS) do-3_3_place_gp

# Placement
# Buffering, legalization and timing repair. The repaired database becomes 3_place.odb for the later stages.
place: ci-place
	$(STAGE) place $(RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/global-place flow/place.mk \
	    flow/lane_regions.tcl flow/detail_place.tcl flow/place_repair.tcl -- \
	    $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cmp -s $(RESULTS)/3_6_place_repair_timing.odb $(PLACED) || cp $(RESULTS)/3_6_place_repair_timing.odb $(PLACED)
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
	    flow/global_route_repair.tcl flow/cts_balance.tcl flow/detail_route_report.tcl flow/fill_report.tcl -- \
	    $(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database
# Small repairs on the extracted layout, and only the nets that they change
# are routed again (flow/eco.tcl).
eco: route
	$(STAGE) eco $(RESULTS)/5_4_eco.odb $(STAMPS)/route flow/eco.mk flow/eco.tcl flow/eco_apply.tcl \
	    flow/timing_summary.tcl constraints/func.sdc -- \
	    $(MAKE) --no-print-directory eco-steps

# The swaps are chosen on the extracted layout, and made on the routed
# database in a session of its own, since extraction drops the wires'
# patches (flow/eco_apply.tcl).
eco-steps:
	rm -f $(RESULTS)/5_4_eco_changes.txt $(RESULTS)/5_4_eco.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply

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
# The three corner sessions and the two that write each mode's constraints
# run side by side, each on one thread. The written constraints must read no
# other file, and the same test must fail on the committed func.sdc, which
# sources the sign-off command's helpers.
views: final
	@mkdir -p build/logs; status=0; \
	for corner in SS TT FF; do \
	    $(ORFS_BACKEND) NUM_CORES=1 run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        WCG_VIEW_CORNER=$$corner > build/logs/views_$$corner.log 2>&1 & \
	done; \
	for mode in func shift; do \
	    $(ORFS_BACKEND) NUM_CORES=1 run RUN_SCRIPT=$(ROOT)/flow/mode_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
	        WCG_VIEW_MODE=$$mode > build/logs/views_$$mode.log 2>&1 & \
	done; \
	for session in SS TT FF func shift; do wait -n || status=1; done; \
	tail -n 3 build/logs/views_*.log; \
	for sdc in build/views/wcg_func.sdc build/views/wcg_shift.sdc constraints/func.sdc; do \
	    if grep -Eq '^[[:space:]]*source[[:space:]]' $$sdc || ! grep -q create_clock $$sdc; then \
	        echo "$$sdc is not a plain constraint file"; \
	    else \
	        echo "$$sdc is plain"; \
	    fi; \
	done | tee build/logs/views_plain.log; \
	grep -q "^constraints/func.sdc is not a plain" build/logs/views_plain.log || status=1; \
	if grep -q "^build/views/.* is not a plain" build/logs/views_plain.log; then status=1; fi; \
	exit $$status

# Liberty models against the final layout, one corner a session
# A few clock-to-output and setup arcs of each model are held to the block's
# own timing at the same corner. The check must also fail on the FF model
# timed at SS.
check-models:
	@mkdir -p build/logs; status=0; \
	for corner in SS TT FF; do \
	    $(ORFS_BACKEND) NUM_CORES=1 run RUN_SCRIPT=$(ROOT)/scripts/check_models.tcl RUN_LOG_NAME_STEM=check_models_$$corner \
	        CHECK_CORNER=$$corner > build/logs/check_models_$$corner.log 2>&1 & \
	done; \
	for corner in SS TT FF; do wait -n || status=1; done; \
	grep -h -E "^(FAIL )?(SS|TT|FF)[ :]" build/logs/check_models_{SS,TT,FF}.log; \
	$(ORFS_BACKEND) NUM_CORES=1 run RUN_SCRIPT=$(ROOT)/scripts/check_models.tcl RUN_LOG_NAME_STEM=check_models_wrong \
	    CHECK_CORNER=SS CHECK_MODEL=$(ROOT)/build/views/wcg_FF.lib > build/logs/check_models_wrong.log 2>&1; \
	test $$? -ne 0 && grep "FAIL SS clk to tap_data\[0\] rise: model" build/logs/check_models_wrong.log || status=1; \
	exit $$status

# Clock and layout checks on the final database
# Skew at every corner and mode from the extracted SPEF, clock pin slew at TT,
# utilization over the L and the SLVT share, and every signal net routed
# with its patches. The routing check must also fail on a copy with the
# wire of one net taken off.
check-backend:
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	    CHECK_DB=$(RESULTS)/6_final.odb CHECK_PARASITICS=$(RESULTS)/6_final.spef \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -exit -threads 1 scripts/check_clock.tcl || status=1; \
	done; done; \
	CHECK_DB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/check_layout.tcl || status=1; \
	CHECK_DB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/check_routed.tcl || status=1; \
	printf '%s\n' 'read_db $(RESULTS)/6_final.odb' 'set net [[ord::get_db_block] findNet _000000_]' \
	    'odb::dbWire_destroy [$$net getWire]' 'write_db $(WORK)/unrouted.odb' | openroad -no_splash -exit -threads 1; \
	CHECK_DB=$(WORK)/unrouted.odb openroad -no_splash -exit -threads 1 scripts/check_routed.tcl \
	    > $(WORK)/unrouted.log 2>&1; \
	test $$? -ne 0 && grep "FAIL: 1 signal nets without a wire, first _000000_" $(WORK)/unrouted.log || status=1; \
	rm -f $(WORK)/unrouted.odb; \
	exit $$status

# Full sign-off from a clean checkout
# The checks that read only the RTL start with the flow. Once the final
# layout is written, the views, the command's own run and the project's
# layout checks run side by side. Every step runs, and the target fails if
# any of them did.
RTL_CHECKS = bash tests/xcheck/run.sh; s1=$$?; $(MAKE) --no-print-directory mutant-traces; s2=$$?; \
    exit $$((s1 | s2))
LAYOUT_CHECKS = $(MAKE) --no-print-directory check check-backend; s1=$$?; \
    $(MAKE) --no-print-directory netlist-traces; s2=$$?; \
    bash tests/scan/run.sh $(RESULTS)/6_final.odb build/scan/final; s3=$$?; \
    GATED_DB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/gated_flops.tcl; s4=$$?; \
    python3 scripts/power.py --db $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --clock-tree --build build/power/final; s5=$$?; \
    exit $$((s1 | s2 | s3 | s4 | s5))

# The command takes 11 cores, the three view sessions and the own checks
# one each.
SIGNOFF_JOBS ?= 11

signoff:
	@mkdir -p build/logs; status=0; \
	( $(RTL_CHECKS) ) > build/logs/rtl_checks.log 2>&1 & rtl_checks=$$!; \
	$(MAKE) --no-print-directory final || status=1; \
	if [ $$status -eq 0 ]; then \
	    ( $(MAKE) --no-print-directory views && $(MAKE) --no-print-directory check-models ) > build/logs/views.log 2>&1 & views=$$!; \
	    ( $(LAYOUT_CHECKS) ) > build/logs/layout_checks.log 2>&1 & layout_checks=$$!; \
	    signoff run signoff/wcg.toml -D work=$(WORK) -j $(SIGNOFF_JOBS) --record || status=1; \
	    wait $$views || { echo "views or the model check failed, see build/logs/views.log"; status=1; }; \
	    wait $$layout_checks || { echo "layout checks failed, see build/logs/layout_checks.log"; status=1; }; \
	    cat build/logs/layout_checks.log; \
	fi; \
	wait $$rtl_checks || { echo "RTL checks failed, see build/logs/rtl_checks.log"; status=1; }; \
	cat build/logs/rtl_checks.log; \
	exit $$status

# Floorplan and scan targets on the placed database
# CI gives the globally placed one (CHECKED=$(GLOBAL_PLACED)). The check must
# also fail on a copy with pmem1 turned the wrong way, and on a copy with a
# cell of lane 0 moved to the core's southeast corner.
CHECKED ?= $(PLACED)

check:
	CHECK_DB=$(CHECKED) openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl
	FLIP_DB=$(CHECKED) FLIP_OUT=$(WORK)/flipped.odb FLIP_PATTERN='*u_pmem1*' \
	    openroad -no_splash -exit -threads 1 scripts/flip_macro.tcl
	CHECK_DB=$(WORK)/flipped.odb openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl \
	    > $(WORK)/flipped.log 2>&1; test $$? -ne 0 && grep "u_pmem1.* is MY, not R0" $(WORK)/flipped.log
	printf '%s\n' 'read_db $(CHECKED)' 'set block [ord::get_db_block]' \
	    'foreach inst [$$block getInsts] { if {[regexp {^u_solver\.g_lane\\?\[0\\?\]\.} [$$inst getName]]} { set cell $$inst; break } }' \
	    '$$cell setLocation [expr {[[$$block getCoreArea] xMax] - 2160}] [[$$block getCoreArea] yMin]' \
	    'write_db $(WORK)/lane_moved.odb' | openroad -no_splash -exit -threads 1
	CHECK_DB=$(WORK)/lane_moved.odb openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl \
	    > $(WORK)/lane_moved.log 2>&1; test $$? -ne 0 && grep "lane 0 cell .* is outside its region" $(WORK)/lane_moved.log

# Surviving mutants against the unmutated design, port by port in every cycle
# of the bench's runs. The check must also fail on a mutant that the bench
# catches.
mutant-traces:
	bash tests/mutants/run.sh tests/mutants/survivors.txt
	bash tests/mutants/run.sh tests/mutants/caught.txt > build/mutrace/caught.out 2>&1; \
	    test $$? -ne 0 && grep -q "MUTANT TRACES FAIL" build/mutrace/caught.out

# The final netlist against the RTL, port by port in every cycle of the
# bench's runs. The check must also fail on a copy of the synthesized netlist
# with one gate of a lane multiplier turned from AND into OR. The gate is the
# first AND2 found going back from lane 0's k1_low product register, since
# generated gate names change with every synthesis.
netlist-traces:
	bash tests/netlist/run.sh $(RESULTS)/6_final.odb build/netrace/final
	mkdir -p build/netrace
	python3 tests/netlist/break_netlist.py $(RESULTS)/1_2_yosys.v build/netrace/broken.v \
	    'u_solver.g_lane[0].u_lane.u_cmac.k1_low*'
	bash tests/netlist/run.sh build/netrace/broken.v build/netrace/broken > build/netrace/broken.out 2>&1; \
	    test $$? -ne 0 && grep -q "NETLIST TRACES FAIL" build/netrace/broken.out

# Reference model
model-test:
	python3 model/test_model.py

# APB unit bench, three seeds
apb-test:
	sh tb/unit/apb_run.sh build/apb 1 2 3

# Continuous integration
# The model's tests and the APB unit bench run first.
# The flow stops after global placement. The sign-off groups run beside it,
# since they read no layout, and the early sign-off run beside the floorplan
# check. The groups take about 3 cores and at most 7 and the flow about 2, so
# NUM_CORES=8 does not oversubscribe a 15-core machine. Every step runs, the
# logs of the background runs are printed at the end, and the target fails if
# any step did.
CI_OUT ?= build/signoff-ci

ci:
	@status=0; \
	mkdir -p $(dir $(CI_OUT)); \
	signoff run signoff/wcg.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT) \
	    > $(CI_OUT).log 2>&1 & groups=$$!; \
	python3 model/test_model.py || status=1; \
	$(MAKE) --no-print-directory apb-test || status=1; \
	$(MAKE) --no-print-directory ci-place NUM_CORES=8 || status=1; \
	signoff run signoff/wcg.toml --early $(GLOBAL_PLACED) --out $(CI_OUT)-early \
	    > $(CI_OUT)-early.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory check CHECKED=$(GLOBAL_PLACED) || status=1; \
	wait $$early || status=1; \
	cat $(CI_OUT)-early.log; \
	wait $$groups || status=1; \
	cat $(CI_OUT).log; \
	exit $$status

clean:
	rm -rf $(WORK) build/signoff-ci
