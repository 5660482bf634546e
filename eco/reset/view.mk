# Releases 1.0.2, 1.1.2, 2.0.2, 2.1.2 and 3.0.2: the reset-view change
# Each is the core-reset release of the same first two digits with one more
# logic change in the APB block, made by ECO on that release's final database
# (eco/reset/view_eco.tcl). The changed copies of the sources are
# build/view/src_1_0, src_1_1 and src_2_0, made from the core-reset copies,
# each with the bench's reset_twice cases in the run reset_in_command.
VIEW_WORK = build/view
VIEW_CELLS = $(VIEW_WORK)/patch/cells.tcl
VIEW_RELEASES = 1_0_2 1_1_2 2_0_2 2_1_2 3_0_2

.PHONY: view-sources view-copies view-cells view-bench view-bench-fault

view-sources: reset-sources
	mkdir -p $(VIEW_WORK)
	flock $(VIEW_WORK)/sources.lock $(MAKE) --no-print-directory view-copies

# Copies as make reset-sources makes them, from the core-reset copies
define VIEW_COPY
	rm -rf $(VIEW_WORK)/patched/$(1) && mkdir -p $(VIEW_WORK)/patched/$(1) $(VIEW_WORK)/$(1)
	cp -r $(RESET_WORK)/$(1)/. $(VIEW_WORK)/patched/$(1)/
	patch -p1 -s -d $(VIEW_WORK)/patched/$(1) --no-backup-if-mismatch < $(2)
	python3 eco/reset/design_json.py $(VIEW_WORK)/patched/$(1)/design.json $(RESET_WORK)/$(1)/ $(VIEW_WORK)/$(1)/
	rsync -rc --delete $(VIEW_WORK)/patched/$(1)/ $(VIEW_WORK)/$(1)/
endef

view-copies:
	$(call VIEW_COPY,src_1_0,eco/reset/view_1_0.patch)
	$(call VIEW_COPY,src_1_1,eco/reset/view_1_1.patch)
	$(call VIEW_COPY,src_2_0,eco/reset/view_1_1.patch)

$(VIEW_CELLS): eco/reset/view_patch.v eco/reset/view_cells.py eco/reset/reset_cells.py eco/patch_cells.py
	python3 eco/reset/view_cells.py eco/reset/view_patch.v $@

view-cells: $(VIEW_CELLS)

# The bench run reset_in_command, which holds the reset_window and reset_twice cases, on every
# copy at 889 and 833 ps, and on the copies with the core-reset change alone, where it must fail
view-bench: view-sources
	status=0; for copy in src_1_0 src_1_1 src_2_0; do for period in 0.889 0.833; do \
		tb/run_local.sh --src $(VIEW_WORK)/$$copy --period $$period reset_in_command || status=1; \
	done; done; exit $$status

view-bench-fault: view-sources
	for copy in src_1_0 src_1_1 src_2_0; do \
		rm -rf $(VIEW_WORK)/fault_$$copy && cp -r $(VIEW_WORK)/$$copy $(VIEW_WORK)/fault_$$copy; \
		cp $(RESET_WORK)/$$copy/rtl/*.sv $(VIEW_WORK)/fault_$$copy/rtl/; \
		! tb/run_local.sh --src $(VIEW_WORK)/fault_$$copy --period 0.889 reset_in_command || exit 1; \
	done

# The core's handling of a glitch on the view, which zero-delay simulation of the whole block
# never makes: tests/reset_view/view_glitch_tb.sv drives swm_apb alone, on every copy and on a copy
# whose core takes the view at one edge, where it must fail
.PHONY: view-glitch view-glitch-fault
VIEW_GLITCH_RUN = iverilog -g2012 -o $(2)/sim $(1)/swm_pkg.sv $(1)/swm_sync.sv $(1)/swm_apb.sv \
	tests/reset_view/view_glitch_tb.sv && vvp -n $(2)/sim | tee $(2)/sim.log && grep -qx 'VIEW GLITCH PASS' $(2)/sim.log

view-glitch: view-sources
	for copy in src_1_0 src_1_1 src_2_0; do \
		mkdir -p $(VIEW_WORK)/glitch_$$copy && $(call VIEW_GLITCH_RUN,$(VIEW_WORK)/$$copy/rtl,$(VIEW_WORK)/glitch_$$copy) || exit 1; \
	done

view-glitch-fault: view-sources
	rm -rf $(VIEW_WORK)/glitch_fault && mkdir -p $(VIEW_WORK)/glitch_fault/rtl
	cp $(VIEW_WORK)/src_1_1/rtl/swm_pkg.sv $(VIEW_WORK)/src_1_1/rtl/swm_sync.sv $(VIEW_WORK)/glitch_fault/rtl/
	sed 's/if (reset_view && reset_view_last) begin/if (reset_view) begin/' $(VIEW_WORK)/src_1_1/rtl/swm_apb.sv \
		> $(VIEW_WORK)/glitch_fault/rtl/swm_apb.sv
	! cmp -s $(VIEW_WORK)/src_1_1/rtl/swm_apb.sv $(VIEW_WORK)/glitch_fault/rtl/swm_apb.sv
	! { $(call VIEW_GLITCH_RUN,$(VIEW_WORK)/glitch_fault/rtl,$(VIEW_WORK)/glitch_fault); }

# One release
# $(1) tag, $(2) source copy, $(3) ORFS configuration, $(4) start variant, $(5) constraints folder,
# $(6) global-route settings, $(7) variant whose synthesis equivalence reads, $(8) clk_core period in ns,
# $(9) mux for release 2.1's wiring change on 2.0.2's final database in place of the ECO,
# $(10) listed where release 2.0's clock-tree miss stays listed (signoff/pending)
define VIEW_RELEASE
VIEW_RESULTS_$(1) = $$(WORK_HOME)/results/asap7/brazos_swm/view_$(1)
VIEW_START_$(1) = $$(WORK_HOME)/results/asap7/brazos_swm/$(4)
VIEW_ORFS_$(1) = $$(MAKE) --no-print-directory -j 1 -C $$(FLOW_HOME) \
	DESIGN_CONFIG=$$(CURDIR)/$(3) WORK_HOME=$$(WORK_HOME) FLOW_VARIANT=view_$(1)
VIEW_RUN_$(1) = $$(VIEW_ORFS_$(1)) run SWM_FLOW_DIR=$$(CURDIR)/flow SWM_PROJECT_DIR=$$(CURDIR)
VIEW_HANDOFF_$(1) = $$(VIEW_WORK)/handoff_$(1)
VIEW_SIGNOFF_$(1) = signoff run signoff/view/release_$(1).toml

.PHONY: view-synth-$(1) view-eco-$(1) view-handoff-$(1) view-handoff-commit-$(1)
.PHONY: view-final-scripts-$(1) view-picture-$(1)

view-synth-$(1): view-sources
	mkdir -p $$(VIEW_RESULTS_$(1)) $$(WORK_HOME)/objects/asap7/brazos_swm/view_$(1)
	$$(if $$(filter $(1),$(7)),$$(VIEW_ORFS_$(1)) synth VERILOG_FILES="$$(addprefix $$(CURDIR)/$(2)/rtl/,\
		$$(sort $$(notdir $$(wildcard $(2)/rtl/*_pkg.sv))) \
		$$(sort $$(notdir $$(filter-out %_pkg.sv,$$(wildcard $(2)/rtl/*.sv)))))",\
		cp -r $$(WORK_HOME)/objects/asap7/brazos_swm/$(4)/. $$(WORK_HOME)/objects/asap7/brazos_swm/view_$(1)/)

ifeq ($(9),mux)
$$(VIEW_RESULTS_$(1))/5_route.odb: $$(VIEW_RESULTS_2_0_2)/6_final.odb grade/mux_eco/eco_wire.py grade/mux_eco/find.py \
		eco/reset/view_vt.tcl
	mkdir -p $$(VIEW_RESULTS_$(1)) $$(VIEW_WORK)
	cp $$(VIEW_RESULTS_2_0_2)/5_route.sdc $$(VIEW_RESULTS_$(1))/5_route.sdc
	openroad -python -exit grade/mux_eco/eco_wire.py -- $$(VIEW_RESULTS_2_0_2)/6_final.odb \
		$$(VIEW_RESULTS_$(1))/eco_wire.odb $$(VIEW_WORK)/eco_wire_$(1).txt --stub=$$(MUX_STUB)
	SWM_VT_IN=$$(VIEW_RESULTS_$(1))/eco_wire.odb SWM_VT_OUT=$$(VIEW_RESULTS_$(1))/eco_vt.odb \
		openroad -exit -no_splash eco/reset/view_vt.tcl | tee $$(VIEW_WORK)/eco_vt_$(1).txt
	rm $$(VIEW_RESULTS_$(1))/eco_wire.odb
	mv $$(VIEW_RESULTS_$(1))/eco_vt.odb $$@
else
$$(VIEW_RESULTS_$(1))/5_route.odb: $$(VIEW_START_$(1))/6_final.odb $$(VIEW_CELLS) eco/reset/view_eco.tcl \
		eco/reset/patch_eco.tcl eco/incremental.tcl $(6)
	mkdir -p $$(VIEW_RESULTS_$(1))
	cp $$(VIEW_START_$(1))/5_route.sdc $$(VIEW_RESULTS_$(1))/5_route.sdc
	$$(VIEW_RUN_$(1)) RUN_SCRIPT=$$(CURDIR)/eco/reset/view_eco.tcl RUN_LOG_NAME_STEM=eco_1_logic \
		SWM_ECO_START=$$(VIEW_START_$(1))/6_final.odb SWM_ECO_CELLS=$$(CURDIR)/$$(VIEW_CELLS) \
		SWM_ECO_GRT=$$(CURDIR)/$(6) SWM_ECO_OUT=$$(VIEW_RESULTS_$(1))/eco_1_logic.odb
	cp $$(VIEW_RESULTS_$(1))/eco_1_logic.odb $$@
endif

$$(VIEW_RESULTS_$(1))/6_final.gds: $$(VIEW_RESULTS_$(1))/5_route.odb
	$$(VIEW_ORFS_$(1)) do-finish
	$$(VIEW_ORFS_$(1)) do-gds

view-eco-$(1): view-synth-$(1) $$(VIEW_RESULTS_$(1))/6_final.gds

view-handoff-$(1): $$(VIEW_RESULTS_$(1))/6_final.gds
	mkdir -p $$(VIEW_HANDOFF_$(1))
	cp $$(VIEW_RESULTS_$(1))/6_final.gds $$(VIEW_HANDOFF_$(1))/brazos_swm.gds
	cp $$(VIEW_RESULTS_$(1))/6_final.v $$(VIEW_HANDOFF_$(1))/brazos_swm.v
	cp $$(VIEW_RESULTS_$(1))/6_final.spef $$(VIEW_HANDOFF_$(1))/brazos_swm.spef
	for mode in func shift; do \
		{ echo "# Copied by make view-handoff-$(1) from $(5)/brazos_swm_$$$$mode.sdc"; \
		cat $(5)/brazos_swm_$$$$mode.sdc; } > $$(VIEW_HANDOFF_$(1))/brazos_swm_$$$$mode.sdc || exit 1; \
	done
	RESULTS_DIR=$$(VIEW_RESULTS_$(1)) VIEW_LEF=$$(VIEW_HANDOFF_$(1))/brazos_swm.lef \
		openroad -exit -no_splash flow/abstract.tcl
	sed '/set_driving_cell/d' $(5)/brazos_swm_func.sdc > $$(VIEW_HANDOFF_$(1))/brazos_swm_views.sdc
	for corner in $$(VIEW_CORNERS); do \
		RESULTS_DIR=$$(VIEW_RESULTS_$(1)) PLATFORM_DIR=$$(PLATFORM_DIR) VIEW_CORNER=$$$$corner \
		VIEW_SDC=$$(VIEW_HANDOFF_$(1))/brazos_swm_views.sdc VIEW_LIB=$$(VIEW_HANDOFF_$(1))/brazos_swm_$$$$corner.lib \
		openroad -exit -no_splash flow/timing_view.tcl || exit 1; \
	done
	RESULTS_DIR=$$(VIEW_RESULTS_$(1)) VIEW_DEF=$$(VIEW_HANDOFF_$(1))/brazos_swm_scan.def \
		openroad -exit -no_splash flow/scan_def.tcl
	RESULTS_DIR=$$(VIEW_RESULTS_$(1)) VIEW_CSV=$$(VIEW_HANDOFF_$(1))/brazos_swm_pins.csv \
		openroad -exit -no_splash flow/pin_list.tcl

view-picture-$(1): $$(VIEW_RESULTS_$(1))/6_final.gds
	mkdir -p $$(VIEW_WORK)/picture_$(1)
	cat $$(WORK_HOME)/logs/asap7/brazos_swm/view_$(1)/eco_*.log | sed -n 's/^ECO: [0-9]* of [0-9]* nets rerouted: //p' \
		| tr ' ' '\n' | sort -u > $$(VIEW_WORK)/picture_$(1)/rerouted.txt
	klayout -zz -rd lyt=$$(WORK_HOME)/objects/asap7/brazos_swm/view_$(1)/klayout.lyt \
		-rd def_file=$$(VIEW_RESULTS_$(1))/6_final.def -rd nets=$$(VIEW_WORK)/picture_$(1)/rerouted.txt \
		-rd prefixes="eco_view_ u_apb.reset_view_last u_apb.u_reset_view_sync u_apb.reset_view_seen" \
		-rd png=$$(VIEW_WORK)/picture_$(1)/eco.png -r eco/picture_eco.py
	convert $$(VIEW_WORK)/picture_$(1)/eco.png -resize 50% \
		-set comment "Generated by make view-picture-$(1) with eco/picture_eco.py" \
		-define png:exclude-chunks=date,time runs/r37_view_eco_area_$(1).png

view-handoff-commit-$(1):
	mkdir -p handoff/release_$(1)
	cp $$(addprefix $$(VIEW_HANDOFF_$(1))/,$$(COMMITTED_VIEWS)) handoff/release_$(1)/

# The project's scripts, as make reset-final-scripts runs them
view-final-scripts-$(1):
	python3 tests/reset_x/reset_x.py --source $(2) --period-ns $(8) --work $$(VIEW_WORK)/reset_x_$(1)
	$$(MAKE) --no-print-directory reset-x-netlist scan-shift NETLIST_ODB=$$(VIEW_RESULTS_$(1))/6_final.odb \
		NETLIST=build/netlist/view_$(1)_6_final.v
	PLACED_ODB=$$(VIEW_RESULTS_$(1))/6_final.odb $$(OPENROAD) tests/floorplan/check_placed.tcl
	openroad -python -exit tests/floorplan/check_floorplan.py -- $$(VIEW_RESULTS_$(1))/6_final.odb \
		$$(if $$(filter grade/config.mk,$(3)),flow/config.mk,$(3))
	RESET_ODB=$$(VIEW_RESULTS_$(1))/6_final.odb $$(OPENROAD) tests/reset_tree/check_reset_tree.tcl
	openroad -python -exit tests/layout/cell_mix.py -- $$(VIEW_RESULTS_$(1))/6_final.odb
ifeq ($(10),listed)
	$$(MAKE) --no-print-directory grade-clock-tree-listed GRADE_FINAL=$$(VIEW_RESULTS_$(1))/6_final.odb \
		GRADE_RESULTS=$$(VIEW_RESULTS_$(1)) LISTED_LOG=$$(VIEW_WORK)/clock_tree_$(1).log
else
	$$(MAKE) --no-print-directory clock-tree CLOCK_ODB=$$(VIEW_RESULTS_$(1))/6_final.odb \
		CLOCK_SPEF=$$(VIEW_RESULTS_$(1))/6_final.spef
endif
endef

$(eval $(call VIEW_RELEASE,1_0_2,$(VIEW_WORK)/src_1_0,flow/config.mk,reset_1_0_1,constraints,flow/global_route.tcl,1_0_2,0.889))
$(eval $(call VIEW_RELEASE,1_1_2,$(VIEW_WORK)/src_1_1,flow/config.mk,reset_1_1_1,constraints,flow/global_route.tcl,1_1_2,0.889))
$(eval $(call VIEW_RELEASE,2_0_2,$(VIEW_WORK)/src_2_0,grade/config.mk,reset_2_0_1,grade/constraints,flow/global_route.tcl,2_0_2,0.833,,listed))
$(eval $(call VIEW_RELEASE,2_1_2,$(VIEW_WORK)/src_2_0,grade/config.mk,reset_2_1_1,grade/constraints,flow/global_route.tcl,2_0_2,0.833,mux))
$(eval $(call VIEW_RELEASE,3_0_2,$(VIEW_WORK)/src_1_1,compact/config.mk,reset_3_0_1,constraints,compact/global_route.tcl,1_1_2,0.889))

# Source checks of the changed copies in CI, under the configurations of 1.1.2 and 2.0.2
.PHONY: view-ci-sources
view-ci-sources: view-sources macro-views
	signoff run signoff/view/release_1_1_2.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_view_1_1_2
	signoff run signoff/view/release_2_0_2.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_view_2_0_2

# The releases in make signoff, after make reset-release, whose final databases they start from:
# the three syntheses side by side, then each release's ECO, views, sign-off with --release and
# scripts, three and then two at a time. 2.1.2 starts from 2.0.2's final database, so it waits
# for 2.0.2.
.PHONY: view-release $(addprefix view-one-,$(VIEW_RELEASES))
view-release: macro-views view-sources view-cells
	$(MAKE) --no-print-directory -j 3 view-synth-1_0_2 view-synth-1_1_2 view-synth-2_0_2
	$(MAKE) --no-print-directory -j 3 --output-sync=target view-one-1_0_2 view-one-2_0_2 view-one-3_0_2
	$(MAKE) --no-print-directory -j 2 --output-sync=target view-one-1_1_2 view-one-2_1_2

$(addprefix view-one-,$(VIEW_RELEASES)): view-one-%:
	$(MAKE) --no-print-directory view-eco-$*
	$(MAKE) --no-print-directory view-handoff-$*
	$(VIEW_SIGNOFF_$*) --release
	$(MAKE) --no-print-directory view-final-scripts-$*
