# LIBRARIES
set vt_flavours {L R SL}
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# FLOORPLAN
# The die is sized from the cells. Utilization counts the synthesized cells with their scan twins,
# the taps and the 36 macros. The cell area that sizes it is release 1.2's, so that the outline
# stays as the chip has it. The port repairs since then start the die at 63.5%, inside the
# floorplan check's tolerance, where sizing from their own cells would take it past 86,900 um2.
set floorplan_utilization 0.63
set outline_cell_area 26484
set floorplan_aspect 1.3
set core_margin 5.0
set macro_halo 2.0
# Macro origins sit on this grid, a common multiple of the site (0.054), the M5 pitch (0.048),
# the row (0.27) and the M4 pitch, so each macro is on the placement grid with its pins on track.
set macro_grid_x 0.432
set macro_grid_y 2.16

# Bank channels hold the bank input register, write select, clock gate and hold buffers. They
# must be at least 18 um between pin edges, because the cut rows beside a macro are too short
# for the tap cell rule otherwise.
set bank_channel_min 18.0
set bank_channel_density 0.45
set bank_pattern {bank[^0-9]*([0-9]+)}
set bank_unit_pattern {g_bank*u_buffer_bank*}

# The horizontal channel through the field holds the bank scheduler and the chunk pool.
set middle_channel_min 12.0
set middle_channel_density 0.65
set middle_channel_units {*u_bank_scheduler* *u_chunk_pool*}

# Units of the bands around the field, which place it. The AXI clock divider goes with the
# control registers.
set band_units {
    west {*u_unpacker* *u_reassembly*}
    east {*u_drain_engine* *u_record_queue*}
    tracker {*u_retry_tracker*}
    control {*u_control_regs* *u_clock_reset*}
}

# Record queues sit east of the field, pins facing east to the drain engines.
set queue_pattern {(?:queue|port)[^0-9]*([0-9]+)}

# TAPS
set tap_distance 25
set tap_reach 30

# PINS
set west_ports {ingress0_* ingress1_* ingress2_* ingress3_*}
set east_ports {drain0_* drain1_* drain2_* drain3_*}
set side_pin_layers {M4 M6}
set south_ports {timebase* s_axi_* clk rst_n axi_rst_n axi_clk_out scan_* test_mode}
set south_pin_layer M5
set clock_port clk
set clock_group_ports {axi_clk_out axi_rst_n rst_n test_mode scan_en}
set south_pin_pitch 1.0
# Pin spans stop short of the quarter and band edges, so neighbouring groups stay apart.
set pin_span_inset 1.0

# SCAN
set scan_chain_count 16
set scan_twins {
    DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set test_mode_port test_mode
set sync_first_stage_pattern {*sync_first_stage*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_root_buffer BUFx12_ASAP7_75t_R
set scan_enable_fanout 24

# POWER GRID
# Early estimate at the slow corner (0.63 V, 1.41 GHz). A fakeram_256x64 takes 2.69 pJ a clocked
# cycle at 0.425 accesses a cycle, plus 0.13 mW leakage: 1.74 mW, above the 1.6 mW figure. A
# fakeregfile_128x64 takes 2.7 mW with minimum frames back to back, above the 1.0 mW figure. Logic
# is taken at 1.0 uW a cell (every flop clocked each cycle, 10% data activity).
set supply_voltage 0.63
set macro_power_mw {fakeram_256x64 1.74 fakeregfile_128x64 2.7}
set cell_power_uw 1.0

# Each rail is held to 3% static drop (18.9 mV). At about 2.7 W/mm2 a 50 um bump pitch leaves too
# little margin, so each rail gets a bump every 40 um, fed over the M9 straps under a 16 um pad.
set ir_drop_limit 0.03
set bump_pitch 40.0
set bump_pad 16.0

set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.2 offset 0.288}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.352 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 6.4 offset 3.2}
set m9_strap {width 1.6 spacing 1.6 pitch 6.4 offset 3.2}

# Cut pitches keep the generated via arrays inside the kit's spacing rules.
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Resistances for M8 and M9 from the extraction rules; the platform gives them none.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
# A quarter of each layer's tracks is held back for pin access and the detailed router's detours.
# M2 gives up more, because the rails and cell pins crowd it.
set routing_layer_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set place_density_margin 0.10
# Band at the east edge that holds each drain's port registers, and how far it reaches past the
# drain's pins to the north and south.
set drain_band_depth 40
set drain_band_margin 5
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7* ICGx*_ASAP7* SDF*_ASAP7*
}
set slvt_share_limit 0.35
set setup_margin 0

# CLOCK TREE
# The tree is built by script (flow/clock_tree.tcl) in SLVT cells. On the routed layout of run
# clock_trunk it reaches the latest sink at SS in 341 ps, where the placer's own tree took 410 ps
# in run routed_sdc. Leaf drivers (gate copies and leaf buffers) take up to 28 registers within
# 24 um, local buffers up to 12 leaf drivers within 30 um, and taps up to 24 local buffers of one
# cell of a grid over the core. With 12, the larger die of release 1.2 put 18 taps on one
# quadrant buffer, and the quadrant-to-tap stage took 101 ps routed (run outline_clock).
# The grid has four even rows, and its column edges stand at the middle of each macro column,
# with wider columns split to at most 60 um. Six even columns put an edge through the channel at
# the core's middle, and the eastern tap there sat 40 um from its channel leaves, the latest sinks
# of the tree (run outline_clock).
set forward_clock_gate u_clock_reset.u_forward_clock_gate.u_icg
set divider_clock_gate u_clock_reset.u_axi_clock_gate.u_icg
set divider_gate_cell ICGx5_ASAP7_75t_SL
set clock_grid_rows 4
set clock_column_width 60
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_local_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_gate_copy ICGx4_ASAP7_75t_SL
set clock_leaf_group {28 24}
set clock_local_group {12 30}
# Local buffers that drive this many leaf drivers or more take the larger cell.
set clock_local_heavy {10 BUFx24_ASAP7_75t_SL}
set clock_tap_fanout 24
set clock_balance_window 25
# Taps, and the locals above early port registers, are stepped down this ladder. Taps stop within
# the window (ps) of the latest one.
set clock_trunk_ladder {
    BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set clock_tap_window 10
set clock_balance_rounds 5
# Port registers' leaf drivers are kept this close (ps) to the mean arrival of all registers.
set clock_port_window 12
set clock_gate_ladder {
    ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
    ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
set clock_buffer_ladder {
    BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set hold_margin 10
# Every macro clock pin (bank clk, queue wclk and rclk) takes 5 ps of hold uncertainty over the
# SDC's 8 ps in both routed repairs. The router's extraction reads 5 to 19% more wire capacitance
# than sign-off's, and data into a macro then arrives later in the repair than at sign-off. On the
# layout of release 1.1 that made the paths into the macros read 1.7 ps better in the flow at the
# median and 5.0 ps better at the 99th percentile (run hold_macro_view).
set macro_clock_hold_uncertainty 13
# Hold repair may use the kit's delay cells, which the placement list bars with the other *xp*
# cells. Nearly every stitched scan flop and every macro input needs some hold at the fast corner;
# with these cells, and padding only for ends that miss the margin, the final layout of run
# hold_cells has 23,514 hold buffers where run first_full_pass had 37,793 BUFx2 and BUFx4.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
