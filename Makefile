# Elvan-D2D build
SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES := 7
export NUM_CORES

PROJECT_ROOT := $(CURDIR)
WORK_HOME := $(CURDIR)/build/flow
STAMPS := $(WORK_HOME)/stamps
RESULTS := $(WORK_HOME)/results/asap7/elvan_d2d/base
LOGS := $(WORK_HOME)/logs/asap7/elvan_d2d/base
REPORTS := $(WORK_HOME)/reports/asap7/elvan_d2d/base

# RTL sources, in files.f order when it exists
RTL_FILES := $(if $(wildcard rtl/files.f),$(addprefix $(CURDIR)/,$(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f)),$(sort $(wildcard $(CURDIR)/rtl/*.sv)))

# Cells the platform allows, less DFFHQx4, which has no scan twin
BASE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT only and leaves SLVT to timing repair, to keep its share down
SYNTH_DONT_USE := $(BASE_DONT_USE) *_ASAP7_75t_SL

OUTLINE_MK := $(WORK_HOME)/outline.mk
-include $(OUTLINE_MK)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
	RTL_FILES="$(RTL_FILES)" PYTHON_EXE=$(PYTHON_EXE) TMPDIR=/tmp

ORFS_PLACE = $(ORFS) DONT_USE_CELLS="$(BASE_DONT_USE)" DIE_AREA="$(DIE_AREA)" CORE_AREA="$(CORE_AREA)"

# Run a stage only when the content of its inputs changed
define stage
	@new=$$( (cat $(2); echo '$(3)') | sha256sum | cut -d' ' -f1); \
	old=$$(cat $(STAMPS)/$(1) 2>/dev/null || true); \
	if [ "$$new" = "$$old" ]; then echo "$(1): inputs unchanged, kept"; \
	else echo "$(1): running"; rm -f $(STAMPS)/$(1); \
	$(4) && mkdir -p $(STAMPS) && echo $$new > $(STAMPS)/$(1); fi
endef

SDC_INPUTS := constraints/flow.sdc constraints/func.sdc constraints/crossings.sdc
SYNTH_INPUTS := $(RTL_FILES) flow/synth_registers.tcl
SYNTH_SETTINGS := $(shell grep -E '^export +(DESIGN|PLATFORM|VERILOG|SYNTH|ABC|ADDER|ASAP7_USE_VT|CORNER |ADDITIONAL_L)' flow/config.mk)
FLOORPLAN_INPUTS := $(STAMPS)/synth $(RESULTS)/1_2_yosys.v $(OUTLINE_MK) flow/config.mk flow/floorplan.tcl \
	flow/macros.tcl flow/pdn.tcl flow/rules.tcl flow/pins.tcl flow/outline.tcl
PLACE_INPUTS := $(STAMPS)/floorplan flow/config.mk flow/rules.tcl flow/before_global_place.tcl flow/fence.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
	flow/place_report.tcl flow/after_global_place.tcl flow/before_detail_place.tcl flow/inflate_registers.tcl

.PHONY: all synth outline floorplan global-place place ci-place ci-checks check-floorplan check-floorplan-bad-case \
	place-report picture cts global-route route eco eco-vt final model bench bench-depths bench-depths-bad-case \
	bench-depths-edge-bad-case bench-drop-at-wait-limit-bad-case bench-read-successor-bad-case bench-majority-bad-case \
	clean-flow floorplan-run

all: place

synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL found under rtl/"; exit 1; }
	$(call stage,yosys,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(SYNTH_SETTINGS),$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
		$(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys)
	$(call stage,synth,$(STAMPS)/yosys $(RESULTS)/1_2_yosys.v $(SDC_INPUTS),,\
		cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) DONT_USE_CELLS="$(BASE_DONT_USE)" do-1_synth)

# Outline from the synthesized area, scan flops counted
outline: synth
	$(call stage,outline,$(STAMPS)/synth $(RESULTS)/1_2_yosys.v flow/outline.tcl flow/config.mk,,\
		$(ORFS) DONT_USE_CELLS="$(BASE_DONT_USE)" OUTLINE_MK=$(OUTLINE_MK) \
		run RUN_SCRIPT=$(PROJECT_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline)

floorplan: outline
	@$(MAKE) --no-print-directory floorplan-run

floorplan-run:
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BASE_DONT_USE) $(DIE_AREA) $(CORE_AREA),$(ORFS_PLACE) do-floorplan)

global-place: floorplan
	$(call stage,global-place,$(PLACE_INPUTS),$(BASE_DONT_USE),\
		$(ORFS_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call stage,place,$(STAMPS)/global-place $(PLACE_INPUTS),$(BASE_DONT_USE),\
		$(ORFS_PLACE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
		$(MAKE) --no-print-directory place-report picture)

# Timing, head loop, NAK path, utilization and a trial global route of the placed design
place-report:
	$(ORFS_PLACE) REPORT_ODB=3_place.odb REPORT_CONGESTION=1 run RUN_SCRIPT=$(PROJECT_ROOT)/flow/place_report.tcl \
		RUN_LOG_NAME_STEM=3_6_place_report

# Synthesis through detailed placement. The constraint, macro and supply checks read the global placement,
# before repair adds buffers whose supply pins wait for the clock tree step's global_connect; the floorplan
# check and the early sign-off run read the legal placement.
ci-place: place
	@$(MAKE) --no-print-directory ci-checks CI_ODB=3_3_place_gp.odb
	cp $(RESULTS)/3_place.odb $(WORK_HOME)/results/3_place.odb

CI_ODB ?= 3_place.odb
ci-checks:
	@test -f $(LOGS)/1_synth.log || { echo "ci: FAIL no log of the constraints read at synthesis"; exit 1; }
	@if grep -E "\[WARNING STA-[0-9]+\].*(not found|no valid objects)" $(LOGS)/1_synth.log; then \
		echo "ci: FAIL an SDC name matches nothing"; exit 1; else echo "ci: PASS every SDC name matches"; fi
	$(ORFS_PLACE) CI_ODB=$(CI_ODB) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# On the placed database, or after global placement where CI stops
CHECK_ODB = $(if $(wildcard $(RESULTS)/3_place.odb),$(RESULTS)/3_place.odb,$(RESULTS)/3_3_place_gp.odb)
check-floorplan:
	$(ORFS_PLACE) CHECK_ODB=$(CHECK_ODB) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.py \
		RUN_LOG_NAME_STEM=check_floorplan

# A pin on the wrong side must make the check fail
check-floorplan-bad-case:
	@if $(PYTHON_EXE) scripts/check_floorplan.py --case tests/cases/pin_wrong_side.json; then \
		echo "check_floorplan passed a bad input"; exit 1; else echo "check_floorplan failed the bad input, as it must"; fi

picture:
	$(ORFS_PLACE) BOXES_OUT=$(WORK_HOME)/3_place_boxes.txt run RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_boxes.tcl \
		RUN_LOG_NAME_STEM=3_7_boxes
	$(PYTHON_EXE) flow/picture.py $(WORK_HOME)/3_place_boxes.txt runs/placement.png

CTS_INPUTS := $(STAMPS)/place flow/cts.tcl flow/clone_gates.tcl flow/balance_clocks.tcl flow/port_registers.tcl flow/scan_reorder.tcl flow/rules.tcl flow/back_end.mk $(SDC_INPUTS)
ROUTE_INPUTS := $(STAMPS)/cts flow/before_global_route.tcl flow/macro_pin_edges.tcl flow/after_global_route.tcl flow/rules.tcl flow/back_end.mk
# The timing ECO on the routed database runs by default; ECO=0 takes the routed database as it is. On
# full_pass_5 its reroute of 232 changed nets reached 0 violations in its third attempt (89 minutes in all).
ECO ?= 1
ROUTED_STAGE := $(if $(filter 1,$(ECO)),eco-vt,route)
FINAL_INPUTS := $(STAMPS)/$(ROUTED_STAGE) flow/before_final_report.tcl flow/back_end.mk

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(BASE_DONT_USE),\
		$(ORFS_PLACE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts && \
		cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb)

# Global route with repair, then detailed route with antenna repair and filler cells
global-route: cts
	$(call stage,global-route,$(ROUTE_INPUTS),$(BASE_DONT_USE),$(ORFS_PLACE) do-5_1_grt)

# Detailed routing runs alone, on 14 threads, and stops after ten iterations without antenna rounds, which
# override flow/back_end.mk for this stage only. Run alone, full_pass_3 took 24, 28, 19, 11 and 7 minutes for
# its first five iterations and left 10 violations; violations that remain are the routing check's to list.
ROUTE_SETTINGS := NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=10 SKIP_ANTENNA_REPAIR_POST_DRT=1

route: global-route
	$(call stage,route,$(STAMPS)/global-route flow/back_end.mk,$(BASE_DONT_USE) $(ROUTE_SETTINGS),\
		$(ORFS_PLACE) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO on the routed database: setup, hold and slew repair on extracted parasitics, after which only
# the nets whose pins changed are routed again. The stage reads 5_3_fillcell.odb, which the copy below
# leaves alone, so a rerun starts again from the routed database. Like the route stage it runs alone: each
# of the router's first three iterations still visits the whole block, and its memory grows past 13 GB
# within the first fifth of the first iteration.
# The stage's own extraction read setup 5 ps better than sign-off's on full_pass_5 (-4.6 against -9.6 ps at
# SS), so setup is repaired with 10 ps to spare.
# ECO_STRAP_CELLS move onto their nearest VSS strap. On full_pass_10 the two stood at the end of the rail
# at y 51.84 um beside u_window.u_bank2, 2.5 um past the last strap, and the VSS drop there read 21.9 mV
# (3.13%) at sign-off, against 18.2 mV on the strap. A drop analysis of that database with sign-off's
# sources and instance powers read the same 21.9 mV, and 19.8 mV (at the macro's pin) with both moved.
ECO_SETTINGS := NUM_CORES=14 ECO_ROUTE_END_ITERATION=10 ECO_ROUTE_ATTEMPTS=5 SETUP_SLACK_MARGIN=10 \
	ECO_FAR_LOAD_BUFFER=BUFx4f_ASAP7_75t_L ECO_STRAP_CELLS=clkbuf_leaf_4_core_clk,place8840

eco: route
	$(call stage,eco,$(STAMPS)/route flow/eco.tcl flow/rules.tcl flow/back_end.mk,$(BASE_DONT_USE) $(ECO_SETTINGS),\
		$(ORFS_PLACE) $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc)

# Threshold-voltage swaps on the ECO stage's database for the hold misses that its reroute leaves:
# an SLVT cell on the path becomes its LVT twin, which has the same footprint and pins, so no wire
# changes. A swap stands only if setup through the cell keeps 5 ps.
ECO_VT_SETTINGS := ECO_VT_HOLD_MARGIN=2 ECO_VT_SETUP_MARGIN=5

eco-vt: eco
	$(call stage,eco-vt,$(STAMPS)/eco flow/eco_vt.tcl,$(BASE_DONT_USE) $(ECO_VT_SETTINGS),\
		$(ORFS_PLACE) $(ECO_VT_SETTINGS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt && \
		cp $(RESULTS)/5_5_eco_vt.odb $(RESULTS)/5_route.odb && cp $(RESULTS)/5_5_eco_vt.sdc $(RESULTS)/5_route.sdc)

# Final database, netlist, parasitics and GDS
final: $(ROUTED_STAGE)
	$(call stage,final,$(FINAL_INPUTS),$(BASE_DONT_USE),\
		$(ORFS_PLACE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Picture of the routed layout, from the GDS: the signal layers as a grey ground, the M8 and M9 straps,
# the macros, the keep-out and the pin edges
.PHONY: layout-picture handoff handoff-bad-case
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/6_final.gds $(RESULTS)/6_final.def runs/layout.png 1200 760 \
		--lef $(foreach macro,fakeram7_256x34 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Hand-off views from the final results, without rerunning the flow
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_SDC ?= $(RESULTS)/6_final.sdc
HANDOFF_SPEF ?= $(RESULTS)/6_final.spef
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# Set HANDOFF_PARASITICS=placement only to try the target on a placed database
HANDOFF_PARASITICS ?= extracted

HANDOFF_INPUTS = $(abspath $(HANDOFF_ODB) $(HANDOFF_SDC) $(HANDOFF_GDS)) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) constraints/crossings.sdc
HANDOFF_OUTPUTS = $(addprefix $(HANDOFF_DIR)/elvan_d2d,.gds .lef .v .spef \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_min.lib))
HANDOFF_RUN = $(ORFS_PLACE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) \
	HANDOFF_SPEF=$(if $(HANDOFF_SPEF),$(abspath $(HANDOFF_SPEF)))

handoff:
	@for input in $(HANDOFF_INPUTS); do \
		if [ -s $$input ]; then echo "handoff: input $$input"; \
		else echo "handoff: FAIL input $$input is missing or empty"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/elvan_d2d.gds

	@# Inline the crossings into each mode's constraints, since the copies no longer sit beside crossings.sdc
	@for mode in $(HANDOFF_MODES); do \
		echo "handoff: writing $(HANDOFF_DIR)/elvan_d2d_$$mode.sdc from constraints/$$mode.sdc"; \
		sed -e '/crossings\.sdc\]$$/{r constraints/crossings.sdc' -e 'd}' constraints/$$mode.sdc \
			> $(HANDOFF_DIR)/elvan_d2d_$$mode.sdc; \
		if grep -q 'crossings\.sdc' $(HANDOFF_DIR)/elvan_d2d_$$mode.sdc; then \
			echo "handoff: FAIL constraints/$$mode.sdc still sources crossings.sdc"; exit 1; fi; \
	done

	$(HANDOFF_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	$(HANDOFF_RUN) ABSTRACT_LEF=$(HANDOFF_DIR)/elvan_d2d.lef run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_abstract_tracks.tcl \
		RUN_LOG_NAME_STEM=handoff_abstract_check

	@# Write each corner's model in a session of its own, because with several corners loaded the fast
	@# model takes the slow corner's clock-to-output
	$(HANDOFF_RUN) HANDOFF_CORNER=slow run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_slow
	$(HANDOFF_RUN) HANDOFF_CORNER=typical run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_typical
	$(HANDOFF_RUN) HANDOFF_CORNER=fast run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_fast

	@missing=0; for output in $(HANDOFF_OUTPUTS); do \
		if [ -s $$output ]; then echo "handoff: wrote $$output ($$(stat -c %s $$output) bytes)"; \
		else echo "handoff: FAIL $$output is missing or empty"; missing=1; fi; \
	done; exit $$missing

# The abstract of make handoff with its first M6 stripe widened over the reserved track above it
handoff-bad-case:
	@test -s $(HANDOFF_DIR)/elvan_d2d.lef || { echo "handoff-bad-case: no $(HANDOFF_DIR)/elvan_d2d.lef, run make handoff"; exit 1; }
	@mkdir -p $(BAD_CASES)
	tclsh tests/cases/spoil_abstract.tcl $(HANDOFF_DIR)/elvan_d2d.lef $(BAD_CASES)/elvan_d2d.lef
	$(call bad_case,check_abstract_tracks.tcl,HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) ABSTRACT_LEF=$(BAD_CASES)/elvan_d2d.lef,\
		$(BAD_CASES)/check_abstract_tracks.log,"M6 track 4 ")

# Checks of the hand-off views against the routed database and the chip's placement rules, each with its bad case
HANDOFF_CHECKS_DIR ?= $(CURDIR)/build/handoff_checks
HANDOFF_CHECK_FILES = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) MODEL_CHECK_DIR=$(HANDOFF_CHECKS_DIR)

.PHONY: handoff-checks handoff-pins handoff-pins-bad-case handoff-copies handoff-copies-bad-case \
	handoff-model-timing handoff-model-timing-bad-case

handoff-checks:
	@failed=""; for check in handoff-pins handoff-pins-bad-case handoff-copies handoff-copies-bad-case \
		handoff-model-timing handoff-model-timing-bad-case; do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff checks failed:$$failed"; exit 1; else echo "handoff checks: all passed"; fi

handoff-pins:
	$(ORFS_PLACE) $(HANDOFF_CHECK_FILES) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_abstract_pins.py \
		RUN_LOG_NAME_STEM=check_abstract_pins

# One M5 pin moved a track east and the height raised by 0.4 um
handoff-pins-bad-case:
	@mkdir -p $(BAD_CASES)
	$(PYTHON_EXE) tests/cases/spoil_abstract_pins.py $(HANDOFF_DIR)/elvan_d2d.lef $(BAD_CASES)/elvan_d2d_pins.lef
	$(call bad_case,check_abstract_pins.py,$(HANDOFF_CHECK_FILES) ABSTRACT_LEF=$(BAD_CASES)/elvan_d2d_pins.lef,\
		$(BAD_CASES)/check_abstract_pins.log,"size: abstract" "pin shapes: 1 pins differ from the database")

handoff-copies:
	$(ORFS_PLACE) $(HANDOFF_CHECK_FILES) ABSTRACT_LEF=$(HANDOFF_DIR)/elvan_d2d.lef \
		run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_top_copies.tcl RUN_LOG_NAME_STEM=check_top_copies

# One M5 pin 0.004 um off its track and one reserved M7 track moved half a track, both wrong in R0
handoff-copies-bad-case:
	@mkdir -p $(BAD_CASES)
	$(PYTHON_EXE) tests/cases/spoil_copies.py $(HANDOFF_DIR)/elvan_d2d.lef $(BAD_CASES)/elvan_d2d_copies.lef
	$(call bad_case,check_top_copies.tcl,$(HANDOFF_CHECK_FILES) ABSTRACT_LEF=$(BAD_CASES)/elvan_d2d_copies.lef,\
		$(BAD_CASES)/check_top_copies.log,"R0 copy has 1 of [0-9]* reserved M7" "R0 copy has 1 of [0-9]* M5 pins")

# Each corner in sessions of its own: the block's port slacks first, then a top through the model
handoff-model-timing:
	@status=0; for corner in $(HANDOFF_CORNERS); do \
		$(ORFS_PLACE) $(HANDOFF_CHECK_FILES) HANDOFF_CORNER=$$corner MODEL_CHECK_SIDE=block \
			run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_model_timing.tcl RUN_LOG_NAME_STEM=model_timing_block_$$corner \
			|| exit 1; \
		$(ORFS_PLACE) $(HANDOFF_CHECK_FILES) HANDOFF_CORNER=$$corner MODEL_CHECK_SIDE=model \
			run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_model_timing.tcl RUN_LOG_NAME_STEM=model_timing_top_$$corner \
			|| status=1; \
	done; exit $$status

# The slow views with the clock-to-output of tx_lane[0] made 60 ps earlier in the late view and 60 ps later in the
# early view; reuses the block's slow slacks and writes the top's results beside the spoiled views
handoff-model-timing-bad-case:
	@mkdir -p $(BAD_CASES)
	@test -s $(HANDOFF_CHECKS_DIR)/block_ports_slow.txt || $(ORFS_PLACE) $(HANDOFF_CHECK_FILES) HANDOFF_CORNER=slow \
		MODEL_CHECK_SIDE=block run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_model_timing.tcl \
		RUN_LOG_NAME_STEM=model_timing_block_slow
	cp $(HANDOFF_CHECKS_DIR)/block_ports_slow.txt $(BAD_CASES)/block_ports_slow.txt
	$(PYTHON_EXE) tests/cases/spoil_model.py $(HANDOFF_DIR)/elvan_d2d_slow.lib $(BAD_CASES)/elvan_d2d_slow.lib \
		'tx_lane[0]' -60
	$(PYTHON_EXE) tests/cases/spoil_model.py $(HANDOFF_DIR)/elvan_d2d_slow_min.lib $(BAD_CASES)/elvan_d2d_slow_min.lib \
		'tx_lane[0]' 60
	$(call bad_case,check_model_timing.tcl,HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CHECK_DIR=$(BAD_CASES) HANDOFF_CORNER=slow \
		MODEL_CHECK_SIDE=model MODEL_LIB=$(BAD_CASES)/elvan_d2d_slow.lib MODEL_MIN_LIB=$(BAD_CASES)/elvan_d2d_slow_min.lib,\
		$(BAD_CASES)/check_model_timing.log,"tx_lane\[0\] setup" "tx_lane\[0\] hold")

model:
	model/run.sh

bench:
	signoff run signoff/elvan_d2d.toml --only lock,design,bench --out build/signoff_bench

# Skew search runs at every deskew depth, with the RTL files named in PATCHED in place of their originals
bench-depths:
	scripts/bench_depths.sh $(PATCHED)

# The untimed run must fail at depth 12 on the destriper without the hold limit
bench-depths-bad-case:
	@if BENCH_DEPTHS=12 BENCH_DEPTHS_TESTS=skew_search_phases BENCH_DEPTHS_OUT=build/bench_depths_bad \
		scripts/bench_depths.sh tests/cases/lane_destriper.sv; then \
		echo "bad case passed: the depth runs missed a cross-block lineup"; exit 1; \
	else echo "bad case failed as it must"; fi

# The timed run must fail at depth 12, on missed searches, with the destriper whose hold limit counts core cycles
# from the head of the FIFO
bench-depths-edge-bad-case:
	@if BENCH_DEPTHS=12 BENCH_DEPTHS_TESTS=skew_search_edge BENCH_DEPTHS_OUT=build/bench_depths_edge_bad \
		scripts/bench_depths.sh tests/cases/hold_in_cycles/lane_destriper.sv; then \
		echo "bad case passed: the timed depth run missed a train error at the edge of the lane clock's gain"; exit 1; \
	elif ! grep -q "timed searches within the skew tolerance missed" \
		build/bench_depths_edge_bad/run_d12_skew_search_edge.log; then \
		echo "bad case failed without a missed search"; exit 1; \
	else echo "bad case failed as it must"; fi

# The spread run must fail at depth 12, on searches that end in a train error, with the destriper whose wait limit
# can act in the cycle of a drop
DROP_AT_WAIT_LIMIT_BAD_OUT ?= build/bench_drop_at_wait_limit_bad
bench-drop-at-wait-limit-bad-case:
	@if BENCH_DEPTHS=12 BENCH_DEPTHS_TESTS=skew_search_spread BENCH_DEPTHS_OUT=$(DROP_AT_WAIT_LIMIT_BAD_OUT) \
		scripts/bench_depths.sh tests/cases/drop_at_wait_limit/lane_destriper.sv; then \
		echo "bad case passed: the spread run missed a train error at a drop in the cycle of the wait limit"; exit 1; \
	elif ! grep -q "timed searches with spread skews missed, [1-9][0-9]* of them on a train error" \
		$(DROP_AT_WAIT_LIMIT_BAD_OUT)/run_d12_skew_search_spread.log; then \
		echo "bad case failed without a train error in a missed search"; exit 1; \
	else echo "bad case failed as it must"; fi

# The link failure run must fail on the slave port whose read lists promote every entry but the true successor
READ_SUCCESSOR_BAD_OUT ?= build/bench_read_successor_bad
bench-read-successor-bad-case:
	@if BENCH_DEPTHS=7 BENCH_DEPTHS_TESTS=link_failure BENCH_DEPTHS_OUT=$(READ_SUCCESSOR_BAD_OUT) \
		scripts/bench_depths.sh tests/cases/read_successor/axi_slave_port.sv; then \
		echo "bad case passed: the link failure run missed reads that cleanup lost or cut short"; exit 1; \
	elif ! grep -q "SLVERR read beats after [0-9]* of 40 beats were returned" \
		$(READ_SUCCESSOR_BAD_OUT)/run_d7_link_failure.log; then \
		echo "bad case failed without a wrong count of SLVERR beats"; exit 1; \
	else echo "bad case failed as it must"; fi

# The skew run must fail on the checker whose pattern majority ignores the third lane median, on SKIP flits with
# two lanes of the first group cleared
MAJORITY_BAD_OUT ?= build/bench_majority_bad
bench-majority-bad-case:
	@if BENCH_DEPTHS=7 BENCH_DEPTHS_TESTS=skew_offset BENCH_DEPTHS_OUT=$(MAJORITY_BAD_OUT) \
		scripts/bench_depths.sh tests/cases/majority/flit_checker.sv; then \
		echo "bad case passed: the skew run missed SKIP flits with two spoiled lanes counted as CRC errors"; exit 1; \
	elif ! grep -q "two spoiled lanes: 0 and 1 cleared, 0 and 2 cleared, 1 and 2 cleared\$$" \
		$(MAJORITY_BAD_OUT)/run_d7_skew_offset.log; then \
		echo "bad case failed without CRC errors on exactly the pairs of lanes 0 to 2"; exit 1; \
	else echo "bad case failed as it must"; fi

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(STAMPS) $(OUTLINE_MK)

# Project checks outside the flow
.PHONY: ci four-state four-state-bad-case reference reference-bad-case

ci:
	scripts/ci.sh

# Control outputs known after reset
four-state:
	scripts/four_state_check.sh

# An output left without a reset must make the check fail, and be named
four-state-bad-case:
	@mkdir -p build/four_state
	@if scripts/four_state_check.sh --case tests/cases/four_state_bad > build/four_state/bad_case.log 2>&1; then \
		cat build/four_state/bad_case.log; echo "four_state_check passed a bad input"; exit 1; fi
	@cat build/four_state/bad_case.log
	@if grep -q '^FAIL  sb_link_up ' build/four_state/bad_case.log; then \
		echo "four_state_check failed the bad input on sb_link_up, as it must"; \
	else echo "four_state_check failed the bad input without naming sb_link_up"; exit 1; fi

# Flit reference model and its vectors
reference:
	python3 model/elvan_ref.py --check

# A flipped CRC bit in the vectors must make the model check fail
reference-bad-case:
	@if python3 model/elvan_ref.py --check tests/cases/crc_vectors_bad.hex; then \
		echo "elvan_ref passed a bad vector file"; exit 1; else echo "elvan_ref failed the bad vector file, as it must"; fi

# Scan shift simulation: flush every chain of the final netlist, or of SCAN_NETLIST (a .v or .odb file)
.PHONY: scan-sim scan-sim-bad-case
scan-sim:
	scripts/scan_shift_sim.sh $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

# A cut scan input on the cfg_clk chain must make the simulation fail, and name chain 15
scan-sim-bad-case:
	@mkdir -p build/scan_sim
	@if scripts/scan_shift_sim.sh $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) --case tests/cases/scan_broken \
			> build/scan_sim/bad_case.log 2>&1; then \
		cat build/scan_sim/bad_case.log; echo "scan_shift_sim passed a bad input"; exit 1; fi
	@cat build/scan_sim/bad_case.log
	@if grep -q '^FAIL  chain 15 ' build/scan_sim/bad_case.log; then \
		echo "scan_shift_sim failed the bad input on chain 15, as it must"; \
	else echo "scan_shift_sim failed the bad input without naming chain 15"; exit 1; fi

# Whole sign-off: the flow to GDS, every signoff check, then the project's own checks. Each step runs even
# after an earlier one failed, and the target fails if any did.
SIGNOFF_OUT := build/signoff/elvan_d2d
OWN_CHECKS := scan-sim scan-sim-bad-case four-state four-state-bad-case clock-skew clock-skew-bad-case \
	utilization utilization-bad-case slvt-share slvt-share-bad-case rules-report rules-report-bad-case \
	check-power-sources-bad-case

# Supply points of the sign-off configuration: the bumps moved onto the floorplan's M9 straps
POWER_TOML ?= signoff/elvan_d2d.power.toml
.PHONY: power-sources check-power-sources check-power-sources-bad-case
power-sources:
	openroad -python -exit scripts/power_sources.py $(RESULTS)/2_floorplan.odb $(POWER_TOML)

# The committed supply points must lie on the current grid, or the drop check has no feed point to read
check-power-sources:
	@mkdir -p build/signoff
	openroad -python -exit scripts/power_sources.py $(RESULTS)/2_floorplan.odb build/signoff/power_sources.toml
	@if cmp -s build/signoff/power_sources.toml $(POWER_TOML); then \
		echo "power_sources: PASS $(POWER_TOML) matches the floorplan's M9 straps"; \
	else diff $(POWER_TOML) build/signoff/power_sources.toml; \
		echo "power_sources: FAIL $(POWER_TOML) does not match the floorplan's M9 straps, run make power-sources"; exit 1; fi

# The first VDD point moved 100 um along its row, off every strap
check-power-sources-bad-case:
	@mkdir -p $(BAD_CASES)
	sed '0,/\["M9", \([0-9]*\)\./s//["M9", 1\1./' $(POWER_TOML) > $(BAD_CASES)/power.toml
	@if $(MAKE) --no-print-directory check-power-sources POWER_TOML=$(BAD_CASES)/power.toml; then \
		echo "check-power-sources passed a bad input"; exit 1; fi
	@echo "check-power-sources failed the bad input, as it must"

.PHONY: signoff signoff-run own-checks
# The own checks run beside the sign-off command; their log follows its verdict
signoff: final check-power-sources
	@mkdir -p build/signoff; status=0; \
	( $(MAKE) --no-print-directory -k own-checks > build/signoff/own_checks.log 2>&1 ) & own=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$own || status=1; \
	cat build/signoff/own_checks.log; \
	exit $$status

# SIGNOFF_ARGS passes options of the command, such as --record after a run that moved the figures
SIGNOFF_ARGS ?=
signoff-run:
	@mkdir -p build/signoff
	signoff run signoff/elvan_d2d.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/run.log; \
	test $${PIPESTATUS[0]} -eq 0

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; else echo "own checks: all passed"; fi

# Cells of the routed database by unit and kind, for the specification's size table
.PHONY: cell-counts
cell-counts:
	openroad -python -exit scripts/cell_counts.py $(ROUTED_ODB)

# Own checks on the routed database, or on ROUTED_ODB
ROUTED_ODB ?= $(RESULTS)/6_final.odb
ROUTED_SDC ?= $(RESULTS)/6_final.sdc
ROUTED_FILES = ROUTED_ODB=$(abspath $(ROUTED_ODB)) ROUTED_SDC=$(abspath $(ROUTED_SDC)) ROUTED_SPEF=$(RESULTS)/6_final.spef
BAD_CASES ?= $(CURDIR)/build/bad_cases

.PHONY: rules-report rules-report-bad-case clock-skew clock-skew-bad-case utilization \
	utilization-bad-case slvt-share slvt-share-bad-case

rules-report:
	$(ORFS_PLACE) $(ROUTED_FILES) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/rules_report.py RUN_LOG_NAME_STEM=rules_report

clock-skew:
	$(ORFS_PLACE) $(ROUTED_FILES) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew

utilization:
	$(ORFS_PLACE) $(ROUTED_FILES) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/utilization.py RUN_LOG_NAME_STEM=utilization

slvt-share:
	$(ORFS_PLACE) $(ROUTED_FILES) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/slvt_share.py RUN_LOG_NAME_STEM=slvt_share

# Run a check on a spoiled input: it must fail, and name the expected items
# (1: check, 2: make variables of the spoiled input, 3: log, 4: FAIL lines that must appear)
define bad_case
	@if $(ORFS_PLACE) $(2) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/$(1) RUN_LOG_NAME_STEM=$(basename $(1))_bad_case \
		> $(3) 2>&1; then cat $(3); echo "$(1) passed a bad input"; exit 1; fi
	@grep -E '^([a-z_]+|Error): ' $(3)
	@for item in $(4); do grep -q "FAIL $$item" $(3) || { echo "$(1) failed without FAIL $$item"; exit 1; }; done
	@echo "$(1) failed the bad input, as it must"
endef

# A signal wire on a reserved track, a trunk run on M3 and a cell against a flop
rules-report-bad-case:
	@mkdir -p $(BAD_CASES)
	$(ORFS_PLACE) SPOIL_IN=$(abspath $(ROUTED_ODB)) SPOIL_OUT=$(BAD_CASES)/rules.odb \
		run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/spoil_rules.py RUN_LOG_NAME_STEM=spoil_rules
	$(call bad_case,rules_report.py,ROUTED_ODB=$(BAD_CASES)/rules.odb ROUTED_SDC=$(abspath $(ROUTED_SDC)),\
		$(BAD_CASES)/rules_report.log,"shapes on reserved" "trunk wire runs" "padding violations")

# A leaf clock net loaded with 0.5 pF in the parasitics
clock-skew-bad-case:
	@mkdir -p $(BAD_CASES)
	$(PYTHON_EXE) tests/cases/spoil_spef.py $(RESULTS)/6_final.spef $(BAD_CASES)/clock_skew.spef
	$(call bad_case,clock_skew.tcl,$(ROUTED_FILES) ROUTED_SPEF=$(BAD_CASES)/clock_skew.spef,\
		$(BAD_CASES)/clock_skew.log,"core_clk skew")

# A cell inside the TSV keep-out
utilization-bad-case:
	@mkdir -p $(BAD_CASES)
	$(ORFS_PLACE) SPOIL_IN=$(abspath $(ROUTED_ODB)) SPOIL_OUT=$(BAD_CASES)/utilization.odb \
		run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/spoil_utilization.py RUN_LOG_NAME_STEM=spoil_utilization
	$(call bad_case,utilization.py,ROUTED_ODB=$(BAD_CASES)/utilization.odb,$(BAD_CASES)/utilization.log,\
		"cells inside the keep-out")

# LVT cells swapped to SLVT until 40% are SLVT
slvt-share-bad-case:
	@mkdir -p $(BAD_CASES)
	$(ORFS_PLACE) SPOIL_IN=$(abspath $(ROUTED_ODB)) SPOIL_OUT=$(BAD_CASES)/slvt_share.odb \
		run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/spoil_slvt.py RUN_LOG_NAME_STEM=spoil_slvt
	$(call bad_case,slvt_share.py,ROUTED_ODB=$(BAD_CASES)/slvt_share.odb,$(BAD_CASES)/slvt_share.log,"SLVT share")
