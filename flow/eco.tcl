source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]

load_checkpoint 7_2_route

# PARASITICS BEFORE THE CONSTRAINTS
# The SDC counts the port budgets from a register at the mean clock arrival, which it picks when
# it is read. Sign-off reads its extracted parasitics first, so the stage does the same: read
# before the parasitics, the SDC picked another register, 13 ps later at the fast corner, and an
# ingress hold path that the repair left at +14.6 ps missed by 0.75 ps at sign-off (run hold_cells).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/7_2_route.spef
}
load_constraints 1
set_macro_hold_uncertainty
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTED REPAIR
# The last misses are mended on extracted wires, and only the nets that change are routed again.
routed_timing_repair $setup_margin $hold_margin

# The timer takes extracted parasitics only from a file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/7_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/7_3_eco.spef
}
report_stage_timing eco
report_design_area

check_port_buffers eco
write_db $results/7_3_eco.odb
