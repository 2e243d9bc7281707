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

# DRAIN PORT REGISTERS
# Each drain's port registers stay in a band at the east edge beside its pins. drain<p>_ready
# reaches every one of them within the port budget, and placed freely they spread up to 170 um
# west towards the return select, under the taps of the middle channel, which arrive early.
foreach port {0 1 2 3} {
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match drain${port}_* [$bterm getName]]} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend ys [$box yMin] [$box yMax]
                }
            }
        }
    }
    set core [$block getCoreArea]
    set margin [expr {round($drain_band_margin * [$block getDbUnitsPerMicron])}]
    set depth [expr {round($drain_band_depth * [$block getDbUnitsPerMicron])}]
    set region [odb::dbRegion_create $block drain${port}_port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMax] - $depth}] \
        [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] [$core xMax] \
        [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
    set group [odb::dbGroup_create $region drain${port}_port]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_drain_engine\\.port_" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "drain $port port registers: $members in a band of [format %.0f $drain_band_depth] um at the east edge"
}

global_placement -timing_driven -routability_driven -density $density

write_db $results/5_1_global_place.odb
