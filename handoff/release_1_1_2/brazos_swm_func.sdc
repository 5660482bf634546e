# Copied by make view-handoff-1_1_2 from constraints/brazos_swm_func.sdc
# Brazos-SWM functional mode. Times in ps and loads in fF, as the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls held in functional mode
# scan_mode low selects pclk at the APB clock mux and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps the scan flops on their functional inputs and the clock gates on their enables.
# The flow leaves it free (SWM_SCAN_EN_FREE), so that repair also fixes hold on the shift paths.
if {![info exists ::env(SWM_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The three SRAM macros have a typical view only, so they get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256 */fakeram7_64x21}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Sample streams
set sample_inputs [get_ports {in_valid[*] in_sof[*] in_data[*]}]
set sample_outputs [get_ports {out_valid[*] out_sof[*] out_data[*]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 356 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 400 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# In functional operation scan_in reaches only scan inputs and scan_out is held low by scan_mode. They are
# timed like nearby pins of the tile, so that no port is left unconstrained.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 100 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Scan enable in the flow
# Left free, it arrives at the start of the cycle like a pin of the tile, which is enough to buffer its fan-out.
if {[info exists ::env(SWM_SCAN_EN_FREE)]} {
  set_input_delay -clock clk_core 0 [get_ports scan_en]
}

# Crossings between pclk and clk_core
# Every such path ends at a two-flop synchronizer or on a bus held stable while its synchronized request or
# acknowledge is high, so it is bounded to one clk_core period instead of being timed as a synchronous path.
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold is not meaningful between asynchronous clocks, and the bound above stays in force for setup.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Asynchronous reset inputs
set reset_inputs [get_ports {rst_core_n presetn}]
# The resets only reach the asynchronous clears of the reset synchronizers, so they are bounded like a crossing.
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
# The synchronizers release on a clock edge, so hold on the raw reset input has no meaning.
set_false_path -hold -from $reset_inputs
