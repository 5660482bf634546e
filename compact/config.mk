# Release 3.0, the compact tile: release 1.1's function at 889 ps in a tile of
# at most 18,750 um2. Release 1.0's flow configuration (flow/config.mk) with
# release 1.1's patched sources and the compact tile's own outline,
# floorplan, power grid, placement density and steps. Every setting that is
# not named here is release 1.0's, and release 1.0's scripts are reused with
# arguments (SWM_FLOW_DIR) unless a compact or grade script is named.
COMPACT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COMPACT_PROJECT_DIR := $(patsubst %/,%,$(dir $(COMPACT_DIR)))

# Release 1.1's patched copy, which make eco-sources writes
COMPACT_SRC_DIR := $(COMPACT_PROJECT_DIR)/build/eco/src
export VERILOG_FILES = $(sort $(wildcard $(COMPACT_SRC_DIR)/rtl/*_pkg.sv)) \
                       $(sort $(filter-out %_pkg.sv,$(wildcard $(COMPACT_SRC_DIR)/rtl/*.sv)))
export SDC_FILE = $(COMPACT_PROJECT_DIR)/constraints/brazos_swm_func.sdc

include $(COMPACT_PROJECT_DIR)/flow/config.mk

export SWM_FLOW_DIR = $(COMPACT_PROJECT_DIR)/flow

# Outline, floorplan and power grid (compact/outline.tcl, compact/floorplan.py, compact/pdn.tcl)
export PRE_FLOORPLAN_TCL = $(COMPACT_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/floorplan.tcl
export PDN_TCL = $(COMPACT_DIR)/pdn.tcl

# Signals stay on M2 to M7 (restated for the floorplan check, which reads it here).
export MAX_ROUTING_LAYER = M7

# Starting utilization window of the floorplan check (tests/floorplan/check_floorplan.py):
# content of 12,640 um2 against the 18,101 um2 core, about 70% (doc/plan.rst, Release 3.0).
export SWM_UTILIZATION_WINDOW = 0.68 0.72

# Placement
# The cells start at about 61% of the free area once the macros' halos are
# counted, so the target density is the compact tile's own (design review C1).
export PLACE_DENSITY = 0.70

# Release 2.0's placement step (grade/place_levers.tcl): the registers that
# feed one gain lane beside it and port 0's frame flops toward its pins, then
# release 1.0's scan stitching.
export PRE_RESIZE_TCL = $(COMPACT_PROJECT_DIR)/grade/place_levers.tcl

# Clock tree: release 1.0's tree with the APB clock mux fed from the trunk
# (grade/clock_tree.tcl), the tap that release 2.1 took by ECO.
export PRE_CTS_TCL = $(COMPACT_PROJECT_DIR)/grade/clock_tree.tcl

# Global routing: release 1.0's settings with the clock nets on M5 to M7 (compact/global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(COMPACT_DIR)/global_route.tcl

# No hold ECO inside the flow: release 1.0's flow/hold_eco.tcl routes the whole
# design again when it fires. Hold is mended before detailed routing, and a
# fix after it is a scripted ECO stage that routes only the nets it touched.
export POST_DETAIL_ROUTE_TCL =
