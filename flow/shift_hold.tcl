# Hold repair in the scan shift mode
# The flow times the functional mode, where the APB registers run on pclk and
# the reset inputs have no hold check. In shift mode scan_mode clocks the APB
# registers from clk_core through the APB clock mux, later than the mean
# register arrival that the port budgets count from, and takes presetn and
# rst_core_n around the synchronizers. This step reads the tree-built
# database with the shift constraints alone and repairs hold at both corners,
# so that the port paths of the APB domain get their delay before routing.
# It reads 4_1_cts.odb and writes 4_cts.odb, which global routing reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(SWM_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Shift mode before repair"
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(SWM_SHIFT_HOLD_MARGIN) -verbose

source [file join [file dirname [info script]] legalize.tcl]
legalize_repaired_cells

estimate_parasitics -placement
puts "Shift mode after repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
