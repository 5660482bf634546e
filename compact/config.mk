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

# Rows stop one row further from the macros than in 1.x. The standard-cell
# M5 straps end 1.14 um from a macro, so at 1.08 um the top rail of a bank
# channel under a map page kept no via and floated (run r33).
export MACRO_ROWS_HALO_Y = 1.35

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

# Clock tree: release 1.0's (flow/clock_tree.tcl), with the APB clock mux on
# the root net. Fed from the trunk, 2.1's tap, the APB registers came 52 ps
# ahead of every other register in shift at SS, 112.9 ps of skew on the
# global routes of run r33, because this tree's branches are slower than 2.0's.

# Global routing: release 1.0's settings with the clock nets on M5 to M7 and
# more of M6 (compact/global_route.tcl), and resistance-aware, which kept the
# clock nets from detouring over the macros (run r33).
export PRE_GLOBAL_ROUTE_TCL = $(COMPACT_DIR)/global_route.tcl
export ENABLE_RESISTANCE_AWARE = 1

# No hold ECO inside the flow: release 1.0's flow/hold_eco.tcl routes the whole
# design again when it fires. Hold is mended before detailed routing, and a
# fix after it is a scripted ECO stage that routes only the nets it touched.
export POST_DETAIL_ROUTE_TCL =
