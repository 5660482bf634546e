# Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 3.0.1: the core-reset change
# Each is the release of the same first two digits with one logic change in
# the APB block's core side, made by ECO on that release's final database
# (eco/reset/reset_eco.tcl). The patched copies of the sources are
# build/reset/src_1_0 (release 1.0's), src_1_1 (release 1.1's, which 3.0
# shares) and src_2_0 (the grade's), each with the bench's reset_window cases in the run
# reset_in_command.
RESET_WORK = build/reset
RESET_CELLS = $(RESET_WORK)/patch/cells.tcl
RESET_RELEASES = 1_0_1 1_1_1 2_0_1 2_1_1 3_0_1

.PHONY: reset-sources reset-cells reset-bench reset-bench-fault

# Two makes in one build folder take turns here (flock), since both would rewrite the same copies.
define RESET_COPY
	rm -rf $(RESET_WORK)/patched/$(1) && mkdir -p $(RESET_WORK)/patched/$(1) $(RESET_WORK)/$(1)
	cp -r $(2) $(RESET_WORK)/patched/$(1)/
	patch -p1 -s -d $(RESET_WORK)/patched/$(1) --no-backup-if-mismatch < $(3)
	python3 eco/reset/design_json.py $(RESET_WORK)/patched/$(1)/design.json "$(4)" $(RESET_WORK)/$(1)/
	rsync -rc --delete $(RESET_WORK)/patched/$(1)/ $(RESET_WORK)/$(1)/
endef

reset-sources: eco-sources grade-sources
	mkdir -p $(RESET_WORK)
	flock $(RESET_WORK)/sources.lock $(MAKE) --no-print-directory reset-copies

.PHONY: reset-copies
reset-copies:
	$(call RESET_COPY,src_1_0,rtl tb model design.json,eco/reset/reset_1_0.patch,)
	$(call RESET_COPY,src_1_1,$(ECO_SRC)/.,eco/reset/reset_1_1.patch,$(ECO_SRC)/)
	$(call RESET_COPY,src_2_0,$(GRADE_SRC)/.,eco/reset/reset_1_1.patch,$(GRADE_SRC)/)

$(RESET_CELLS): eco/reset/reset_patch.v eco/reset/reset_cells.py eco/patch_cells.py
	python3 eco/reset/reset_cells.py eco/reset/reset_patch.v $@

reset-cells: $(RESET_CELLS)

# The bench run reset_in_command, which holds the reset_window cases, on every copy at 889 and
# 833 ps, and on the copies without the change, where it must fail
reset-bench: reset-sources
	status=0; for copy in src_1_0 src_1_1 src_2_0; do for period in 0.889 0.833; do \
		tb/run_local.sh --src $(RESET_WORK)/$$copy --period $$period reset_in_command || status=1; \
	done; done; exit $$status

reset-bench-fault: reset-sources
	for copy in src_1_0 src_1_1; do \
		rm -rf $(RESET_WORK)/fault_$$copy && cp -r $(RESET_WORK)/$$copy $(RESET_WORK)/fault_$$copy; \
		base=$$(test $$copy = src_1_0 && echo rtl || echo $(ECO_SRC)/rtl); \
		cp $$base/swm_apb.sv $(RESET_WORK)/fault_$$copy/rtl/swm_apb.sv; \
		! tb/run_local.sh --src $(RESET_WORK)/fault_$$copy --period 0.889 reset_in_command || exit 1; \
	done

# One release
# $(1) tag, $(2) source copy, $(3) ORFS configuration, $(4) start variant, $(5) constraints folder,
# $(6) global-route settings, $(7) variant whose synthesis equivalence reads, $(8) clk_core period in ns,
# $(9) mux for release 2.1's wiring change on 2.0.1's final database in place of the ECO,
# $(10) listed where release 2.0's clock-tree miss stays listed (signoff/pending)
define RESET_RELEASE
RESET_RESULTS_$(1) = $$(WORK_HOME)/results/asap7/brazos_swm/reset_$(1)
RESET_START_$(1) = $$(WORK_HOME)/results/asap7/brazos_swm/$(4)
RESET_ORFS_$(1) = $$(MAKE) --no-print-directory -j 1 -C $$(FLOW_HOME) \
	DESIGN_CONFIG=$$(CURDIR)/$(3) WORK_HOME=$$(WORK_HOME) FLOW_VARIANT=reset_$(1)
RESET_RUN_$(1) = $$(RESET_ORFS_$(1)) run SWM_FLOW_DIR=$$(CURDIR)/flow SWM_PROJECT_DIR=$$(CURDIR)
RESET_HANDOFF_$(1) = $$(RESET_WORK)/handoff_$(1)
RESET_SIGNOFF_$(1) = signoff run signoff/reset/release_$(1).toml

.PHONY: reset-synth-$(1) reset-eco-$(1) reset-handoff-$(1) reset-handoff-commit-$(1) reset-signoff-$(1)
.PHONY: reset-final-scripts-$(1) reset-picture-$(1)

# The changed copy is synthesized in the variant for equivalence. A variant that shares another's
# synthesis takes the start's objects (the flow's copies of the views) for its last steps.
reset-synth-$(1): reset-sources
	mkdir -p $$(RESET_RESULTS_$(1)) $$(WORK_HOME)/objects/asap7/brazos_swm/reset_$(1)
	$$(if $$(filter $(1),$(7)),$$(RESET_ORFS_$(1)) synth VERILOG_FILES="$$(addprefix $$(CURDIR)/$(2)/rtl/,\
		$$(sort $$(notdir $$(wildcard $(2)/rtl/*_pkg.sv))) \
		$$(sort $$(notdir $$(filter-out %_pkg.sv,$$(wildcard $(2)/rtl/*.sv)))))",\
		cp -r $$(WORK_HOME)/objects/asap7/brazos_swm/$(4)/. $$(WORK_HOME)/objects/asap7/brazos_swm/reset_$(1)/)

ifeq ($(9),mux)
$$(RESET_RESULTS_$(1))/5_route.odb: $$(RESET_RESULTS_2_0_1)/6_final.odb grade/mux_eco/eco_wire.py grade/mux_eco/find.py
	mkdir -p $$(RESET_RESULTS_$(1)) $$(RESET_WORK)
	cp $$(RESET_RESULTS_2_0_1)/5_route.sdc $$(RESET_RESULTS_$(1))/5_route.sdc
	openroad -python -exit grade/mux_eco/eco_wire.py -- $$(RESET_RESULTS_2_0_1)/6_final.odb \
		$$(RESET_RESULTS_$(1))/eco_wire.odb $$(RESET_WORK)/eco_wire_$(1).txt --stub=$$(MUX_STUB)
	mv $$(RESET_RESULTS_$(1))/eco_wire.odb $$@
else
$$(RESET_RESULTS_$(1))/5_route.odb: $$(RESET_START_$(1))/6_final.odb $$(RESET_CELLS) eco/reset/reset_eco.tcl \
		eco/incremental.tcl $(6)
	mkdir -p $$(RESET_RESULTS_$(1))
	cp $$(RESET_START_$(1))/5_route.sdc $$(RESET_RESULTS_$(1))/5_route.sdc
	$$(RESET_RUN_$(1)) RUN_SCRIPT=$$(CURDIR)/eco/reset/reset_eco.tcl RUN_LOG_NAME_STEM=eco_1_logic \
		SWM_ECO_START=$$(RESET_START_$(1))/6_final.odb SWM_ECO_CELLS=$$(CURDIR)/$$(RESET_CELLS) \
		SWM_ECO_GRT=$$(CURDIR)/$(6) SWM_ECO_OUT=$$(RESET_RESULTS_$(1))/eco_1_logic.odb
	cp $$(RESET_RESULTS_$(1))/eco_1_logic.odb $$@
endif

# The flow's last steps, fill, the final report and the GDS
$$(RESET_RESULTS_$(1))/6_final.gds: $$(RESET_RESULTS_$(1))/5_route.odb
	$$(RESET_ORFS_$(1)) do-finish
	$$(RESET_ORFS_$(1)) do-gds

reset-eco-$(1): reset-synth-$(1) $$(RESET_RESULTS_$(1))/6_final.gds

reset-handoff-$(1): $$(RESET_RESULTS_$(1))/6_final.gds
	mkdir -p $$(RESET_HANDOFF_$(1))
	cp $$(RESET_RESULTS_$(1))/6_final.gds $$(RESET_HANDOFF_$(1))/brazos_swm.gds
	cp $$(RESET_RESULTS_$(1))/6_final.v $$(RESET_HANDOFF_$(1))/brazos_swm.v
	cp $$(RESET_RESULTS_$(1))/6_final.spef $$(RESET_HANDOFF_$(1))/brazos_swm.spef
	for mode in func shift; do \
		{ echo "# Copied by make reset-handoff-$(1) from $(5)/brazos_swm_$$$$mode.sdc"; \
		cat $(5)/brazos_swm_$$$$mode.sdc; } > $$(RESET_HANDOFF_$(1))/brazos_swm_$$$$mode.sdc || exit 1; \
	done
	RESULTS_DIR=$$(RESET_RESULTS_$(1)) VIEW_LEF=$$(RESET_HANDOFF_$(1))/brazos_swm.lef \
		openroad -exit -no_splash flow/abstract.tcl
	sed '/set_driving_cell/d' $(5)/brazos_swm_func.sdc > $$(RESET_HANDOFF_$(1))/brazos_swm_views.sdc
	for corner in $$(VIEW_CORNERS); do \
		RESULTS_DIR=$$(RESET_RESULTS_$(1)) PLATFORM_DIR=$$(PLATFORM_DIR) VIEW_CORNER=$$$$corner \
		VIEW_SDC=$$(RESET_HANDOFF_$(1))/brazos_swm_views.sdc VIEW_LIB=$$(RESET_HANDOFF_$(1))/brazos_swm_$$$$corner.lib \
		openroad -exit -no_splash flow/timing_view.tcl || exit 1; \
	done
	RESULTS_DIR=$$(RESET_RESULTS_$(1)) VIEW_DEF=$$(RESET_HANDOFF_$(1))/brazos_swm_scan.def \
		openroad -exit -no_splash flow/scan_def.tcl
	RESULTS_DIR=$$(RESET_RESULTS_$(1)) VIEW_CSV=$$(RESET_HANDOFF_$(1))/brazos_swm_pins.csv \
		openroad -exit -no_splash flow/pin_list.tcl

# Picture of the changed area, with the nets that the ECO's stages rerouted, for the run record
reset-picture-$(1): $$(RESET_RESULTS_$(1))/6_final.gds
	mkdir -p $$(RESET_WORK)/picture_$(1)
	cat $$(WORK_HOME)/logs/asap7/brazos_swm/reset_$(1)/eco_*.log | sed -n 's/^ECO: [0-9]* of [0-9]* nets rerouted: //p' \
		| tr ' ' '\n' | sort -u > $$(RESET_WORK)/picture_$(1)/rerouted.txt
	klayout -zz -rd lyt=$$(WORK_HOME)/objects/asap7/brazos_swm/reset_$(1)/klayout.lyt \
		-rd def_file=$$(RESET_RESULTS_$(1))/6_final.def -rd nets=$$(RESET_WORK)/picture_$(1)/rerouted.txt \
		-rd prefixes="eco_reset_ u_apb.u_reset_view_sync u_apb.reset_view_seen" \
		-rd png=$$(RESET_WORK)/picture_$(1)/eco.png -r eco/picture_eco.py
	convert $$(RESET_WORK)/picture_$(1)/eco.png -resize 50% \
		-set comment "Generated by make reset-picture-$(1) with eco/picture_eco.py" \
		-define png:exclude-chunks=date,time runs/r36_reset_eco_area_$(1).png

reset-handoff-commit-$(1):
	mkdir -p handoff/release_$(1)
	cp $$(addprefix $$(RESET_HANDOFF_$(1))/,$$(COMMITTED_VIEWS)) handoff/release_$(1)/

reset-signoff-$(1): macro-views reset-handoff-$(1)
	$$(RESET_SIGNOFF_$(1)) --release

# The project's scripts: the four-state reset run on the changed RTL, and on the final database
# the scan shift and the four-state reset run on its netlist, the floorplan and placement checks
# (the grade's with release 1.0's settings, which its configuration includes, as make
# grade-final-scripts does), the reset tree, the SLVT share and the clock tree
reset-final-scripts-$(1):
	python3 tests/reset_x/reset_x.py --source $(2) --period-ns $(8) --work $$(RESET_WORK)/reset_x_$(1)
	$$(MAKE) --no-print-directory reset-x-netlist scan-shift NETLIST_ODB=$$(RESET_RESULTS_$(1))/6_final.odb \
		NETLIST=build/netlist/reset_$(1)_6_final.v
	PLACED_ODB=$$(RESET_RESULTS_$(1))/6_final.odb $$(OPENROAD) tests/floorplan/check_placed.tcl
	openroad -python -exit tests/floorplan/check_floorplan.py -- $$(RESET_RESULTS_$(1))/6_final.odb \
		$$(if $$(filter grade/config.mk,$(3)),flow/config.mk,$(3))
	RESET_ODB=$$(RESET_RESULTS_$(1))/6_final.odb $$(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	openroad -python -exit tests/layout/cell_mix.py -- $$(RESET_RESULTS_$(1))/6_final.odb
ifeq ($(10),listed)
	$$(MAKE) --no-print-directory grade-clock-tree-listed GRADE_FINAL=$$(RESET_RESULTS_$(1))/6_final.odb \
		GRADE_RESULTS=$$(RESET_RESULTS_$(1)) LISTED_LOG=$$(RESET_WORK)/clock_tree_$(1).log
else
	$$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$$(RESET_RESULTS_$(1))/6_final.odb \
		CLOCK_SPEF=$$(RESET_RESULTS_$(1))/6_final.spef
endif
endef

$(eval $(call RESET_RELEASE,1_0_1,$(RESET_WORK)/src_1_0,flow/config.mk,base,constraints,flow/global_route.tcl,1_0_1,0.889))
$(eval $(call RESET_RELEASE,1_1_1,$(RESET_WORK)/src_1_1,flow/config.mk,eco,constraints,flow/global_route.tcl,1_1_1,0.889))
$(eval $(call RESET_RELEASE,2_0_1,$(RESET_WORK)/src_2_0,grade/config.mk,grade,grade/constraints,flow/global_route.tcl,2_0_1,0.833,,listed))
$(eval $(call RESET_RELEASE,2_1_1,$(RESET_WORK)/src_2_0,grade/config.mk,grade_mux,grade/constraints,flow/global_route.tcl,2_0_1,0.833,mux))
$(eval $(call RESET_RELEASE,3_0_1,$(RESET_WORK)/src_1_1,compact/config.mk,compact_eco,constraints,compact/global_route.tcl,1_1_1,0.889))

# Source checks of the changed copies in CI: lock, design, the bench, coverage and mutants under
# the configurations of 1.1.1 (889 ps) and 2.0.1 (833 ps)
.PHONY: reset-ci-sources
reset-ci-sources: reset-sources macro-views
	signoff run signoff/reset/release_1_1_1.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_reset_1_1_1
	signoff run signoff/reset/release_2_0_1.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_reset_2_0_1

# The releases in make signoff: the three syntheses side by side, then each release's ECO, views,
# sign-off with --release and scripts, three releases at a time. 2.1.1 starts from 2.0.1's final
# database, so it waits for 2.0.1.
.PHONY: reset-release $(addprefix reset-one-,$(RESET_RELEASES))
reset-release: macro-views reset-sources reset-cells
	$(MAKE) --no-print-directory -j 3 reset-synth-1_0_1 reset-synth-1_1_1 reset-synth-2_0_1
	$(MAKE) --no-print-directory -j 3 --output-sync=target reset-one-1_0_1 reset-one-2_0_1 reset-one-3_0_1
	$(MAKE) --no-print-directory -j 2 --output-sync=target reset-one-1_1_1 reset-one-2_1_1

$(addprefix reset-one-,$(RESET_RELEASES)): reset-one-%:
	$(MAKE) --no-print-directory reset-eco-$*
	$(MAKE) --no-print-directory reset-handoff-$*
	$(RESET_SIGNOFF_$*) --release
	$(MAKE) --no-print-directory reset-final-scripts-$*
