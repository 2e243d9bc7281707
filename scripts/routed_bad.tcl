source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# A copy of the final layout with a setup miss at the slow corner and a hold miss at the fast one,
# both in the functional mode, and a stray wire. Only threshold flavours change on the paths, which
# keeps every footprint and wire, so slack and the stray wire are the only new faults.
load_checkpoint 8_final
foreach corner {slow fast} {
    read_spef -corner $corner $results/7_4_shift.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Cells of a path from its startpoint on, the launching register included.
proc path_cells {path} {
    set start [get_full_name [get_property $path startpoint]]
    set started 0
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {!$started && [get_full_name $pin] ne $start} {
            continue
        }
        set started 1
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $cells} {
            lappend cells $name
        }
    }
    return $cells
}

# One path group gives one path, so the worst of them is kept.
proc worst_path {delay corner} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc swap_flavour {cells flavour} {
    set swapped 0
    foreach name $cells {
        set master [get_name [get_lib_cells -of_objects [get_cells $name]]]
        set target [regsub {_(L|R|SL)$} $master _$flavour]
        if {$target ne $master && [llength [get_lib_cells -quiet $target]] > 0} {
            replace_cell $name $target
            incr swapped
        }
    }
    return $swapped
}

# SETUP
# Cells of the worst path go to the slowest flavour one by one until the path misses.
set path [worst_path max slow]
puts [format "setup before: %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
set swapped 0
foreach cell [path_cells $path] {
    incr swapped [swap_flavour [list $cell] R]
    if {[worst_slack -corner slow -max] < 0} {
        break
    }
}
puts [format "setup after: %.1f ps, %d cells to R" [worst_slack -corner slow -max] $swapped]

# HOLD
# The worst hold paths are scan hops without a hold buffer, and the fastest flavour on the data
# cells alone left the worst one about 5 ps positive. The capture side is made late as well: the
# first of the worst paths whose two registers hang on different clock drivers gets its data cells
# on the fastest flavour and the capture register's driver on the slowest.
proc clock_driver {register} {
    set clock_pin [get_pins -of_objects [get_cells $register] -filter "is_clock == 1"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    return [get_full_name [get_cells -of_objects $driver]]
}

foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set cells [path_cells $path]
    set launch [clock_driver [lindex $cells 0]]
    set capture [clock_driver [lindex $cells end]]
    if {$launch ne $capture} {
        break
    }
}
puts [format "hold before: %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
set swapped [swap_flavour $cells SL]
incr swapped [swap_flavour [list $capture] R]
puts [format "hold after: %.1f ps, %d cells swapped, capture clock driver %s" [worst_slack -corner fast -min] \
    $swapped $capture]

# STRAY WIRE
# A 5 um VSS strip on M3 at the middle of the core, across the wires of signal nets. A new net of
# its own would do the same, but a net without pins gives an empty connection list in the SPEF,
# which the timer refuses.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set half_width [dbu 0.009]
set strip [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strip [[ord::get_db_tech] findLayer M3] [expr {$x - $half_width}] $y \
    [expr {$x + $half_width}] [expr {$y + [dbu 5.0]}] STRIPE
puts [format "stray wire: VSS on M3 at x %.3f um, y %.3f to %.3f um" [microns $x] [microns $y] [expr {[microns $y] + 5.0}]]

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
write_db [file rootname $::env(BAD_DEF)].odb
