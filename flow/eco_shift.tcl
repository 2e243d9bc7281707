source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]

load_checkpoint 7_3_eco

# SHIFT MODE REPAIR
# The stages before time the functional mode, with scan_en and test_mode free, which covers the
# scan paths. In the shift mode the tester drives the functional inputs too, at the mean scan_clk
# arrival, and the AXI registers sit behind the divider gate, later than that mean: in run closure
# sign-off found 44 of them missing hold by up to 11.3 ps at FF in this mode. The mode is
# repaired here on the routed layout, with its parasitics read before its SDC as sign-off does.
foreach corner {slow fast} {
    read_spef -corner $corner $results/7_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage_timing shift_before

# Paths into the macros get the same added hold uncertainty as in the functional repair. A 14 ps
# margin on every path padded 1,600 more scan hops.
set_macro_hold_uncertainty
routed_timing_repair $setup_margin $hold_margin

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_4_shift.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/7_4_shift.spef
}
report_stage_timing shift
report_design_area

check_port_buffers shift
write_db $results/7_4_shift.odb
