source [file join [file dirname [info script]] common.tcl]

load_checkpoint 6_cts
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
# A quarter of each layer's tracks is held back for pin access and the detailed router's detours.
# M2 gives up more, because the rails and cell pins crowd it.
foreach {layer adjustment} {M2 0.45 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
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
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement -verbose -report_file_name $reports/groute_check.txt

estimate_parasitics -global_routing
report_stage_timing groute
report_design_area

write_db $results/7_1_groute.odb
