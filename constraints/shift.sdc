# UNITS: ps, fF

# SCAN CLOCK
# Test mode holds every clock gate open, the divider gates included, so scan_clk reaches every
# flop and macro, and the only generated clock is the one forwarded on axi_clk_out.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both macro views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Shift mode: every clock gate is open and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# SCAN CHAINS
# The tester drives and samples the chains with a fifth of the 10 ns period each way.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$scan_edge -max 2000 $scan_in
set_input_delay {*}$scan_edge -min 0 $scan_in
set_output_delay {*}$scan_edge -max 2000 $scan_out
set_output_delay {*}$scan_edge -min 0 $scan_out

# FUNCTIONAL PORTS
# They toggle with the chains during shift and are held to the same tester budget.
set data_in [get_ports -filter "direction == input" {ingress* drain* timebase* s_axi_*}]
set data_out [get_ports -filter "direction == output" {drain* s_axi_*}]
set_input_delay {*}$scan_edge -max 2000 $data_in
set_input_delay {*}$scan_edge -min 0 $data_in
set_output_delay {*}$scan_edge -max 2000 $data_out
set_output_delay {*}$scan_edge -min 0 $data_out

# The forwarded AXI clock carries scan_clk in this mode. Its gate is fed from the clock pin ahead
# of the tree, so timed as data it would miss hold by the tree's whole insertion; it is a forwarded
# clock here as in functional mode.
create_generated_clock -name scan_clk_out -source [get_ports clk] -divide_by 1 [get_ports axi_clk_out]

# RESETS
# rst_n is asynchronous and, with test_mode set, reaches the flops directly. Its wire is bounded
# by one scan cycle, and hold is meaningless for a pin that the tester holds through the shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold check (see the bound above).
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous and bounded as rst_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n]
# axi_rst_n: no hold check (see the bound above).
set_false_path -hold -from [get_ports axi_rst_n]
