source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_pdn
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# DENSITY
# The target is the cells' share of the rows left beside the macros and their keep-outs, plus a
# margin for the buffers and sizing that timing-driven placement adds.
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.95, $cell_area / $row_area + $place_density_margin)}]
puts [format "cells fill %.1f%% of the rows, placement density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]

global_placement -timing_driven -routability_driven -density $density

write_db $results/5_1_global_place.odb
