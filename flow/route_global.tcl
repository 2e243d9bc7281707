source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]

load_checkpoint 6_cts
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_first

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
place_port_buffers $port_buffer_min_saving
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement -verbose -report_file_name $reports/groute_check.txt

estimate_parasitics -global_routing
report_stage_timing groute
report_design_area

check_port_buffers groute
write_db $results/7_1_groute.odb
