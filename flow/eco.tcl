source [file join [file dirname [info script]] common.tcl]

load_checkpoint 7_2_route
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTED REPAIR
# The last misses are mended on extracted wires, and only the nets that change are routed again.
routed_timing_repair $setup_margin $hold_margin

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing eco
report_design_area

write_db $results/7_3_eco.odb
