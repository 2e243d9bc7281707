source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_scan_swap

set block [ord::get_db_block]

proc strap {spec} {
    set options {}
    dict for {key value} $spec {
        lappend options -$key $value
    }
    return $options
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 (these also cross the macros), M6 and M7, and the chip grid on
# M8 and M9, whose straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[strap $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# The macros' supply pins are M4 stripes across their full width. Denser M5 straps over each
# macro take its current up to the core grid's M6 straps. The grid's halo is half the placement
# keep-out, because a rail on the edge of the grid halo loses its vias to the M5 straps.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 {*}[strap $macro_m5_strap]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $reports/pdn_failed_vias.txt
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.txt
}

# POWER ESTIMATE
# The field's density is taken over the bounding box of the bank macros, with the cells of the
# bank and middle-channel units counted inside it.
set core [$block getCoreArea]
set macro_mw 0.0
set field_mw 0.0
set logic_mw 0.0
set field_box {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set power [dict get $macro_power_mw [$master getName]]
        set macro_mw [expr {$macro_mw + $power}]
        if {[$master getName] eq "fakeram_256x64"} {
            set field_mw [expr {$field_mw + $power}]
            set box [$inst getBBox]
            if {$field_box eq ""} {
                set field_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign $field_box x0 y0 x1 y1
            set field_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    set logic_mw [expr {$logic_mw + $cell_power_uw / 1000.0}]
    foreach pattern [concat [list $bank_unit_pattern] $middle_channel_units] {
        if {[string match $pattern $name]} {
            set field_mw [expr {$field_mw + $cell_power_uw / 1000.0}]
            break
        }
    }
}
lassign $field_box x0 y0 x1 y1
set field_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set total_mw [expr {$macro_mw + $logic_mw}]
set estimate [open $reports/power_estimate.txt w]
puts $estimate [format "macros_mw %.1f" $macro_mw]
puts $estimate [format "logic_mw %.1f" $logic_mw]
puts $estimate [format "total_mw %.1f" $total_mw]
puts $estimate [format "average_w_per_mm2 %.2f" [expr {$total_mw / $core_area * 1000.0}]]
puts $estimate [format "field_w_per_mm2 %.2f" [expr {$field_mw / $field_area * 1000.0}]]
close $estimate
puts [format "power estimate %.0f mW: %.2f W/mm2 over the core, %.2f W/mm2 over the macro field" \
    $total_mw [expr {$total_mw / $core_area * 1000.0}] [expr {$field_mw / $field_area * 1000.0}]]

# BUMPS
# Each rail has a square array of bumps on bump_pitch, VDD a quarter pitch south-west of the
# core centre and VSS a quarter pitch north-east, so the two rails cover the core alike. A bump
# feeds every M9 strap of its net under its pad.
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

set sources [open $reports/power_sources.toml w]
puts $sources [format "# bumps on a %.1f um pitch for each rail, pads of %.1f um" $bump_pitch $bump_pad]
foreach net {VDD VSS} shift {-0.25 0.25} volts [list $supply_voltage 0.0] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set straps [lsort -real -unique $straps]

    set points {}
    set vsrc [open $results/bumps_$net.vsrc w]
    set bumps 0
    set first_x [expr {$centre_x + $shift * $bump_pitch - floor(($centre_x - $core_x0) / $bump_pitch + $shift) * $bump_pitch}]
    set first_y [expr {$centre_y + $shift * $bump_pitch - floor(($centre_y - $core_y0) / $bump_pitch + $shift) * $bump_pitch}]
    for {set x $first_x} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
            set fed 0
            foreach strap $straps {
                if {abs($strap - $x) <= $bump_pad / 2.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap $y]
                    incr fed
                }
            }
            if {$fed == 0} {
                error [format "no %s strap under the bump at (%.1f, %.1f)" $net $x $y]
            }
            puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
            incr bumps
        }
    }
    close $vsrc
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: $bumps bumps, [llength $points] source points"
}
close $sources

write_db $results/4_pdn.odb
