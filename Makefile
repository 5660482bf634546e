FLOW_HOME ?= /opt/orfs/flow
WORK_HOME = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/brazos_swm/$(FLOW_VARIANT)
OBJECTS = $(WORK_HOME)/objects/asap7/brazos_swm/$(FLOW_VARIANT)

# Sources take the date of their content (flow/restamp.py), so that a new
# checkout beside an old build reruns only the stages whose inputs changed.
RESTAMP := $(shell mkdir -p build && python3 flow/restamp.py build/restamp.json rtl constraints flow eco grade compact)

# The flow's own makefile runs one job at a time, also under make -j, which it does not support.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME)

.PHONY: all
all: place

# Flow

.PHONY: synth floorplan place place-report picture cts picture-cts grt route finish picture-route
.PHONY: clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish
.PHONY: floorplan-script floorplan-script-check floorplan-script-fault

synth: $(RESULTS)/1_1_yosys_canonicalize.rtlil
	$(ORFS) synth

floorplan: synth $(RESULTS)/2_1_floorplan.odb
	$(ORFS) floorplan

# The floorplan script is generated from flow/floorplan.toml and committed.
# floorplan-script-check fails when the committed copy is stale, and
# floorplan-script-fault passes only if the check rejects a copy short of a line.
FLOORPLAN_SCRIPT = FLOW_HOME=$(FLOW_HOME) python3 flow/floorplan.py

floorplan-script:
	$(FLOORPLAN_SCRIPT)

floorplan-script-check:
	$(FLOORPLAN_SCRIPT) --check

floorplan-script-fault:
	mkdir -p build
	sed '$$d' flow/floorplan_generated.tcl > build/floorplan_stale.tcl
	! $(FLOORPLAN_SCRIPT) --check --output build/floorplan_stale.tcl

place: floorplan $(RESULTS)/3_4_place_resized.odb
	$(ORFS) place

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

picture: place
	rm -f $(RESULTS)/3_place.odb.def
	$(ORFS) 3_place.odb.def $(OBJECTS)/klayout.lyt
	klayout -zz -rd lyt=$(OBJECTS)/klayout.lyt -rd def_file=$(RESULTS)/3_place.odb.def \
		-rd png=$(REPORTS)/3_place.png -r flow/picture.py

cts: place $(RESULTS)/4_1_cts.odb
	$(ORFS) cts
	$(MAKE) --no-print-directory $(RESULTS)/4_2_shift_hold.done

# Hold repair with the shift constraints (flow/shift_hold.tcl) turns
# 4_1_cts.odb into the 4_cts.odb that global routing reads.
$(RESULTS)/4_2_shift_hold.done: $(RESULTS)/4_1_cts.odb flow/shift_hold.tcl flow/legalize.tcl constraints/brazos_swm_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test $(RESULTS)/4_cts.odb -nt $(RESULTS)/4_1_cts.odb
	touch $@

picture-cts: cts
	rm -f $(RESULTS)/4_cts.odb.def
	$(ORFS) 4_cts.odb.def $(OBJECTS)/klayout.lyt
	klayout -zz -rd lyt=$(OBJECTS)/klayout.lyt -rd def_file=$(RESULTS)/4_cts.odb.def \
		-rd png=$(REPORTS)/4_cts.png -r flow/picture.py

# Clock tree at SS, TT and FF in both modes, one session each, on the final database
# and its parasitics unless told otherwise (CLOCK_ODB=.../4_cts.odb CLOCK_SPEF=).
# clock-tree-fault passes only if the check fails at a skew limit of 10 ps.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_CHECK = CLOCK_ODB=$(CLOCK_ODB) $(if $(wildcard $(CLOCK_SPEF)),CLOCK_SPEF=$(CLOCK_SPEF)) \
	openroad -exit -no_splash tests/clock/clock_tree.tcl

.PHONY: clock-tree clock-tree-fault

clock-tree:
	status=0; for mode in func shift; do for corner in SS TT FF; do \
		CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_CHECK) || status=1; done; done; exit $$status

clock-tree-fault:
	! CLOCK_CORNER=SS CLOCK_SKEW_PS=10 $(CLOCK_CHECK)

# Global route alone, to judge congestion and timing before detailed route
grt: cts
	$(ORFS) grt

# Global route, detailed route with the hold ECO (flow/hold_eco.tcl), and fill
route: cts $(RESULTS)/5_2_route.odb
	$(ORFS) route

# Final report with extraction, and the GDS
finish: route
	$(ORFS) finish

picture-route: finish
	klayout -zz -rd lyt=$(OBJECTS)/klayout.lyt -rd def_file=$(RESULTS)/6_final.def \
		-rd png=$(REPORTS)/6_final.png -r flow/picture.py

# ORFS tracks the stage scripts that it names but not the hooks. A changed
# hook removes the result of the step that sources it, so the step reruns.
$(RESULTS)/1_1_yosys_canonicalize.rtlil: flow/synth_keep.tcl
	rm -f $@

$(RESULTS)/2_1_floorplan.odb: flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl \
		flow/floorplan_generated.tcl flow/floorplan.toml
	rm -f $@

$(RESULTS)/3_4_place_resized.odb: flow/scan_stitch.tcl flow/scan_ports.sdc
	rm -f $@

$(RESULTS)/4_1_cts.odb: flow/clock_tree.tcl flow/clock_repair.tcl flow/scan_restitch.tcl flow/legalize.tcl flow/scan_ports.sdc
	rm -f $@

$(RESULTS)/5_2_route.odb: flow/hold_eco.tcl flow/extract_spef.tcl
	rm -f $@

clean-synth:
	$(ORFS) clean_synth

clean-floorplan:
	$(ORFS) clean_floorplan

clean-place:
	$(ORFS) clean_place

clean-cts:
	$(ORFS) clean_cts

clean-route:
	$(ORFS) clean_route

clean-finish:
	$(ORFS) clean_finish

# Hand-off views
# Written from the final database into build/handoff. Each Liberty view is
# written in a session of its own, from the functional constraints without
# set_driving_cell, which write_timing_model would count into every arc.
HANDOFF = build/handoff
VIEW_CORNERS = SS FF
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: handoff handoff-commit gds lef liberty netlist spef sdc scan-def scan-def-fault pins

handoff: gds lef liberty netlist spef sdc scan-def pins

$(HANDOFF):
	mkdir -p $@

gds: finish | $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/brazos_swm.gds

netlist: finish | $(HANDOFF)
	cp $(RESULTS)/6_final.v $(HANDOFF)/brazos_swm.v

spef: finish | $(HANDOFF)
	cp $(RESULTS)/6_final.spef $(HANDOFF)/brazos_swm.spef

sdc: | $(HANDOFF)
	for mode in func shift; do \
		{ echo "# Copied by make sdc from constraints/brazos_swm_$$mode.sdc"; \
		cat constraints/brazos_swm_$$mode.sdc; } > $(HANDOFF)/brazos_swm_$$mode.sdc || exit 1; \
	done

lef: finish | $(HANDOFF)
	RESULTS_DIR=$(RESULTS) VIEW_LEF=$(HANDOFF)/brazos_swm.lef \
		openroad -exit -no_splash flow/abstract.tcl

liberty: finish | $(HANDOFF)
	sed '/set_driving_cell/d' constraints/brazos_swm_func.sdc > $(HANDOFF)/brazos_swm_views.sdc
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner \
		VIEW_SDC=$(HANDOFF)/brazos_swm_views.sdc VIEW_LIB=$(HANDOFF)/brazos_swm_$$corner.lib \
		openroad -exit -no_splash flow/timing_view.tcl || exit 1; \
	done

scan-def: finish | $(HANDOFF)
	RESULTS_DIR=$(RESULTS) VIEW_DEF=$(HANDOFF)/brazos_swm_scan.def \
		openroad -exit -no_splash flow/scan_def.tcl

# A copy with one chain cut (tests/floorplan/damage.py) must stop the scan DEF.
scan-def-fault: finish
	mkdir -p build/scan_def_fault
	openroad -python -exit tests/floorplan/damage.py -- $(RESULTS)/6_final.odb build/scan_def_fault/6_final.odb
	! RESULTS_DIR=build/scan_def_fault VIEW_DEF=build/scan_def_fault/brazos_swm_scan.def \
		openroad -exit -no_splash flow/scan_def.tcl

pins: finish | $(HANDOFF)
	RESULTS_DIR=$(RESULTS) VIEW_CSV=$(HANDOFF)/brazos_swm_pins.csv \
		openroad -exit -no_splash flow/pin_list.tcl

# The GDS, netlist and SPEF stay in build/handoff, since netlists, layouts and
# parasitics are never committed. The rest is copied into handoff/, where
# sign-off's rebuilt check compares it with a fresh make handoff.
COMMITTED_VIEWS = brazos_swm.lef brazos_swm_SS.lib brazos_swm_FF.lib brazos_swm_func.sdc \
	brazos_swm_shift.sdc brazos_swm_scan.def brazos_swm_pins.csv

handoff-commit: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	mkdir -p handoff
	cp $^ handoff/

# Checks

SIGNOFF = signoff run signoff/brazos_swm.toml
PLACED = $(RESULTS)/3_place.odb
OPENROAD = openroad -exit -no_splash

.PHONY: test ci ci-checks macro-views model-test sources dprobe check-placed check-floorplan check-floorplan-fault
.PHONY: check-reset-tree ci-scan early signoff final-scripts

test: ci

# The checks run side by side. Each writes its own folders, and the placement, the macro views and
# the patched copies are built once, before the checks that read them.
CI_JOBS ?= 6

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks

ci-checks: model-test sources dprobe reset-x reset-x-fault scan-shift-cases floorplan-script-check \
	floorplan-script-fault check-placed check-floorplan check-floorplan-fault check-reset-tree \
	cell-mix cell-mix-fault ci-scan early triage-fault eco-release-check eco-release-check-fault \
	eco-model-test eco-ci-sources eco-mutants eco-mutants-fault grade-sdc-check grade-ci-sources \
	grade-dprobe grade-dprobe-fault grade-reset-x grade-map-equiv grade-map-equiv-fault grade-early \
	grade-check-floorplan grade-check-floorplan-fault grade-handoff-same grade-handoff-same-fault \
	grade-mux-same grade-mux-same-fault compact-floorplan-script-check compact-floorplan-script-fault \
	compact-early compact-check-floorplan compact-check-floorplan-fault compact-ir-estimate \
	compact-ir-estimate-fault compact-pins-same compact-pins-same-fault reset-bench reset-bench-fault \
	reset-ci-sources view-bench view-bench-fault view-glitch view-glitch-fault view-ci-sources

# Chains are stitched at placement, so CI shifts through them in the placed netlist.
ci-scan: place
	$(MAKE) --no-print-directory scan-shift NETLIST_ODB=$(PLACED)

model-test:
	python3 model/test_model.py

macro-views:
	python3 flow/macro_views.py build/macro_views

sources: macro-views
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_sources

dprobe:
	python3 tests/dprobe/dprobe.py --self-test

check-placed: place
	PLACED_ODB=$(PLACED) $(OPENROAD) tests/floorplan/check_placed.tcl

check-floorplan: place
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(PLACED) flow/config.mk

# The damaged copy must fail both checks.
check-floorplan-fault: place
	openroad -python -exit tests/floorplan/damage.py -- $(PLACED) build/floorplan_bad.odb
	! openroad -python -exit tests/floorplan/check_floorplan.py -- build/floorplan_bad.odb flow/config.mk
	! PLACED_ODB=build/floorplan_bad.odb $(OPENROAD) tests/floorplan/check_placed.tcl

# Full sign-off from a clean checkout: the flow to GDS (with the shift hold
# step of the cts target), the hand-off views, the command on every check,
# then the project's own scripts on the final database. The views come first
# because the rebuilt check compares them with the committed copies.
FINAL = $(RESULTS)/6_final.odb

#
# Release 2.0's flow and views and release 3.0's flow and views do not depend
# on release 1.x, so they run beside release 1.x's chain, 8 threads each. The
# sign-offs of 2.0, 2.1 and 3.0 come after it, since their [frozen] tables
# start from release 1.1's final database, and with --release, which admits
# nothing open.
.PHONY: release-1x-signoff

signoff: macro-views eco-sources
	$(MAKE) --no-print-directory -j 3 release-1x-signoff grade-handoff compact-release
	$(MAKE) --no-print-directory -j 3 release-2-0-signoff release-3-0-signoff grade-mux-handoff
	$(MUX_SIGNOFF) --release
	$(MAKE) --no-print-directory -j 3 --output-sync=target grade-final-scripts grade-mux-final-scripts \
		compact-final-scripts
	$(MAKE) --no-print-directory reset-release
	$(MAKE) --no-print-directory view-release

# The sign-off runs of 2.0 and 3.0 read only finished layouts and write folders of their own,
# so they run beside 2.1's ECO.
.PHONY: release-2-0-signoff release-3-0-signoff

release-2-0-signoff:
	$(GRADE_SIGNOFF) --release

release-3-0-signoff:
	$(COMPACT_SIGNOFF) --release

release-1x-signoff: macro-views finish
	$(MAKE) --no-print-directory handoff
	$(SIGNOFF)
	$(MAKE) --no-print-directory final-scripts
	$(MAKE) --no-print-directory eco-finish
	$(MAKE) --no-print-directory eco-handoff
	$(ECO_SIGNOFF)
	$(MAKE) --no-print-directory eco-final-scripts

final-scripts:
	python3 tests/dprobe/dprobe.py
	python3 tests/reset_x/reset_x.py
	$(MAKE) --no-print-directory reset-x-netlist scan-shift NETLIST_ODB=$(FINAL)
	$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(FINAL)
	PLACED_ODB=$(FINAL) $(OPENROAD) tests/floorplan/check_placed.tcl
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(FINAL) flow/config.mk
	RESET_ODB=$(FINAL) $(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	openroad -python -exit tests/layout/cell_mix.py -- $(FINAL)

# Reset synchronizer outputs reach only flops, and a damaged copy must fail.
check-reset-tree: place
	RESET_ODB=$(PLACED) $(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	! RESET_DAMAGE=1 RESET_ODB=$(PLACED) $(OPENROAD) tests/reset_tree/check_reset_tree.tcl

early: place macro-views
	$(SIGNOFF) --early $(PLACED) --out build/signoff/ci_early

# Timing triage
# Worst path to every endpoint in each mode, setup at SS and hold at FF, on
# the final database and its parasitics, grouped by class. hold-classes sets
# the tree step's estimate on 4_cts.odb beside the extracted final database.
# The constraints and the func period are 1.0's unless given, for example
# TRIAGE_SDC_FUNC=grade/constraints/brazos_swm_func.sdc TRIAGE_PERIOD=833. A database
# without its clock tree is timed with ideal clocks (TRIAGE_CLOCKS=ideal, TRIAGE_SPEF= for
# the placement's estimate).
TRIAGE = build/triage
TRIAGE_ODB ?= $(FINAL)
TRIAGE_SPEF ?= $(RESULTS)/6_final.spef
TRIAGE_SDC_FUNC ?= constraints/brazos_swm_func.sdc
TRIAGE_SDC_SHIFT ?= constraints/brazos_swm_shift.sdc
TRIAGE_PERIOD ?= 889
TRIAGE_CLOCKS ?= propagated
TIMING_PATHS = TIMING_CLOCKS=$(TRIAGE_CLOCKS) $(OPENROAD) tests/timing/timing_paths.tcl
TRIAGE_SDC = $$(test $$mode = func && echo $(TRIAGE_SDC_FUNC) || echo $(TRIAGE_SDC_SHIFT))

.PHONY: triage triage-fault hold-classes path-stages

# The four sessions run side by side, each on one thread.
triage:
	mkdir -p $(TRIAGE)
	pids=; for mode in func shift; do for corner in SS FF; do \
		TIMING_ODB=$(TRIAGE_ODB) TIMING_SPEF=$(TRIAGE_SPEF) TIMING_SDC=$(TRIAGE_SDC) TIMING_MODE=$$mode \
		TIMING_CORNER=$$corner TIMING_REPORT=$(TRIAGE)/final_$${mode}_$$corner.txt $(TIMING_PATHS) \
		> $(TRIAGE)/final_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; done; done; \
		status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		if [ $$status -ne 0 ]; then tail -n 5 $(TRIAGE)/final_*.log; exit 1; fi
	python3 tests/timing/triage.py --period $(TRIAGE_PERIOD) $(TRIAGE)/final_*.txt

# A path that no class takes, a line cut short, a func report timed at
# another period and a shift report with fewer endpoints than func must each
# stop the triage.
triage-fault:
	for case in unknown_endpoint cut_line other_period; do \
		python3 tests/timing/triage.py tests/cases/timing/$$case.txt > build/triage_$$case.log; \
		test $$? -eq 1 && grep -q "TRIAGE ERROR" build/triage_$$case.log || exit 1; \
	done
	python3 tests/timing/triage.py --period 833 tests/cases/timing/shift_untimed/*.txt > build/triage_shift_untimed.log; \
		test $$? -eq 1 && grep -q "registers behind the clock gates went untimed" build/triage_shift_untimed.log

# Stage by stage view of the ten worst func paths at SS (tests/timing/path_stages.tcl,
# STAGES_COUNT, STAGES_TO and STAGES_SLVT as it describes)
path-stages:
	mkdir -p $(TRIAGE)
	STAGES_ODB=$(TRIAGE_ODB) STAGES_SPEF=$(TRIAGE_SPEF) STAGES_SDC=$(TRIAGE_SDC_FUNC) \
		STAGES_REPORT=$(TRIAGE)/stages_func_SS.txt $(OPENROAD) tests/timing/path_stages.tcl

hold-classes:
	mkdir -p $(TRIAGE)
	for mode in func shift; do \
		TIMING_ODB=$(RESULTS)/4_cts.odb TIMING_SPEF= TIMING_SDC=$(TRIAGE_SDC) TIMING_MODE=$$mode TIMING_CORNER=FF \
		TIMING_REPORT=$(TRIAGE)/cts_$${mode}_FF.txt $(TIMING_PATHS) || exit 1; \
		TIMING_ODB=$(TRIAGE_ODB) TIMING_SPEF=$(TRIAGE_SPEF) TIMING_SDC=$(TRIAGE_SDC) TIMING_MODE=$$mode TIMING_CORNER=FF \
		TIMING_REPORT=$(TRIAGE)/final_$${mode}_FF.txt $(TIMING_PATHS) || exit 1; \
		python3 tests/timing/triage.py --period $(TRIAGE_PERIOD) --hold $(TRIAGE)/cts_$${mode}_FF.txt \
			$(TRIAGE)/final_$${mode}_FF.txt || exit 1; \
	done

# Project scripts

.PHONY: reset-x reset-x-netlist reset-x-fault cell-mix cell-mix-fault scan-shift scan-shift-cases

# Netlist written from the database with the stitched chains
NETLIST_ODB ?= $(RESULTS)/4_cts.odb
NETLIST = build/netlist/$(basename $(notdir $(NETLIST_ODB))).v

$(NETLIST): $(NETLIST_ODB)
	mkdir -p $(dir $@)
	NETLIST_ODB=$(NETLIST_ODB) NETLIST=$@ $(OPENROAD) tests/scan/write_netlist.tcl

reset-x:
	python3 tests/reset_x/reset_x.py

reset-x-netlist: $(NETLIST)
	python3 tests/reset_x/reset_x.py --netlist $(NETLIST)

# The copy without the reset of out_valid must fail.
reset-x-fault:
	python3 tests/reset_x/reset_x.py --self-test

cell-mix: place
	openroad -python -exit tests/layout/cell_mix.py -- $(PLACED) --start

# A copy with SLVT raised to 40% of cells must fail.
cell-mix-fault: place
	openroad -python -exit tests/layout/cell_mix.py -- $(PLACED) --self-test

scan-shift: $(NETLIST)
	python3 tests/scan/scan_shift.py $(NETLIST)

# The broken netlist has one chain cut and one without scan enable, so it must fail.
scan-shift-cases:
	python3 tests/scan/scan_shift.py tests/cases/scan/chains_good.v
	python3 tests/scan/scan_shift.py tests/cases/scan/chains_broken.v --expect-fail

# Known risks
# Figures and pictures of the plan's section on the known risks: the final
# database with its SPEF at SS and at FF, one session each, and the usage per
# gcell that global route stored in 5_1_grt.odb. Pictures go to doc/. The heat
# maps are filled only in a GUI session, which Qt's offscreen platform gives
# without a display.
RISKS = build/risks
GRT_ODB ?= $(RESULTS)/5_1_grt.odb
RISK_SDC ?= constraints/brazos_swm_func.sdc
RISK_CHECK = RISK_ODB=$(FINAL) RISK_SPEF=$(RESULTS)/6_final.spef RISK_SDC=$(RISK_SDC) $(OPENROAD) tests/layout/known_risks.tcl
PICTURES = units clock congestion

.PHONY: known-risks known-risks-fault congestion pictures

$(RISKS):
	mkdir -p $@

known-risks: | $(RISKS)
	test -f $(FINAL) -a -f $(RESULTS)/6_final.spef
	status=0; for corner in SS FF; do \
		RISK_CORNER=$$corner $(RISK_CHECK) > $(RISKS)/known_risks_$$corner.txt || status=1; \
		cat $(RISKS)/known_risks_$$corner.txt; done; exit $$status

# D = 4, so a limit of 3 cycles must fail.
known-risks-fault:
	! RISK_CORNER=SS RISK_CYCLES=3 $(RISK_CHECK)

congestion: | $(RISKS)
	test -f $(GRT_ODB)
	CONGESTION_ODB=$(GRT_ODB) CONGESTION_DATA=$(RISKS) QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_splash tests/layout/congestion.tcl > $(RISKS)/congestion.txt || { cat $(RISKS)/congestion.txt; exit 1; }
	cat $(RISKS)/congestion.txt

# Each PNG carries a comment naming its generator.
pictures: congestion
	test -f $(FINAL)
	PICTURE_ODB=$(FINAL) PICTURE_DATA=$(RISKS) $(OPENROAD) flow/picture_data.tcl
	for kind in $(PICTURES); do \
		klayout -zz -rd data=$(RISKS)/$$kind.csv -rd kind=$$kind -rd png=$(RISKS)/$$kind.png \
			-r flow/picture_risks.py || exit 1; \
		convert $(RISKS)/$$kind.png -set comment "Generated by make pictures with flow/picture_risks.py" \
			-define png:exclude-chunks=date,time doc/risks_$$kind.png || exit 1; \
	done

# Release 1.1: the SWAPS register as an ECO on release 1.0's layout
# rtl/, tb/ and the 1.0 flow stay as they are. eco/swaps.patch is applied to a
# copy in build/eco/src, and rsync -c rewrites only the files whose content
# changed, so that later steps rerun only when their inputs did.
ECO_SRC = build/eco/src
ECO_SIGNOFF = signoff run signoff/eco/brazos_swm.toml

.PHONY: eco-sources eco-model-test eco-ci-sources eco-patch eco-mutants eco-mutants-fault

# Two makes in one build folder take turns here (flock), since both would rewrite the same copy.
eco-sources:
	mkdir -p build/eco
	flock build/eco/sources.lock sh -ec '\
		rm -rf build/eco/patched && mkdir -p build/eco/patched $(ECO_SRC); \
		cp -r rtl tb model design.json build/eco/patched/; \
		patch -p1 -s -d build/eco/patched --no-backup-if-mismatch < eco/swaps.patch; \
		rsync -rc --delete build/eco/patched/ $(ECO_SRC)/'

eco-model-test: eco-sources
	python3 $(ECO_SRC)/model/test_model.py

eco-ci-sources: eco-sources macro-views
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_sources

# ECO flow
# The patched RTL is synthesized as the eco variant, for the equivalence
# check. The ECO stages then work on release 1.0's final database: the logic
# change with incremental routing, timing repair in each mode on extracted
# parasitics, and the flow's final report and GDS.
ECO_RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_VERILOG = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(sort $(wildcard rtl/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))))
ECO_CELLS = build/eco/patch/cells.tcl
ECO_RUN = $(ECO_ORFS) run SWM_FLOW_DIR=$(CURDIR)/flow SWM_ECO_HOLD_MARGIN=0 SWM_ECO_SETUP_MARGIN=0

.PHONY: eco-synth eco-cells eco-logic eco-timing eco-finish eco-signoff

eco-synth: eco-sources
	$(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG)" synth

$(ECO_CELLS): eco/swaps_patch.v eco/patch_cells.py
	python3 eco/patch_cells.py eco/swaps_patch.v $@

eco-cells: $(ECO_CELLS)

$(ECO_RESULTS)/eco_1_logic.odb: $(FINAL) $(ECO_CELLS) eco/swaps_eco.tcl eco/incremental.tcl
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/swaps_eco.tcl RUN_LOG_NAME_STEM=eco_1_logic \
		SWM_ECO_START=$(FINAL) SWM_ECO_CELLS=$(CURDIR)/$(ECO_CELLS) SWM_ECO_OUT=$@

$(ECO_RESULTS)/eco_2_func.odb: $(ECO_RESULTS)/eco_1_logic.odb eco/timing_repair.tcl eco/incremental.tcl
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/timing_repair.tcl RUN_LOG_NAME_STEM=eco_2_func \
		SWM_ECO_IN=$< SWM_ECO_SPEF=$(ECO_RESULTS)/eco_1_logic.spef SWM_ECO_OUT=$@ \
		SWM_ECO_SDC=$(CURDIR)/constraints/brazos_swm_func.sdc

$(ECO_RESULTS)/eco_3_shift.odb: $(ECO_RESULTS)/eco_2_func.odb eco/timing_repair.tcl eco/incremental.tcl
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/timing_repair.tcl RUN_LOG_NAME_STEM=eco_3_shift \
		SWM_ECO_IN=$< SWM_ECO_SPEF=$(ECO_RESULTS)/eco_2_func.spef SWM_ECO_OUT=$@ \
		SWM_ECO_SDC=$(CURDIR)/constraints/brazos_swm_shift.sdc

eco-logic: $(ECO_RESULTS)/eco_1_logic.odb

eco-timing: $(ECO_RESULTS)/eco_3_shift.odb

# The flow's last steps run on the ECO's database without their dependencies,
# which would otherwise rebuild the eco variant from its synthesis.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/eco_3_shift.odb
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

eco-finish: eco-synth $(ECO_RESULTS)/6_final.gds

# Release 1.0's sources
# eco/release_1_0.sha256 lists every file of rtl/, tb/, constraints/ and flow/,
# and the 1.0 design file and sign-off configuration, as they are at release
# 1.0. The check fails on a changed, missing or added file, and the fault
# target passes only if a copy with one changed line fails it.
RELEASE_SOURCES = rtl tb constraints flow design.json signoff/brazos_swm.toml

.PHONY: eco-manifest eco-release-check eco-release-check-fault

eco-manifest:
	{ echo "# Generated by make eco-manifest, do not edit"; \
	  find $(RELEASE_SOURCES) -type f | LC_ALL=C sort | xargs sha256sum; } > eco/release_1_0.sha256

eco-release-check:
	grep -v '^#' eco/release_1_0.sha256 | sha256sum --check --quiet --strict
	test "$$(find $(RELEASE_SOURCES) -type f | LC_ALL=C sort)" = "$$(grep -v '^#' eco/release_1_0.sha256 | cut -c67-)"

eco-release-check-fault:
	rm -rf build/eco/release_fault && mkdir -p build/eco/release_fault
	rsync -aR $(RELEASE_SOURCES) Makefile eco build/eco/release_fault/
	echo "// changed" >> build/eco/release_fault/rtl/swm_map.sv
	! $(MAKE) --no-print-directory -C build/eco/release_fault eco-release-check

# A timing pass with nothing to repair must write its input back byte for byte.
.PHONY: eco-nochange

eco-nochange: $(ECO_RESULTS)/eco_3_shift.odb
	mkdir -p build/eco/nochange
	$(ECO_ORFS) run SWM_FLOW_DIR=$(CURDIR)/flow SWM_ECO_HOLD_MARGIN=-1000 SWM_ECO_SETUP_MARGIN=-1000 \
		RUN_SCRIPT=$(CURDIR)/eco/timing_repair.tcl RUN_LOG_NAME_STEM=eco_nochange \
		SWM_ECO_IN=$< SWM_ECO_SPEF=$(CURDIR)/build/eco/nochange/in.spef \
		SWM_ECO_OUT=$(CURDIR)/build/eco/nochange/out.odb SWM_ECO_SDC=$(CURDIR)/constraints/brazos_swm_func.sdc
	cmp $< build/eco/nochange/out.odb

# Hand-off views of release 1.1
# The same scripts as release 1.0's views, on the ECO's final database. The
# committed copies are in handoff/release_1_1, and release 1.0's stay in
# handoff/ under their own configuration.
ECO_HANDOFF = build/eco/handoff
ECO_FINAL = $(ECO_RESULTS)/6_final.odb

.PHONY: eco-handoff eco-handoff-commit

eco-handoff: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF)/brazos_swm.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF)/brazos_swm.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_HANDOFF)/brazos_swm.spef
	for mode in func shift; do \
		{ echo "# Copied by make eco-handoff from constraints/brazos_swm_$$mode.sdc"; \
		cat constraints/brazos_swm_$$mode.sdc; } > $(ECO_HANDOFF)/brazos_swm_$$mode.sdc || exit 1; \
	done
	RESULTS_DIR=$(ECO_RESULTS) VIEW_LEF=$(ECO_HANDOFF)/brazos_swm.lef \
		openroad -exit -no_splash flow/abstract.tcl
	sed '/set_driving_cell/d' constraints/brazos_swm_func.sdc > $(ECO_HANDOFF)/brazos_swm_views.sdc
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner \
		VIEW_SDC=$(ECO_HANDOFF)/brazos_swm_views.sdc VIEW_LIB=$(ECO_HANDOFF)/brazos_swm_$$corner.lib \
		openroad -exit -no_splash flow/timing_view.tcl || exit 1; \
	done
	RESULTS_DIR=$(ECO_RESULTS) VIEW_DEF=$(ECO_HANDOFF)/brazos_swm_scan.def \
		openroad -exit -no_splash flow/scan_def.tcl
	RESULTS_DIR=$(ECO_RESULTS) VIEW_CSV=$(ECO_HANDOFF)/brazos_swm_pins.csv \
		openroad -exit -no_splash flow/pin_list.tcl

eco-handoff-commit:
	mkdir -p handoff/release_1_1
	cp $(addprefix $(ECO_HANDOFF)/,$(COMMITTED_VIEWS)) handoff/release_1_1/
# eco-patch writes eco/swaps.patch back from the edited copy in build/eco/src, against a fresh copy
# of the 1.0 sources. Run it before eco-sources, which overwrites the copy from the patch.
eco-patch:
	rm -rf build/eco/diff && mkdir -p build/eco/diff/a build/eco/diff/b
	rsync -r --exclude __pycache__ rtl tb model design.json build/eco/diff/a/
	rsync -r --exclude __pycache__ $(ECO_SRC)/ build/eco/diff/b/
	echo "Generated by make eco-patch from build/eco/src, applied by make eco-sources." > build/eco/diff/swaps.patch
	cd build/eco/diff && git diff --no-index --no-color --no-ext-diff --src-prefix= --dst-prefix= a b \
		>> swaps.patch; test $$? -eq 1
	cp build/eco/diff/swaps.patch eco/swaps.patch

# Single mutations of the SWAPS logic, each of which the swaps or apb_errors run must catch.
# eco-mutants-fault passes only if a mutation that changes nothing is reported as a survivor
# and a mutation whose text is missing stops the check.
ECO_MUTANT_PERIOD ?= 0.889

eco-mutants: eco-sources
	python3 eco/swap_mutants.py --period $(ECO_MUTANT_PERIOD)

eco-mutants-fault: eco-sources
	python3 eco/swap_mutants.py --self-test noop --work build/eco/mutants_fault; test $$? -eq 1
	python3 eco/swap_mutants.py --self-test missing --work build/eco/mutants_fault; test $$? -eq 2

# The project's scripts on the ECO's patched copy and final database
.PHONY: eco-final-scripts

eco-final-scripts:
	python3 tests/dprobe/dprobe.py --source $(ECO_SRC) --work build/eco/dprobe
	python3 tests/reset_x/reset_x.py --source $(ECO_SRC) --work build/eco/reset_x
	$(MAKE) --no-print-directory reset-x-netlist scan-shift NETLIST_ODB=$(ECO_FINAL) NETLIST=build/netlist/eco_6_final.v
	$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(ECO_FINAL) CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef
	PLACED_ODB=$(ECO_FINAL) $(OPENROAD) tests/floorplan/check_placed.tcl
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(ECO_FINAL) flow/config.mk
	RESET_ODB=$(ECO_FINAL) $(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	openroad -python -exit tests/layout/cell_mix.py -- $(ECO_FINAL)

# Picture of the changed area, with the nets that the ECO's stages rerouted
.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/6_final.gds
	mkdir -p build/eco/picture
	cat $(WORK_HOME)/logs/asap7/brazos_swm/eco/eco_*.log | sed -n 's/^ECO: [0-9]* of [0-9]* nets rerouted: //p' \
		| tr ' ' '\n' | sort -u > build/eco/picture/rerouted.txt
	klayout -zz -rd lyt=$(WORK_HOME)/objects/asap7/brazos_swm/eco/klayout.lyt -rd def_file=$(ECO_RESULTS)/6_final.def \
		-rd nets=build/eco/picture/rerouted.txt -rd png=build/eco/picture/eco.png -r eco/picture_eco.py
	convert build/eco/picture/eco.png -set comment "Generated by make eco-picture with eco/picture_eco.py" \
		-define png:exclude-chunks=date,time runs/r19_eco_area.png
# Hold ECO rounds on a copy of release 1.0's routed database
# eco-route-trial copies the routed database TRIAL_START of TRIAL_FROM into the
# variant TRIAL_VARIANT and repairs hold there to ECO_HOLD_MARGIN ps with
# eco/hold_repair.tcl, a session for each mode. The functional session hands
# its cells on, the shift session routes the touched nets only, and eco-trial-finish
# runs fill, the final report and the GDS on the result.
TRIAL_FROM ?= $(RESULTS)
TRIAL_START ?= 5_2_route.odb
TRIAL_VARIANT ?= eco_trial
TRIAL_HOLD_MARGIN ?= 5
TRIAL_RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/$(TRIAL_VARIANT)
TRIAL_ORFS = $(ORFS) FLOW_VARIANT=$(TRIAL_VARIANT)
TRIAL_ROUND = $(TRIAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_repair.tcl \
	SWM_ECO_HOLD_MARGIN=$(TRIAL_HOLD_MARGIN) \
	SWM_ECO_SPEF=$(TRIAL_RESULTS)/5_2_0_detail_route.spef \
	SWM_ECO_STATE=$(TRIAL_RESULTS)/5_2_eco_state.tcl

.PHONY: eco-route-trial eco-trial-route eco-trial-finish

eco-route-trial:
	mkdir -p $(TRIAL_RESULTS)
	cp $(TRIAL_FROM)/1_2_yosys.v $(TRIAL_FROM)/5_1_grt.sdc $(TRIAL_RESULTS)/
	cp $(TRIAL_FROM)/$(TRIAL_START) $(TRIAL_RESULTS)/5_2_0_detail_route.odb
	rm -f $(TRIAL_RESULTS)/5_2_0_detail_route.spef $(TRIAL_RESULTS)/5_2_eco_state.tcl
	$(MAKE) --no-print-directory eco-trial-route eco-trial-finish

eco-trial-route:
	rm -f $(TRIAL_RESULTS)/5_2_1_eco_func.odb $(TRIAL_RESULTS)/5_2_route.odb
	$(TRIAL_ROUND) RUN_LOG_NAME_STEM=5_2_1_eco_func SWM_ECO_MODE=func SWM_ECO_ROUTE=0 \
		SWM_ECO_INPUT=$(TRIAL_RESULTS)/5_2_0_detail_route.odb \
		SWM_ECO_OUTPUT=$(TRIAL_RESULTS)/5_2_1_eco_func.odb
	$(TRIAL_ROUND) RUN_LOG_NAME_STEM=5_2_2_eco_shift SWM_ECO_MODE=shift SWM_ECO_ROUTE=1 \
		SWM_ECO_INPUT=$(TRIAL_RESULTS)/5_2_1_eco_func.odb \
		SWM_ECO_OUTPUT=$(TRIAL_RESULTS)/5_2_route.odb

eco-trial-finish:
	$(TRIAL_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TRIAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TRIAL_ORFS) do-gds

# Cells and nets that differ between the layout that the ECO started from and its result
DIFF_BEFORE ?= $(RESULTS)/6_final.def
DIFF_AFTER ?= $(ECO_RESULTS)/6_final.def

.PHONY: eco-def-diff eco-def-diff-fault

eco-def-diff:
	python3 eco/def_diff.py $(DIFF_BEFORE) $(DIFF_AFTER)

# A DEF cut short must stop the comparison.
eco-def-diff-fault:
	mkdir -p build
	head -c 1000000 $(DIFF_AFTER) > build/eco_cut.def
	! python3 eco/def_diff.py $(DIFF_AFTER) build/eco_cut.def

# Hold of the flops on the clock leaves that took the count flops, on the 1.0
# and the 1.1 final databases at FF in both modes
ECO_LEAVES = clock_leaf_18_net clock_leaf_19_net clock_leaf_48_net

.PHONY: eco-leaf-hold

eco-leaf-hold:
	for variant in base eco; do for mode in func shift; do \
		LEAF_ODB=$(WORK_HOME)/results/asap7/brazos_swm/$$variant/6_final.odb \
		LEAF_SPEF=$(WORK_HOME)/results/asap7/brazos_swm/$$variant/6_final.spef \
		LEAF_MODE=$$mode LEAF_CORNER=FF LEAF_NETS="$(ECO_LEAVES)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) eco/leaf_hold.tcl || exit 1; done; done

# Release 2.0, the 1.2 GHz grade
# The grade's copy in build/grade/src is release 1.1's patched copy with the
# grade's own changes (grade/grade.patch) applied. rtl/, tb/, constraints/,
# flow/ and eco/ are never edited for the grade.
GRADE_SRC = build/grade/src
GRADE_SIGNOFF = signoff run signoff/brazos_swm_1g2.toml
GRADE_PERIOD = 0.833

.PHONY: grade-sdc grade-sdc-check grade-sources grade-patch grade-ci-sources

# The shift mode's constraints do not depend on the functional period, so its copy differs only by its header.
GRADE_SHIFT_HEADER = \# Generated by make grade-sdc from constraints/brazos_swm_shift.sdc, which names no functional period.

grade-sdc:
	python3 grade/period_sdc.py constraints/brazos_swm_func.sdc 889 833 grade/constraints/brazos_swm_func.sdc
	{ echo "$(GRADE_SHIFT_HEADER)"; cat constraints/brazos_swm_shift.sdc; } > grade/constraints/brazos_swm_shift.sdc

grade-sdc-check:
	mkdir -p build/grade
	python3 grade/period_sdc.py constraints/brazos_swm_func.sdc 889 833 build/grade/brazos_swm_func.sdc
	cmp build/grade/brazos_swm_func.sdc grade/constraints/brazos_swm_func.sdc
	{ echo "$(GRADE_SHIFT_HEADER)"; cat constraints/brazos_swm_shift.sdc; } > build/grade/brazos_swm_shift.sdc
	cmp build/grade/brazos_swm_shift.sdc grade/constraints/brazos_swm_shift.sdc

grade-sources: eco-sources
	mkdir -p build/grade
	flock build/grade/sources.lock sh -ec '\
		rm -rf build/grade/patched && mkdir -p build/grade/patched $(GRADE_SRC); \
		cp -r $(ECO_SRC)/. build/grade/patched/; \
		sed -i "s|$(ECO_SRC)/|$(GRADE_SRC)/|" build/grade/patched/design.json; \
		patch -p1 -s -d build/grade/patched --no-backup-if-mismatch < grade/grade.patch; \
		rsync -rc --delete build/grade/patched/ $(GRADE_SRC)/'

# grade-patch writes grade/grade.patch back from the edited copy in build/grade/src, against release
# 1.1's copy. Run it before grade-sources, which overwrites the copy from the patch.
grade-patch: eco-sources
	rm -rf build/grade/diff && mkdir -p build/grade/diff/a build/grade/diff/b
	rsync -r --exclude __pycache__ $(ECO_SRC)/ build/grade/diff/a/
	sed -i 's|$(ECO_SRC)/|$(GRADE_SRC)/|' build/grade/diff/a/design.json
	rsync -r --exclude __pycache__ $(GRADE_SRC)/ build/grade/diff/b/
	echo "Generated by make grade-patch from build/grade/src, applied by make grade-sources." > build/grade/diff/grade.patch
	cd build/grade/diff && git diff --no-index --no-color --no-ext-diff --src-prefix= --dst-prefix= a b \
		>> grade.patch; test $$? -eq 1
	cp build/grade/diff/grade.patch grade/grade.patch

grade-ci-sources: grade-sources macro-views
	$(GRADE_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_grade_sources

# Bank-pair probe on the grade's copy at 833 ps. A copy with PAIR_DELAY 6 must fail the limit of 5.
.PHONY: grade-dprobe grade-dprobe-fault

grade-dprobe: grade-sources
	python3 tests/dprobe/dprobe.py --source $(GRADE_SRC) --period-ps 833 --work build/grade/dprobe

grade-dprobe-fault: grade-sources
	rm -rf build/grade/dprobe_fault && mkdir -p build/grade/dprobe_fault
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb build/grade/dprobe_fault/
	sed -i 's/localparam int PAIR_DELAY = 4;/localparam int PAIR_DELAY = 6;/' build/grade/dprobe_fault/rtl/swm_pkg.sv
	grep -q "PAIR_DELAY = 6;" build/grade/dprobe_fault/rtl/swm_pkg.sv
	python3 tests/dprobe/dprobe.py --source build/grade/dprobe_fault --period-ps 833 \
		--work build/grade/dprobe_fault/work > build/grade/dprobe_fault/report.txt; test $$? -eq 1
	grep -q "PAIR_DELAY 6 is above the limit of 5" build/grade/dprobe_fault/report.txt

# Reset-X run on the grade's RTL at 833 ps
.PHONY: grade-reset-x

grade-reset-x: grade-sources
	python3 tests/reset_x/reset_x.py --source $(GRADE_SRC) --period-ns $(GRADE_PERIOD) --work build/grade/reset_x

# Bench runs of the 1.x copies, each at its own clk_core period (tb/run_local.sh)
.PHONY: eco-bench grade-bench

eco-bench: eco-sources
	tb/run_local.sh --src $(ECO_SRC) --period 0.889

grade-bench: grade-sources
	tb/run_local.sh --src $(GRADE_SRC) --period $(GRADE_PERIOD)

# The grade's flow
# grade/config.mk is release 1.0's flow configuration with the grade's copy, constraints and
# placement steps, in the variant "grade". The steps mirror release 1.0's targets.
GRADE_RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/grade
GRADE_REPORTS = $(WORK_HOME)/reports/asap7/brazos_swm/grade
GRADE_OBJECTS = $(WORK_HOME)/objects/asap7/brazos_swm/grade
GRADE_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/grade/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=grade
GRADE_PLACED = $(GRADE_RESULTS)/3_place.odb
GRADE_FINAL = $(GRADE_RESULTS)/6_final.odb

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-finish
.PHONY: grade-picture grade-picture-route

grade-synth: grade-sources $(GRADE_RESULTS)/1_1_yosys_canonicalize.rtlil
	$(GRADE_ORFS) synth

grade-floorplan: grade-synth $(GRADE_RESULTS)/2_1_floorplan.odb
	$(GRADE_ORFS) floorplan

grade-place: grade-floorplan $(GRADE_RESULTS)/3_4_place_resized.odb
	$(GRADE_ORFS) place

grade-cts: grade-place $(GRADE_RESULTS)/4_1_cts.odb
	$(GRADE_ORFS) cts
	$(MAKE) --no-print-directory $(GRADE_RESULTS)/4_2_shift_hold.done

$(GRADE_RESULTS)/4_2_shift_hold.done: $(GRADE_RESULTS)/4_1_cts.odb flow/shift_hold.tcl flow/legalize.tcl \
		grade/constraints/brazos_swm_shift.sdc
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test $(GRADE_RESULTS)/4_cts.odb -nt $(GRADE_RESULTS)/4_1_cts.odb
	touch $@

grade-grt: grade-cts
	$(GRADE_ORFS) grt

grade-route: grade-cts $(GRADE_RESULTS)/5_2_route.odb
	$(GRADE_ORFS) route

grade-finish: grade-route
	$(GRADE_ORFS) finish

grade-picture: grade-place
	rm -f $(GRADE_RESULTS)/3_place.odb.def
	$(GRADE_ORFS) 3_place.odb.def $(GRADE_OBJECTS)/klayout.lyt
	klayout -zz -rd lyt=$(GRADE_OBJECTS)/klayout.lyt -rd def_file=$(GRADE_RESULTS)/3_place.odb.def \
		-rd png=$(GRADE_REPORTS)/3_place.png -r flow/picture.py

grade-picture-route: grade-finish
	klayout -zz -rd lyt=$(GRADE_OBJECTS)/klayout.lyt -rd def_file=$(GRADE_RESULTS)/6_final.def \
		-rd png=$(GRADE_REPORTS)/6_final.png -r flow/picture.py

# A changed hook or grade input removes the result of the step that reads it, as for release 1.0.
$(GRADE_RESULTS)/1_1_yosys_canonicalize.rtlil: grade/synth_keep.tcl
	rm -f $@

$(GRADE_RESULTS)/2_1_floorplan.odb: flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl \
		flow/floorplan_generated.tcl flow/floorplan.toml
	rm -f $@

$(GRADE_RESULTS)/3_4_place_resized.odb: grade/place_levers.tcl flow/scan_stitch.tcl flow/scan_ports.sdc
	rm -f $@

$(GRADE_RESULTS)/4_1_cts.odb: grade/clock_tree.tcl flow/clock_tree.tcl flow/clock_repair.tcl flow/scan_restitch.tcl flow/legalize.tcl \
		flow/scan_ports.sdc grade/constraints/brazos_swm_func.sdc
	rm -f $@

$(GRADE_RESULTS)/5_2_route.odb: flow/hold_eco.tcl flow/extract_spef.tcl
	rm -f $@

# The grade's triage at 833 ps: on its placement (ideal clocks, placement parasitics) and on its
# final database with its parasitics.
GRADE_TRIAGE = $(MAKE) --no-print-directory triage TRIAGE_SDC_FUNC=grade/constraints/brazos_swm_func.sdc \
	TRIAGE_SDC_SHIFT=grade/constraints/brazos_swm_shift.sdc TRIAGE_PERIOD=833

.PHONY: grade-triage-place grade-triage

GRADE_TRIAGE_DIR ?= build/grade/triage

grade-triage-place:
	$(GRADE_TRIAGE) TRIAGE_ODB=$(GRADE_PLACED) TRIAGE_SPEF= TRIAGE_CLOCKS=ideal TRIAGE=$(GRADE_TRIAGE_DIR)_place

grade-triage:
	$(GRADE_TRIAGE) TRIAGE_ODB=$(GRADE_FINAL) TRIAGE_SPEF=$(GRADE_RESULTS)/6_final.spef TRIAGE=$(GRADE_TRIAGE_DIR)

# Hand-off views of release 2.0
# The same scripts as release 1.0's views, on the grade's final database and with the
# grade's constraints. The committed copies are in handoff/release_2_0.
GRADE_HANDOFF = build/grade/handoff

.PHONY: grade-handoff grade-handoff-commit grade-handoff-same grade-handoff-same-fault

# $(call GRADE_VIEWS,RESULTS,HANDOFF) writes the views of a grade layout's final database.
define GRADE_VIEWS
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/brazos_swm.gds
	cp $(1)/6_final.v $(2)/brazos_swm.v
	cp $(1)/6_final.spef $(2)/brazos_swm.spef
	for mode in func shift; do \
		{ echo "# Copied by make grade-handoff from grade/constraints/brazos_swm_$$mode.sdc"; \
		cat grade/constraints/brazos_swm_$$mode.sdc; } > $(2)/brazos_swm_$$mode.sdc || exit 1; \
	done
	RESULTS_DIR=$(1) VIEW_LEF=$(2)/brazos_swm.lef \
		openroad -exit -no_splash flow/abstract.tcl
	sed '/set_driving_cell/d' grade/constraints/brazos_swm_func.sdc > $(2)/brazos_swm_views.sdc
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner \
		VIEW_SDC=$(2)/brazos_swm_views.sdc VIEW_LIB=$(2)/brazos_swm_$$corner.lib \
		openroad -exit -no_splash flow/timing_view.tcl || exit 1; \
	done
	RESULTS_DIR=$(1) VIEW_DEF=$(2)/brazos_swm_scan.def \
		openroad -exit -no_splash flow/scan_def.tcl
	RESULTS_DIR=$(1) VIEW_CSV=$(2)/brazos_swm_pins.csv \
		openroad -exit -no_splash flow/pin_list.tcl
endef

grade-handoff: grade-finish
	$(call GRADE_VIEWS,$(GRADE_RESULTS),$(GRADE_HANDOFF))

grade-handoff-commit:
	mkdir -p handoff/release_2_0
	cp $(addprefix $(GRADE_HANDOFF)/,$(COMMITTED_VIEWS)) handoff/release_2_0/

# Release 2.0 drops into release 1.1's tile: its committed LEF and pin list must equal 1.1's
# (sign-off's rebuilt check holds the committed views to the built ones), and the fault target
# passes only if a pin list with one pin moved fails the comparison.
GRADE_SAME = brazos_swm.lef brazos_swm_pins.csv

grade-handoff-same:
	for view in $(GRADE_SAME); do cmp handoff/release_1_1/$$view handoff/release_2_0/$$view || exit 1; done

grade-handoff-same-fault:
	mkdir -p build/grade/same_fault
	sed '3s/,[0-9.]*,\([0-9.]*\),\([0-9.]*\),\([0-9.]*\),\([A-Z]\)$$/,1.0000,\1,\2,\3,\4/' handoff/release_2_0/brazos_swm_pins.csv \
		> build/grade/same_fault/brazos_swm_pins.csv
	! cmp -s build/grade/same_fault/brazos_swm_pins.csv handoff/release_2_0/brazos_swm_pins.csv || exit 1
	! cmp handoff/release_1_1/brazos_swm_pins.csv build/grade/same_fault/brazos_swm_pins.csv

# Sign-off of release 2.0, and the project's scripts on the grade's copy and final database.
# The clock-tree check runs last: in shift at SS it fails on this layout (signoff/pending,
# grade-clock-skew-shift), and the scripts before it still run.
GRADE_NETLIST = build/netlist/grade_6_final.v

.PHONY: grade-signoff grade-final-scripts grade-known-risks grade-clock-tree-listed grade-clock-tree-listed-fault

grade-signoff: macro-views grade-handoff
	$(GRADE_SIGNOFF) --release

grade-final-scripts: grade-sources
	python3 grade/tests/map_equiv.py $(ECO_SRC) $(GRADE_SRC) --work build/grade/map_equiv
	python3 tests/dprobe/dprobe.py --source $(GRADE_SRC) --period-ps 833 --work build/grade/dprobe
	python3 tests/reset_x/reset_x.py --source $(GRADE_SRC) --period-ns $(GRADE_PERIOD) --work build/grade/reset_x
	$(MAKE) --no-print-directory reset-x-netlist scan-shift NETLIST_ODB=$(GRADE_FINAL) NETLIST=$(GRADE_NETLIST)
	PLACED_ODB=$(GRADE_FINAL) $(OPENROAD) tests/floorplan/check_placed.tcl
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(GRADE_FINAL) flow/config.mk
	RESET_ODB=$(GRADE_FINAL) $(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	openroad -python -exit tests/layout/cell_mix.py -- $(GRADE_FINAL)
	$(MAKE) --no-print-directory known-risks FINAL=$(GRADE_FINAL) RESULTS=$(GRADE_RESULTS) \
		RISK_SDC=grade/constraints/brazos_swm_func.sdc RISKS=build/grade/risks
	$(MAKE) --no-print-directory grade-clock-tree-listed

# Release 2.0's clock-tree check is reported and does not stop make signoff: its one listed miss
# (signoff/pending, grade-clock-skew-shift: skew in shift at SS) is closed in release 2.1. The
# target passes only while that is the one failing line of the six runs, so any other miss on
# 2.0's layout still stops it.
LISTED_LOG ?= build/grade/clock_tree.log

grade-clock-tree-listed:
	mkdir -p $(dir $(LISTED_LOG))
	$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(GRADE_FINAL) CLOCK_SPEF=$(GRADE_RESULTS)/6_final.spef \
		> $(LISTED_LOG) 2>&1; echo "clock-tree exit $$?" >> $(LISTED_LOG)
	cat $(LISTED_LOG)
	test "$$(grep -c '^FAIL\|CLOCK FAIL' $(LISTED_LOG))" -eq 2
	grep -q "^clk_core at SS in shift" $(LISTED_LOG)
	awk '/^clk_core at/ {run=$$3" "$$5; sub(",", "", run)} /^FAIL/ {print run": "$$1" "$$2}' $(LISTED_LOG) \
		| grep -qx "SS shift: FAIL skew"
	@echo "release 2.0: the clock-tree check reports its listed miss only (skew in shift at SS); release 2.1 closes it"

# On release 2.1's layout, where every run passes, the target must fail.
grade-clock-tree-listed-fault:
	! $(MAKE) --no-print-directory grade-clock-tree-listed GRADE_FINAL=$(MUX_FINAL) GRADE_RESULTS=$(MUX_RESULTS) \
		LISTED_LOG=build/grade/clock_tree_listed_fault.log

# The grade's map proof fails on a copy whose next count steps by two.
.PHONY: grade-map-equiv grade-map-equiv-fault

grade-map-equiv: grade-sources
	python3 grade/tests/map_equiv.py $(ECO_SRC) $(GRADE_SRC) --work build/grade/map_equiv

grade-map-equiv-fault: grade-sources
	python3 grade/tests/map_equiv.py $(ECO_SRC) $(GRADE_SRC) --work build/grade/map_equiv_fault --mutate \
		> build/grade/map_equiv_fault.log; test $$? -eq 1
	grep -q "are unproven" build/grade/map_equiv_fault.log

# The grade through placement in CI: sign-off's early checks on its placed database, and the
# floorplan checks, which must fail on a damaged copy.
.PHONY: grade-early grade-check-floorplan grade-check-floorplan-fault

grade-early: grade-place macro-views
	$(GRADE_SIGNOFF) --early $(GRADE_PLACED) --out build/signoff/ci_grade_early

grade-check-floorplan: grade-place
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(GRADE_PLACED) flow/config.mk
	PLACED_ODB=$(GRADE_PLACED) $(OPENROAD) tests/floorplan/check_placed.tcl

grade-check-floorplan-fault: grade-place
	mkdir -p build/grade
	openroad -python -exit tests/floorplan/damage.py -- $(GRADE_PLACED) build/grade/floorplan_bad.odb
	! openroad -python -exit tests/floorplan/check_floorplan.py -- build/grade/floorplan_bad.odb flow/config.mk
	! PLACED_ODB=build/grade/floorplan_bad.odb $(OPENROAD) tests/floorplan/check_placed.tcl

# ECO on the grade's routed database (run r27; not in the release path)
# The grade's release layout (run r26) needed no ECO. This stage was written for
# run r27, whose clock tree (GRADE_CLOCK_TREE=1) left hold and slew misses after
# the flow's hold ECO routed the whole design again; on that layout it cleared
# the hold misses but not the scan enable's slew, and its router rewired clock
# nets (runs/r27). The last violations are repaired on the routed database by release 1.1's
# timing stage (eco/timing_repair.tcl): extraction of a saved copy in a session
# of its own, repair of slew, capacitance, setup and hold on the extracted
# parasitics in one mode a session (func, shift, then func with scan_en free),
# and routing of the touched nets only. The
# result is finished in the variant grade_eco, which sign-off and the views
# read. grade/tests/clock_wires.py then compares every clock net's wires with
# the grade's routed database.
GRADE_ECO_RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/grade_eco
GRADE_ECO_OBJECTS = $(WORK_HOME)/objects/asap7/brazos_swm/grade_eco
GRADE_ECO_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/grade/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=grade_eco
GRADE_ECO_HOLD_MARGIN ?= 3
GRADE_ECO_RUN = $(GRADE_ECO_ORFS) run SWM_FLOW_DIR=$(CURDIR)/flow SWM_PROJECT_DIR=$(CURDIR) \
	SWM_ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) SWM_ECO_SETUP_MARGIN=0
GRADE_SIGNED = $(GRADE_ECO_RESULTS)/6_final.odb

.PHONY: grade-eco grade-clock-wires

$(GRADE_ECO_RESULTS)/eco_1_func.odb: $(GRADE_FINAL) grade/eco_repair.tcl eco/incremental.tcl \
		grade/constraints/brazos_swm_func.sdc
	mkdir -p $(GRADE_ECO_RESULTS) $(GRADE_ECO_OBJECTS)
	cp -r $(GRADE_OBJECTS)/. $(GRADE_ECO_OBJECTS)/
	cp $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_synth.sdc $(GRADE_RESULTS)/5_route.sdc $(GRADE_ECO_RESULTS)/
	$(GRADE_ECO_RUN) RUN_SCRIPT=$(CURDIR)/grade/eco_repair.tcl RUN_LOG_NAME_STEM=eco_1_func \
		SWM_ECO_IN=$(GRADE_FINAL) SWM_ECO_SPEF=$(GRADE_ECO_RESULTS)/eco_0_final.spef SWM_ECO_OUT=$@ \
		SWM_ECO_SDC=$(CURDIR)/grade/constraints/brazos_swm_func.sdc

$(GRADE_ECO_RESULTS)/eco_2_shift.odb: $(GRADE_ECO_RESULTS)/eco_1_func.odb grade/eco_repair.tcl grade/constraints/brazos_swm_shift.sdc
	$(GRADE_ECO_RUN) RUN_SCRIPT=$(CURDIR)/grade/eco_repair.tcl RUN_LOG_NAME_STEM=eco_2_shift \
		SWM_ECO_IN=$< SWM_ECO_SPEF=$(GRADE_ECO_RESULTS)/eco_1_func.spef SWM_ECO_OUT=$@ \
		SWM_ECO_SDC=$(CURDIR)/grade/constraints/brazos_swm_shift.sdc

# The third session leaves scan_en free, as the flow does, so that the scan enable net's slew is
# repaired too: with scan_en held by case analysis, repair passes that net by.
$(GRADE_ECO_RESULTS)/eco_3_scan.odb: $(GRADE_ECO_RESULTS)/eco_2_shift.odb grade/eco_repair.tcl
	$(GRADE_ECO_RUN) RUN_SCRIPT=$(CURDIR)/grade/eco_repair.tcl RUN_LOG_NAME_STEM=eco_3_scan \
		SWM_ECO_IN=$< SWM_ECO_SPEF=$(GRADE_ECO_RESULTS)/eco_2_shift.spef SWM_ECO_OUT=$@ \
		SWM_ECO_SDC=$(CURDIR)/grade/constraints/brazos_swm_func.sdc SWM_ECO_SCAN_FREE=1

$(GRADE_ECO_RESULTS)/6_final.gds: $(GRADE_ECO_RESULTS)/eco_3_scan.odb
	cp $< $(GRADE_ECO_RESULTS)/5_route.odb
	$(GRADE_ECO_ORFS) do-finish
	$(GRADE_ECO_ORFS) do-gds

grade-eco: grade-finish $(GRADE_ECO_RESULTS)/6_final.gds

grade-clock-wires: grade-eco
	openroad -python -exit grade/tests/clock_wires.py -- $(GRADE_FINAL) $(GRADE_SIGNED)

# Release 2.1: the APB clock mux fed from the trunk
# A metal-only ECO on release 2.0's final database (grade/mux_eco/eco_wire.py, doc/plan.rst,
# Release 2.1): the mux's clk_core pin leaves the root net with the root net's landing on it and
# joins the trunk net above the root buffer by one new segment on free tracks; no router runs and
# no cell changes. The database is finished (extraction, GDS) in the variant grade_mux, which 2.1's
# sign-off and views read. MUX_STUB says what becomes of the rest of the root net's stub to the
# pin: kept, or removed up to the root net's branch point (chosen in runs/r29).
MUX_VARIANT ?= grade_mux
MUX_STUB ?= removed
MUX_RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/$(MUX_VARIANT)
MUX_OBJECTS = $(WORK_HOME)/objects/asap7/brazos_swm/$(MUX_VARIANT)
MUX_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/grade/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(MUX_VARIANT)
MUX_FINAL = $(MUX_RESULTS)/6_final.odb
MUX_WORK = build/grade/$(MUX_VARIANT)

.PHONY: grade-mux

$(MUX_RESULTS)/5_route.odb: $(GRADE_FINAL) grade/mux_eco/eco_wire.py grade/mux_eco/find.py
	mkdir -p $(MUX_RESULTS) $(MUX_OBJECTS) $(MUX_WORK)
	cp -r $(GRADE_OBJECTS)/. $(MUX_OBJECTS)/
	cp $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_synth.sdc $(GRADE_RESULTS)/5_route.sdc $(MUX_RESULTS)/
	openroad -python -exit grade/mux_eco/eco_wire.py -- $(GRADE_FINAL) $(MUX_RESULTS)/eco_wire.odb \
		$(MUX_WORK)/eco_wire.txt --stub=$(MUX_STUB)
	mv $(MUX_RESULTS)/eco_wire.odb $@

$(MUX_RESULTS)/6_final.gds: $(MUX_RESULTS)/5_route.odb
	$(MUX_ORFS) do-finish
	$(MUX_ORFS) do-gds

grade-mux: grade-finish $(MUX_RESULTS)/6_final.gds

# Hand-off views of release 2.1, written as release 2.0's are; the committed copies are in
# handoff/release_2_1. grade-mux-same shows which equal release 2.0's: the LEF and the pin
# list must, and the fault target passes only if a pin list with one pin moved fails it.
MUX_HANDOFF = $(MUX_WORK)/handoff
MUX_SAME = brazos_swm.lef brazos_swm_pins.csv
MUX_SIGNOFF = signoff run signoff/mux/brazos_swm_1g2.toml

.PHONY: grade-mux-handoff grade-mux-handoff-commit grade-mux-same grade-mux-same-fault

grade-mux-handoff: grade-mux
	$(call GRADE_VIEWS,$(MUX_RESULTS),$(MUX_HANDOFF))

grade-mux-handoff-commit:
	mkdir -p handoff/release_2_1
	cp $(addprefix $(MUX_HANDOFF)/,$(COMMITTED_VIEWS)) handoff/release_2_1/

grade-mux-same:
	python3 grade/mux_eco/views_same.py handoff/release_2_0 handoff/release_2_1 \
		--views $(COMMITTED_VIEWS) --must-equal $(MUX_SAME)

grade-mux-same-fault:
	rm -rf build/grade/mux_same_fault && mkdir -p build/grade/mux_same_fault
	cp handoff/release_2_1/* build/grade/mux_same_fault/
	sed '3s/,[0-9.]*,\([0-9.]*\),\([0-9.]*\),\([0-9.]*\),\([A-Z]\)$$/,1.0000,\1,\2,\3,\4/' handoff/release_2_1/brazos_swm_pins.csv \
		> build/grade/mux_same_fault/brazos_swm_pins.csv
	! cmp -s build/grade/mux_same_fault/brazos_swm_pins.csv handoff/release_2_1/brazos_swm_pins.csv || exit 1
	! python3 grade/mux_eco/views_same.py handoff/release_2_0 build/grade/mux_same_fault \
		--views $(COMMITTED_VIEWS) --must-equal $(MUX_SAME)

# Sign-off of release 2.1 and the project's scripts on its final database: the scan shift and the
# four-state reset run on its netlist, the floorplan and placement checks, the reset tree, the SLVT
# share, the known risks, the clock-tree check at SS, TT and FF in both modes, and the clock-wire
# check against release 2.0's database with its fault case.
MUX_NETLIST = build/netlist/grade_mux_6_final.v

.PHONY: grade-mux-signoff grade-mux-final-scripts grade-mux-clock-wires grade-mux-clock-wires-fault

grade-mux-signoff: macro-views grade-mux-handoff
	$(MUX_SIGNOFF) --release

grade-mux-final-scripts: grade-sources
	$(MAKE) --no-print-directory reset-x-netlist scan-shift NETLIST_ODB=$(MUX_FINAL) NETLIST=$(MUX_NETLIST)
	PLACED_ODB=$(MUX_FINAL) $(OPENROAD) tests/floorplan/check_placed.tcl
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(MUX_FINAL) flow/config.mk
	RESET_ODB=$(MUX_FINAL) $(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	openroad -python -exit tests/layout/cell_mix.py -- $(MUX_FINAL)
	$(MAKE) --no-print-directory known-risks FINAL=$(MUX_FINAL) RESULTS=$(MUX_RESULTS) \
		RISK_SDC=grade/constraints/brazos_swm_func.sdc RISKS=$(MUX_WORK)/risks
	$(MAKE) --no-print-directory grade-mux-clock-wires grade-mux-clock-wires-fault
	$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(MUX_FINAL) CLOCK_SPEF=$(MUX_RESULTS)/6_final.spef

grade-mux-clock-wires:
	openroad -python -exit grade/tests/clock_wires.py -- $(GRADE_FINAL) $(MUX_FINAL) --mux-tap

# A copy with one more clock wire moved must fail the check.
grade-mux-clock-wires-fault:
	mkdir -p $(MUX_WORK)
	openroad -python -exit grade/tests/clock_wires_damage.py -- $(MUX_FINAL) $(MUX_WORK)/clock_wires_bad.odb
	! openroad -python -exit grade/tests/clock_wires.py -- $(GRADE_FINAL) $(MUX_WORK)/clock_wires_bad.odb --mux-tap

# The in-memory table of taps and stub forms on release 2.0's database (runs/r29)
.PHONY: grade-mux-measure
grade-mux-measure:
	grade/mux_eco/measure.sh $(GRADE_FINAL) $(GRADE_RESULTS)/6_final.spef build/grade/mux_measure 6

# Picture of the area that release 2.1's ECO changed
.PHONY: grade-mux-picture
grade-mux-picture: grade-mux
	mkdir -p $(MUX_WORK)
	klayout -zz -rd lyt=$(MUX_OBJECTS)/klayout.lyt -rd def_file=$(MUX_RESULTS)/6_final.def \
		-rd mux=$$(openroad -python -exit grade/mux_eco/find_pin.py -- $(MUX_FINAL) 2>/dev/null | tail -n 1 | cut -d: -f1) \
		-rd tap=clock_trunk_1_net -rd root=clock_root_net -rd png=$(MUX_WORK)/mux_eco.png -r grade/mux_eco/picture.py
	convert $(MUX_WORK)/mux_eco.png -set comment "Generated by make grade-mux-picture with grade/mux_eco/picture.py" \
		-define png:exclude-chunks=date,time runs/r29_mux_eco_area.png

# Release 3.0, the compact tile
# Release 1.1's function at 889 ps in a tile of at most 18,750 um2 with 1.1's ports, edges and pin
# order (doc/plan.rst, Release 3.0). compact/config.mk is release 1.0's flow configuration with
# release 1.1's patched copy (build/eco/src), 1.x's constraints of both modes and the compact
# tile's own outline, floorplan, power grid, placement density and steps, in the variant "compact".
COMPACT_RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/compact
COMPACT_REPORTS = $(WORK_HOME)/reports/asap7/brazos_swm/compact
COMPACT_OBJECTS = $(WORK_HOME)/objects/asap7/brazos_swm/compact
COMPACT_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/compact/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=compact
COMPACT_PLACED = $(COMPACT_RESULTS)/3_place.odb
COMPACT_WORK = build/compact

# The compact tile's floorplan script is generated from compact/floorplan.toml and committed, as
# release 1.0's is; the fault target passes only if the check rejects a copy short of a line.
COMPACT_FLOORPLAN_SCRIPT = FLOW_HOME=$(FLOW_HOME) python3 compact/floorplan.py

.PHONY: compact-floorplan-script compact-floorplan-script-check compact-floorplan-script-fault

compact-floorplan-script:
	$(COMPACT_FLOORPLAN_SCRIPT)

compact-floorplan-script-check:
	$(COMPACT_FLOORPLAN_SCRIPT) --check

compact-floorplan-script-fault:
	mkdir -p $(COMPACT_WORK)
	sed '$$d' compact/floorplan_generated.tcl > $(COMPACT_WORK)/floorplan_stale.tcl
	! $(COMPACT_FLOORPLAN_SCRIPT) --check --output $(COMPACT_WORK)/floorplan_stale.tcl

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-finish
.PHONY: compact-picture compact-picture-route

compact-synth: eco-sources $(COMPACT_RESULTS)/1_1_yosys_canonicalize.rtlil
	$(COMPACT_ORFS) synth

compact-floorplan: compact-synth $(COMPACT_RESULTS)/2_1_floorplan.odb
	$(COMPACT_ORFS) floorplan

compact-place: compact-floorplan $(COMPACT_RESULTS)/3_4_place_resized.odb
	$(COMPACT_ORFS) place

compact-cts: compact-place $(COMPACT_RESULTS)/4_1_cts.odb
	$(COMPACT_ORFS) cts
	$(MAKE) --no-print-directory $(COMPACT_RESULTS)/4_2_shift_hold.done

$(COMPACT_RESULTS)/4_2_shift_hold.done: $(COMPACT_RESULTS)/4_1_cts.odb flow/shift_hold.tcl flow/legalize.tcl \
		constraints/brazos_swm_shift.sdc
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test $(COMPACT_RESULTS)/4_cts.odb -nt $(COMPACT_RESULTS)/4_1_cts.odb
	touch $@

compact-grt: compact-cts $(COMPACT_RESULTS)/5_1_grt.odb
	$(COMPACT_ORFS) grt

compact-route: compact-grt
	$(MAKE) --no-print-directory compact-scan-enable
	$(COMPACT_ORFS) route

compact-finish: compact-route
	$(COMPACT_ORFS) finish

compact-picture: compact-place
	rm -f $(COMPACT_RESULTS)/3_place.odb.def
	$(COMPACT_ORFS) 3_place.odb.def $(COMPACT_OBJECTS)/klayout.lyt
	klayout -zz -rd lyt=$(COMPACT_OBJECTS)/klayout.lyt -rd def_file=$(COMPACT_RESULTS)/3_place.odb.def \
		-rd png=$(COMPACT_REPORTS)/3_place.png -r flow/picture.py

compact-picture-route:
	test -f $(COMPACT_FINAL_RESULTS)/6_final.def
	klayout -zz -rd lyt=$(WORK_HOME)/objects/asap7/brazos_swm/compact_eco/klayout.lyt -rd def_file=$(COMPACT_FINAL_RESULTS)/6_final.def \
		-rd png=$(COMPACT_REPORTS)/6_final.png -r flow/picture.py

# A changed hook or compact input removes the result of the step that reads it, as for release 1.0.
$(COMPACT_RESULTS)/1_1_yosys_canonicalize.rtlil: flow/synth_keep.tcl
	rm -f $@

$(COMPACT_RESULTS)/2_1_floorplan.odb: compact/outline.tcl compact/floorplan.tcl compact/floorplan_generated.tcl \
		compact/pdn.tcl compact/config.mk flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl
	rm -f $@

$(COMPACT_RESULTS)/3_4_place_resized.odb: grade/place_levers.tcl flow/scan_stitch.tcl flow/scan_ports.sdc
	rm -f $@

$(COMPACT_RESULTS)/4_1_cts.odb: compact/config.mk flow/clock_tree.tcl flow/clock_repair.tcl flow/scan_restitch.tcl \
		flow/legalize.tcl flow/scan_ports.sdc
	rm -f $@

$(COMPACT_RESULTS)/5_1_grt.odb: compact/global_route.tcl compact/config.mk flow/global_route.tcl
	rm -f $@

# The compact tile's triage at 889 ps on its placement (ideal clocks, placement parasitics)
.PHONY: compact-triage-place compact-triage

compact-triage-place:
	$(MAKE) --no-print-directory triage TRIAGE_ODB=$(COMPACT_PLACED) TRIAGE_SPEF= TRIAGE_CLOCKS=ideal \
		TRIAGE=$(COMPACT_WORK)/triage_place

compact-triage:
	$(MAKE) --no-print-directory triage TRIAGE_ODB=$(COMPACT_RESULTS)/6_final.odb \
		TRIAGE_SPEF=$(COMPACT_RESULTS)/6_final.spef TRIAGE=$(COMPACT_WORK)/triage

# The compact tile through placement in CI: sign-off's early checks on its placed database, and the
# floorplan checks at the compact tile's outline and utilization window (compact/config.mk), which
# must fail on a damaged copy.
COMPACT_SIGNOFF = signoff run signoff/brazos_swm_compact.toml

.PHONY: compact-early compact-check-floorplan compact-check-floorplan-fault

compact-early: compact-place macro-views
	$(COMPACT_SIGNOFF) --early $(COMPACT_PLACED) --out build/signoff/ci_compact_early

compact-check-floorplan: compact-place
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(COMPACT_PLACED) compact/config.mk
	PLACED_ODB=$(COMPACT_PLACED) $(OPENROAD) tests/floorplan/check_placed.tcl

compact-check-floorplan-fault: compact-place
	mkdir -p $(COMPACT_WORK)
	openroad -python -exit tests/floorplan/damage.py -- $(COMPACT_PLACED) $(COMPACT_WORK)/floorplan_bad.odb
	! openroad -python -exit tests/floorplan/check_floorplan.py -- $(COMPACT_WORK)/floorplan_bad.odb compact/config.mk
	! PLACED_ODB=$(COMPACT_WORK)/floorplan_bad.odb $(OPENROAD) tests/floorplan/check_placed.tcl
	! openroad -python -exit tests/floorplan/check_floorplan.py -- $(COMPACT_PLACED) flow/config.mk

# Hand-off views of release 3.0, written as release 1.1's are, from the compact tile's final
# database with 1.x's constraints. The committed copies are in handoff/release_3_0.
COMPACT_FINAL_RESULTS ?= $(COMPACT_ECO_RESULTS)
COMPACT_FINAL ?= $(COMPACT_FINAL_RESULTS)/6_final.odb
COMPACT_HANDOFF = $(COMPACT_WORK)/handoff

.PHONY: compact-handoff compact-handoff-commit compact-pins-same compact-pins-same-fault

compact-handoff:
	test -f $(COMPACT_FINAL_RESULTS)/6_final.gds
	mkdir -p $(COMPACT_HANDOFF)
	cp $(COMPACT_FINAL_RESULTS)/6_final.gds $(COMPACT_HANDOFF)/brazos_swm.gds
	cp $(COMPACT_FINAL_RESULTS)/6_final.v $(COMPACT_HANDOFF)/brazos_swm.v
	cp $(COMPACT_FINAL_RESULTS)/6_final.spef $(COMPACT_HANDOFF)/brazos_swm.spef
	for mode in func shift; do \
		{ echo "# Copied by make compact-handoff from constraints/brazos_swm_$$mode.sdc"; \
		cat constraints/brazos_swm_$$mode.sdc; } > $(COMPACT_HANDOFF)/brazos_swm_$$mode.sdc || exit 1; \
	done
	RESULTS_DIR=$(COMPACT_FINAL_RESULTS) VIEW_LEF=$(COMPACT_HANDOFF)/brazos_swm.lef \
		openroad -exit -no_splash flow/abstract.tcl
	sed '/set_driving_cell/d' constraints/brazos_swm_func.sdc > $(COMPACT_HANDOFF)/brazos_swm_views.sdc
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(COMPACT_FINAL_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner \
		VIEW_SDC=$(COMPACT_HANDOFF)/brazos_swm_views.sdc VIEW_LIB=$(COMPACT_HANDOFF)/brazos_swm_$$corner.lib \
		openroad -exit -no_splash flow/timing_view.tcl || exit 1; \
	done
	RESULTS_DIR=$(COMPACT_FINAL_RESULTS) VIEW_DEF=$(COMPACT_HANDOFF)/brazos_swm_scan.def \
		openroad -exit -no_splash flow/scan_def.tcl
	RESULTS_DIR=$(COMPACT_FINAL_RESULTS) VIEW_CSV=$(COMPACT_HANDOFF)/brazos_swm_pins.csv \
		openroad -exit -no_splash flow/pin_list.tcl

# Release 3.0's layout and views in make signoff: the flow, the ECO stage and the views
.PHONY: compact-release

compact-release:
	$(MAKE) --no-print-directory compact-finish
	$(MAKE) --no-print-directory compact-eco
	$(MAKE) --no-print-directory compact-handoff

compact-handoff-commit:
	mkdir -p handoff/release_3_0
	cp $(addprefix $(COMPACT_HANDOFF)/,$(COMMITTED_VIEWS)) handoff/release_3_0/


# Release 3.0 keeps release 1.1's pins on the same edges in the same order, at new positions;
# the fault target passes only if a copy with two pins swapped fails the comparison.
compact-pins-same:
	python3 compact/pins_same.py handoff/release_1_1/brazos_swm_pins.csv handoff/release_3_0/brazos_swm_pins.csv

compact-pins-same-fault:
	mkdir -p $(COMPACT_WORK)
	sed -e 's/^in_valid\[0\],/SWAPPED,/' -e 's/^in_sof\[0\],/in_valid[0],/' -e 's/^SWAPPED,/in_sof[0],/' \
		handoff/release_3_0/brazos_swm_pins.csv > $(COMPACT_WORK)/pins_swapped.csv
	! cmp -s $(COMPACT_WORK)/pins_swapped.csv handoff/release_3_0/brazos_swm_pins.csv || exit 1
	! python3 compact/pins_same.py handoff/release_1_1/brazos_swm_pins.csv $(COMPACT_WORK)/pins_swapped.csv

# Timing ECO on the compact tile's routed database
# The compact flow runs no hold ECO inside detailed routing (compact/config.mk). The last setup and
# hold misses of the routed layout are repaired by release 1.1's rounds (eco/hold_repair.tcl, as in
# eco-route-trial): a functional session that hands its cells on and a shift session that routes
# the nets they touched only. A third session repairs slew and capacitance as well, on extracted
# parasitics, with the grade's stage (grade/eco_repair.tcl, functional constraints, scan_en held):
# run r34 left two pins over 320 ps at SS after routing. Then fill, the final report and the GDS
# in the variant compact_eco, which sign-off and the views read (COMPACT_FINAL_RESULTS).
COMPACT_ECO_RESULTS = $(WORK_HOME)/results/asap7/brazos_swm/compact_eco
COMPACT_ECO_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/compact/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=compact_eco
COMPACT_ECO_HOLD_MARGIN ?= 1
# The last session keeps 3 ps: after it at 1 ps, sign-off's extraction read 0.9 ps less hold at FF
# than the session's own on an input's path to its capture flop (run r34).
COMPACT_ECO_LAST_HOLD_MARGIN ?= 3
COMPACT_ECO_ROUND = $(COMPACT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_repair.tcl \
	SWM_ECO_HOLD_MARGIN=$(COMPACT_ECO_HOLD_MARGIN) \
	SWM_ECO_SPEF=$(COMPACT_ECO_RESULTS)/5_2_0_detail_route.spef \
	SWM_ECO_STATE=$(COMPACT_ECO_RESULTS)/5_2_eco_state.tcl

.PHONY: compact-eco

$(COMPACT_ECO_RESULTS)/5_2_route.odb: $(COMPACT_RESULTS)/5_2_route.odb eco/hold_repair.tcl eco/incremental.tcl \
		compact/trunk_rule.tcl grade/eco_repair.tcl
	mkdir -p $(COMPACT_ECO_RESULTS) $(WORK_HOME)/objects/asap7/brazos_swm/compact_eco
	cp -r $(COMPACT_OBJECTS)/. $(WORK_HOME)/objects/asap7/brazos_swm/compact_eco/
	cp $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_RESULTS)/1_synth.sdc $(COMPACT_RESULTS)/5_1_grt.sdc $(COMPACT_ECO_RESULTS)/
	cp $(COMPACT_RESULTS)/5_2_route.odb $(COMPACT_ECO_RESULTS)/5_2_0_detail_route.odb
	rm -f $(COMPACT_ECO_RESULTS)/5_2_0_detail_route.spef $(COMPACT_ECO_RESULTS)/5_2_eco_state.tcl
	$(COMPACT_ECO_ROUND) RUN_LOG_NAME_STEM=5_2_1_eco_func SWM_ECO_MODE=func SWM_ECO_ROUTE=0 \
		SWM_ECO_INPUT=$(COMPACT_ECO_RESULTS)/5_2_0_detail_route.odb \
		SWM_ECO_OUTPUT=$(COMPACT_ECO_RESULTS)/5_2_1_eco_func.odb
	$(COMPACT_ECO_ROUND) RUN_LOG_NAME_STEM=5_2_2_eco_shift SWM_ECO_MODE=shift SWM_ECO_ROUTE=1 \
		SWM_ECO_INPUT=$(COMPACT_ECO_RESULTS)/5_2_1_eco_func.odb \
		SWM_ECO_OUTPUT=$(COMPACT_ECO_RESULTS)/5_2_2_eco_shift.odb
	$(COMPACT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/compact/trunk_rule.tcl RUN_LOG_NAME_STEM=5_2_3_trunk_rule \
		SWM_FLOW_DIR=$(CURDIR)/flow SWM_PROJECT_DIR=$(CURDIR) \
		SWM_ECO_IN=$(COMPACT_ECO_RESULTS)/5_2_2_eco_shift.odb SWM_ECO_OUT=$(COMPACT_ECO_RESULTS)/5_2_3_trunk_rule.odb
	$(COMPACT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/grade/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_4_eco_slew \
		SWM_FLOW_DIR=$(CURDIR)/flow SWM_PROJECT_DIR=$(CURDIR) SWM_ECO_HOLD_MARGIN=$(COMPACT_ECO_LAST_HOLD_MARGIN) \
		SWM_ECO_SETUP_MARGIN=0 SWM_ECO_IN=$(COMPACT_ECO_RESULTS)/5_2_3_trunk_rule.odb \
		SWM_ECO_SPEF=$(COMPACT_ECO_RESULTS)/5_2_3_trunk_rule.spef SWM_ECO_OUT=$(COMPACT_ECO_RESULTS)/5_2_route.odb \
		SWM_ECO_SDC=$(CURDIR)/constraints/brazos_swm_func.sdc

$(COMPACT_ECO_RESULTS)/6_final.gds: $(COMPACT_ECO_RESULTS)/5_2_route.odb
	$(COMPACT_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(COMPACT_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(COMPACT_ECO_ORFS) do-gds

compact-eco: compact-finish $(COMPACT_ECO_RESULTS)/6_final.gds

# Sign-off of release 3.0 and the project's scripts on its final database: the bank-pair probe and
# the four-state reset run on release 1.1's copy, the scan shift and the reset-X run on its netlist,
# the floorplan and placement checks at the compact tile's settings, the reset tree, the SLVT share,
# the known risks, the pin order against release 1.1, and the clock-tree check at SS, TT and FF in
# both modes.
COMPACT_NETLIST = build/netlist/compact_6_final.v

.PHONY: compact-signoff compact-final-scripts

compact-signoff: macro-views compact-handoff
	$(COMPACT_SIGNOFF) --release

compact-final-scripts: eco-sources
	python3 tests/dprobe/dprobe.py --source $(ECO_SRC) --work $(COMPACT_WORK)/dprobe
	python3 tests/reset_x/reset_x.py --source $(ECO_SRC) --work $(COMPACT_WORK)/reset_x
	$(MAKE) --no-print-directory reset-x-netlist scan-shift NETLIST_ODB=$(COMPACT_FINAL) NETLIST=$(COMPACT_NETLIST)
	PLACED_ODB=$(COMPACT_FINAL) $(OPENROAD) tests/floorplan/check_placed.tcl
	openroad -python -exit tests/floorplan/check_floorplan.py -- $(COMPACT_FINAL) compact/config.mk
	RESET_ODB=$(COMPACT_FINAL) $(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	openroad -python -exit tests/layout/cell_mix.py -- $(COMPACT_FINAL)
	$(MAKE) --no-print-directory known-risks FINAL=$(COMPACT_FINAL) RESULTS=$(COMPACT_FINAL_RESULTS) \
		RISKS=$(COMPACT_WORK)/risks
	$(MAKE) --no-print-directory compact-pins-same compact-pins-same-fault
	$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$(COMPACT_FINAL) CLOCK_SPEF=$(COMPACT_FINAL_RESULTS)/6_final.spef

# Slew of the scan_en tree at SS before routing, on the compact tile's global routes unless told
# otherwise (SCAN_EN_ODB=$(COMPACT_RESULTS)/4_cts.odb after the tree, or a final database with
# SCAN_EN_SPEF, where no margin is kept). On release 1.0, the grade and r27's layout the routed
# worst came 14.7 ps under, 18.4 ps under and 13.0 ps over the global-route figure, so 15 ps is kept.
# compact-scan-enable-fault passes only if the check fails at a limit of 10 ps.
SCAN_EN_ODB ?= $(COMPACT_RESULTS)/5_1_grt.odb
SCAN_EN_SPEF ?=
SCAN_EN_MARGIN_PS ?= $(if $(SCAN_EN_SPEF),0,15)
SCAN_EN_CHECK = SCAN_EN_ODB=$(SCAN_EN_ODB) $(if $(SCAN_EN_SPEF),SCAN_EN_SPEF=$(SCAN_EN_SPEF)) \
	SCAN_EN_MARGIN_PS=$(SCAN_EN_MARGIN_PS) $(OPENROAD) tests/layout/scan_enable.tcl

.PHONY: compact-scan-enable compact-scan-enable-fault

compact-scan-enable:
	$(SCAN_EN_CHECK)

compact-scan-enable-fault: SCAN_EN_MARGIN_PS = 0
compact-scan-enable-fault:
	test -f $(SCAN_EN_ODB)
	! SCAN_EN_LIMIT_PS=10 $(SCAN_EN_CHECK)

# Static IR drop before routing
# PSM on a placed database, scaled by release 1.0's sign-off drop (1.42% VDD, 1.37% VSS) over PSM on
# 1.0's database of the same stage. The 2% limit fails; the targets are reported, and fail too with
# --strict in IR_ESTIMATE_ARGS.
IR_ODB ?= $(COMPACT_PLACED)
IR_ESTIMATE_ARGS ?= --target-vdd 1.42 --target-vss 1.37

.PHONY: compact-ir-estimate compact-ir-estimate-fault

compact-ir-estimate: macro-views place compact-place
	python3 tests/layout/ir_estimate.py $(IR_ODB) $(IR_ESTIMATE_ARGS)

# A missing database and an unreachable limit must both fail.
compact-ir-estimate-fault: macro-views place
	! python3 tests/layout/ir_estimate.py build/ir_estimate/missing.odb
	! python3 tests/layout/ir_estimate.py $(WORK_HOME)/results/asap7/brazos_swm/base/3_place.odb --limit 0.01

include eco/reset/reset.mk
include eco/reset/view.mk
