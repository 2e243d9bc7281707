source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]
source $flow_dir/clock_tree.tcl
source $flow_dir/scan_reorder.tcl

load_checkpoint 5_3_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# FORWARDED CLOCK GATE
# The axi_clk_out gate stays off the tree and is fed from the clock port itself, so the port sees
# the divided clock early and the AXI master outside has room for its own tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set forward_clock [[$block findInst $forward_clock_gate] findITerm CLK]
$forward_clock disconnect

# LEAF LEVEL
lassign $clock_leaf_group leaf_count leaf_span
clone_clock_gates $leaf_count $leaf_span $clock_gate_copy [list $forward_clock_gate $divider_clock_gate]
buffer_below_gate $divider_clock_gate $leaf_count $leaf_span $clock_leaf_buffer
set leaf_drivers [build_leaf_level $clock_net $leaf_count $leaf_span $clock_leaf_buffer]

# TRUNK
# The root and the quadrant buffers stand at least this far (um) from the side of a macro level
# with them. The strap vias of a row stop up to 7.4 um before the macro that ends it, and the
# rails there are 18 nm wide, so 0.11 mA at the end of one dropped 19 mV.
set clock_trunk_clearance 8
set core [$block getCoreArea]
lassign $clock_local_group local_count local_span
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set column_edges [field_column_edges $core_box $clock_column_width]
puts "trunk column edges (um): [lmap edge $column_edges {format %.1f [microns $edge]}]"
lassign [build_h_trunk $clock_net $leaf_drivers $core_box $column_edges $clock_grid_rows $clock_trunk_buffer \
    $clock_local_buffer $local_count $local_span $clock_tap_fanout $clock_trunk_clearance \
    {*}$clock_local_heavy] trunk_nets tap_nets

# The divider gate hangs one level higher, because the control registers sit one or two levels
# below it. Synthesis picks a small gate, and its leaf buffers lie tens of microns away, so it is
# sized up.
lift_to_tap $divider_clock_gate
[$block findInst $divider_clock_gate] swapMaster [[ord::get_db] findMaster $divider_gate_cell]
$forward_clock connect $clock_net

# The trunk wires are long, so they are drawn at twice the width and spacing.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [concat [$clock_net getName] $trunk_nets $tap_nets] {
    assign_ndr -ndr clock_trunk -net $net
}
detailed_placement

# BALANCE
# Leaf drivers are sized from their arrivals on global routes with the extraction rules, which
# came within 4 ps of the routed tree of run routed_sdc. The flow's own estimates return for repair.
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
set_extraction_rules_file $platform_dir/rcx_patterns.rules
load_constraints 1
estimate_parasitics -global_routing
# Sign-off holds every clock pin to 60 ps of slew at TT. Sized by arrival alone, 247 leaf drivers
# went down to ICGx2 under 12 to 24 registers, and the routed tree reached 82 ps at TT (106 ps at
# SS); the estimate here reads the slews low, so the cap is 50 ps at SS.
set clock_slew_cap 50.0
balance_taps $clock_trunk_ladder $clock_tap_window $clock_balance_rounds $clock_slew_cap
balance_leaf_drivers [list $clock_gate_ladder $clock_buffer_ladder] $clock_balance_window $clock_balance_rounds \
    [list $forward_clock_gate $divider_clock_gate] $clock_slew_cap
balance_port_drivers [list $clock_gate_ladder $clock_buffer_ladder] $clock_trunk_ladder $clock_port_window $clock_balance_rounds \
    [list $forward_clock_gate $divider_clock_gate] $clock_slew_cap
report_clock_skew -digits 1 > $reports/cts_skew.txt
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# PORT BUDGETS FROM THE TREE
# The SDC is read again so that the port delays count from the built tree's mean arrival.
load_constraints 1
estimate_parasitics -placement

# SCAN CHAIN ORDER
# A shift hop meets the 10 ps hold margin unpadded while the clock skew it sees stays within 4 ps,
# because clock to QN less the SI hold time and the hold uncertainty leaves 14 ps or more on
# nearly every hop at the fast corner.
reorder_scan_chains 4.0
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
place_port_buffers $port_buffer_min_saving
repair_hold
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check.txt

estimate_parasitics -placement
report_stage_timing cts
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_design_area

check_port_buffers cts
write_db $results/6_cts.odb
