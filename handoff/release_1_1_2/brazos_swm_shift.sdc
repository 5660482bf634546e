# Copied by make view-handoff-1_1_2 from constraints/brazos_swm_shift.sdc
# Brazos-SWM scan shift mode. Times in ps and loads in fF, as the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# clk_core, also the APB domain's clock in test
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# scan_mode high clocks the APB domain from clk_core and takes the reset ports around the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high shifts the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# Every port against the shift clock
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set shift_outside [at_mean_arrival clk_core]
set_input_delay {*}$shift_outside -max 2500 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 2500 $shift_outputs
set_output_delay {*}$shift_outside -min 0 $shift_outputs
