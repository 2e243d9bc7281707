# UNITS: ps, fF

# CORE CLOCK
create_clock -name core_clk -period 709 [get_ports clk]

# AXI CLOCK
# The divider enables its clock gate every second cycle, so the gate passes the first half of
# every other core cycle (edges 1, 2, 5). The clock is defined on the gate output, never on the
# divider flop, and the gate has timing arcs from CLK only.
set divider_gate [get_pins u_clock_reset.u_axi_clock_gate.u_icg/GCLK]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_gate

# The port has its own gate with the divider's enable, fed from the clock root, and clocks the
# AXI master outside.
create_generated_clock -name axi_clk_out -source [get_ports clk] -edges {1 2 5} [get_ports axi_clk_out]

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
# Functional mode: clock gates follow their enables and the resets come through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Every input is taken as driven by a x4 buffer beside the pin, and every output as loading one
# repeater input and about 15 um of wire (4 fF), which the integrator places within that distance.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

# INGRESS
set ingress [get_ports ingress*]
set_input_delay {*}$core_edge -max 285 $ingress
set_input_delay {*}$core_edge -min 0 $ingress

# DRAIN
set drain_out [get_ports -filter "direction == output" drain*]
set_output_delay {*}$core_edge -max 390 $drain_out
set_output_delay {*}$core_edge -min 0 $drain_out
set drain_ready [get_ports drain*_ready]
set_input_delay {*}$core_edge -max 390 $drain_ready
set_input_delay {*}$core_edge -min 0 $drain_ready

# TIME BASE
set timebase [get_ports timebase*]
set_input_delay {*}$core_edge -max 320 $timebase
set_input_delay {*}$core_edge -min 0 $timebase

# AXI4-LITE
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 700 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 700 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# The control reset masks every AXI output. It comes from the stretch counter on clk and ends only
# on a clk edge that is also an axi_clk edge (assertion a_hold_ends_on_axi_edge), so its end has a
# whole axi_clk cycle to the outputs. Its start, on any clk edge, comes with axi_rst_n, which holds
# the AXI master in reset too.
set stretch_count [get_cells u_clock_reset.stretch_count*]
set_multicycle_path 2 -setup -start -from $stretch_count -to $axi_out
# The hold check of the control reset mask stays on the launch edge (setup multicycle above).
set_multicycle_path 1 -hold -start -from $stretch_count -to $axi_out

# SCAN PORTS
# They are quiet in functional mode, and half a cycle only keeps their wires short.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core_edge -max 354 $scan_in
set_input_delay {*}$core_edge -min 0 $scan_in
set_output_delay {*}$core_edge -max 354 $scan_out
set_output_delay {*}$core_edge -min 0 $scan_out

# RESETS
# rst_n is asynchronous and enters a two-flop synchronizer on clk. One core cycle of wire keeps
# the effect at the ports within three cycles, and the synchronizer makes hold meaningless.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: hold is taken up by the synchronizer (see the bound above).
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous and enters its own two-flop synchronizer on clk, bounded as rst_n.
set_max_delay 709 -ignore_clock_latency -from [get_ports axi_rst_n]
# axi_rst_n: hold is taken up by the synchronizer (see the bound above).
set_false_path -hold -from [get_ports axi_rst_n]
