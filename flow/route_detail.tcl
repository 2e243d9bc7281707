source [file join [file dirname [info script]] common.tcl]

load_checkpoint 7_1_groute
load_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

write_db $results/7_2_route.odb
