source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_3_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# FORWARDED CLOCK GATE
# The axi_clk_out gate leaves the tree while it is built and is then fed from the clock port
# itself, so the port sees the divided clock early and the AXI master outside has room for its
# own tree.
set block [ord::get_db_block]
set forward_clock [[$block findInst $forward_clock_gate] findITerm CLK]
set clock_port_net [[$block findBTerm $clock_port] getNet]
$forward_clock disconnect

# CLOCK TREES
# The builder needs no non-default rule here: rules on the upper levels stop the later repair
# with a database error (ODB-0445), and the M5 wire estimate already gives the tree its layer.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_skew_target -apply_ndr none
report_clock_skew -digits 1 > $reports/cts_skew.txt
$forward_clock connect $clock_port_net

# PORT BUDGETS FROM THE TREE
# The SDC is read again so that the port delays count from the built tree's mean arrival.
load_constraints 1
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.txt

estimate_parasitics -placement
report_stage_timing cts
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_design_area

write_db $results/6_cts.odb
