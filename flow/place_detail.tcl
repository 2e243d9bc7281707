source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]

load_checkpoint 5_2_scan
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# DESIGN RULES
buffer_ports
repair_design
keep_port_buffers
detailed_placement

# SETUP AT THE SLOW CORNER
# Clocks are ideal until the tree is built, so only setup is repaired here.
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers
place_port_buffers $port_buffer_min_saving
detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/place_check.txt

# TIMING REPORT
estimate_parasitics -placement
set timing $reports/place_timing.txt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $timing
report_worst_slack -max -digits 1 >> $timing
report_tns -max -digits 1 >> $timing
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 500 -format end -digits 1 \
    > $reports/place_endpoints.txt
report_design_area

# THRESHOLD VOLTAGE SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $cells}]
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $share}]]
if {$share > $slvt_share_limit} {
    puts "WARNING: SLVT share is over [expr {100.0 * $slvt_share_limit}]%"
}

# STATIC IR DROP
# Cell power is the slow corner's at the timer's default activity with every macro clock pin
# toggling each cycle, about twice the early estimate, so the figures bound the drop from above.
# Before the tree each clock gate carries the switching of its whole clock net, so the worst node
# can sit on a clock gate's rail, and the 99.9th percentile describes the grid.
report_ir_drop place
report_power -corner slow > $reports/place_power.txt

check_port_buffers place
write_db $results/5_3_place.odb
write_def $results/5_3_place.def
