source [file join [file dirname [info script]] common.tcl]

read_verilog $results/1_synth.v
link_design periconia_sfr

set db [ord::get_db]
set block [ord::get_db_block]
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu_per_micron / $::dbu_per_micron}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Each instance counts toward the bank channels, the middle channel or one of the bands around
# the field. Cells of no listed unit go to the strip over the field.
proc unit_band {name} {
    if {[string match $::bank_unit_pattern $name]} {
        return bank
    }
    foreach {band patterns} [concat [list middle $::middle_channel_units] $::band_units] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $band
            }
        }
    }
    return north
}

# Cells and output ports that an instance drives.
proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    return $loads
}

proc scan_twin {master_name} {
    if {![regexp {^([^_]+)(_ASAP7_.*)$} $master_name -> base suffix]} {
        return ""
    }
    if {![dict exists $::scan_twins $base]} {
        return ""
    }
    return [dict get $::scan_twins $base]$suffix
}

# CELL AREA
# Scan flops are larger than the flops they replace, so the core is sized for the twins.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set bank_area [dict create]
set middle_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    set area [area_of $master]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set area [area_of [$db findMaster $twin]]
        set scan_growth [expr {$scan_growth + $area - [area_of $master]}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match $bank_unit_pattern $name] && [regexp $bank_pattern $name -> bank]} {
        if {![dict exists $bank_area $bank]} {
            dict set bank_area $bank 0.0
        }
        dict set bank_area $bank [expr {[dict get $bank_area $bank] + $area}]
    }
    foreach pattern $middle_channel_units {
        if {[string match $pattern $name]} {
            set middle_area [expr {$middle_area + $area}]
            break
        }
    }
}

# Taps stand every 2 x tap_distance in each row, staggered between rows.
set tap_width [microns [[$db findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set core_target [expr {($outline_cell_area + $macro_area) / ($floorplan_utilization - $tap_share)}]
puts [format "cells %.0f um2 (scan growth %.0f), sized for %.0f um2, macros %.0f um2, core target %.0f um2" \
    $cell_area $scan_growth $outline_cell_area $macro_area $core_target]

# BAND AREAS
# Synthesis names only flops, clock gates and macros after their unit. Every other cell joins the
# band that most of its loads belong to, so next-state logic goes with its register, and a cell
# driving a port goes with the port's band.
set band_of [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^_[0-9]+_$|^clockgate\$_[0-9]+$} $name]} {
        dict set band_of $inst [unit_band $name]
    }
}
foreach bterm [$block getBTerms] {
    set band north
    foreach {patterns side} [list $west_ports west $east_ports east {s_axi_*} control {timebase*} tracker] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set band $side
            }
        }
    }
    dict set band_of $bterm $band
}
foreach inst [$block getInsts] {
    if {[dict exists $band_of $inst]} {
        continue
    }
    set stack [list $inst]
    set visiting [dict create $inst 1]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set pending {}
        foreach load [output_loads $current] {
            if {![dict exists $band_of $load] && ![dict exists $visiting $load]} {
                dict set visiting $load 1
                lappend pending $load
            }
        }
        if {[llength $pending]} {
            lappend stack {*}$pending
            continue
        }
        set stack [lrange $stack 0 end-1]
        if {[dict exists $band_of $current]} {
            continue
        }
        set votes [dict create]
        foreach load [output_loads $current] {
            if {[dict exists $band_of $load]} {
                dict incr votes [dict get $band_of $load]
            }
        }
        set best north
        set most 0
        foreach band [lsort [dict keys $votes]] {
            if {[dict get $votes $band] > $most} {
                set best $band
                set most [dict get $votes $band]
            }
        }
        dict set band_of $current $best
    }
}
set band_area [dict create west 0.0 east 0.0 tracker 0.0 control 0.0 north 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set band [dict get $band_of $inst]
    if {[$master isBlock] || ![dict exists $band_area $band]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    set area [area_of [expr {$twin eq "" ? $master : [$db findMaster $twin]}]]
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
}
puts "band areas (um2): [dict map {band area} $band_area {format %.0f $area}]"

# OUTLINE
# The die is floorplan_aspect times as wide as tall, and the core sits core_margin inside it.
foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} { break }
}
set row_height [microns [$site getHeight]]
set margin_x [snap_up $core_margin $macro_grid_x]
set margin_y [snap_up $core_margin $macro_grid_y]
set a $floorplan_aspect
set b [expr {-2.0 * ($margin_x + $a * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [snap_up [expr {$die_height - 2.0 * $margin_y}] $row_height]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [snap_up [expr {$a * $die_height - 2.0 * $margin_x}] $macro_grid_x]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO FIELD SIZES
set ram_master [$db findMaster fakeram_256x64]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

set bank_area_max 0.0
dict for {bank area} $bank_area {
    set bank_area_max [expr {max($bank_area_max, $area)}]
}
set channel [expr {max($bank_channel_min, 2.0 * $macro_halo + $bank_area_max / ($ram_height * $bank_channel_density))}]
set channel [expr {[snap_up [expr {$ram_width + $channel}] $macro_grid_x] - $ram_width}]
set bank_pitch [snap_up [expr {2.0 * $ram_width + $channel}] $macro_grid_x]
set field_width [expr {3.0 * $bank_pitch + 2.0 * $ram_width + $channel}]

set stack_pitch [snap_up $ram_height $macro_grid_y]
set middle [expr {max($middle_channel_min, 2.0 * $macro_halo + $middle_area / ($field_width * $middle_channel_density))}]
set middle_pitch [snap_up [expr {$ram_height + $middle}] $macro_grid_y]
set middle [expr {$middle_pitch - $ram_height}]
set field_height [expr {2.0 * $stack_pitch + $middle_pitch + $ram_height}]
puts [format "bank channel %.3f um (largest bank %.0f um2), middle channel %.3f um (%.0f um2)" \
    $channel $bank_area_max $middle $middle_area]

set queue_master [$db findMaster fakeregfile_128x64]
set queue_width [microns [$queue_master getWidth]]
set queue_height [microns [$queue_master getHeight]]
set queue_gap [snap_up [expr {2.0 * $macro_halo}] $macro_grid_x]
set assembly_width [expr {$field_width + $queue_gap + $queue_width}]

if {$assembly_width + 20.0 > $core_width || $field_height + 20.0 > $core_height} {
    error [format "the macro field (%.1f x %.1f um) does not fit the core (%.1f x %.1f um)" \
        $assembly_width $field_height $core_width $core_height]
}

# FIELD POSITION
# Data enters at the west edge and leaves at the east edge, so the field splits the width left
# beside it between the ingress band (west) and the drain band (east) by the cell area of each,
# and both full-height bands start at the same density. The height left under and over the field
# is split the same way between the south band (retry tracker and control registers) and the
# strip over the field, which takes the cells of no band.
set west_area [dict get $band_area west]
set east_area [dict get $band_area east]
set south_area [expr {[dict get $band_area tracker] + [dict get $band_area control]}]
set north_area [dict get $band_area north]
set spare_width [expr {$core_width - $assembly_width}]
set spare_height [expr {$core_height - $field_height}]
set west_band [snap_down [expr {$spare_width * $west_area / ($west_area + $east_area)}] $macro_grid_x]
set south_band [snap_down [expr {$spare_height * $south_area / ($south_area + $north_area)}] $macro_grid_y]
set field_x0 [expr {$core_x0 + $west_band}]
set field_y0 [expr {$core_y0 + $south_band}]
set east_band [expr {$core_x1 - $field_x0 - $assembly_width}]
set north_band [expr {$core_y1 - $field_y0 - $field_height}]
puts [format "field %.3f x %.3f um at (%.3f, %.3f)" $field_width $field_height $field_x0 $field_y0]
puts [format "west band %.3f um (%.0f um2), east band %.3f um (%.0f um2), south band %.3f um (%.0f um2), north strip %.3f um (%.0f um2)" \
    $west_band $west_area $east_band $east_area $south_band $south_area $north_band $north_area]

# BANKS
# Bank b sits in column b[3:2] from the west and row b[1:0] from the north. Its two macros face
# their pin edges across the channel: the western one mirrored (MY), the eastern one as drawn.
set row_y [list \
    [expr {$field_y0 + $stack_pitch + $middle_pitch + $stack_pitch}] \
    [expr {$field_y0 + $stack_pitch + $middle_pitch}] \
    [expr {$field_y0 + $stack_pitch}] \
    $field_y0]

set banks [dict create]
foreach inst [macro_instances fakeram_256x64] {
    if {![regexp $bank_pattern [$inst getName] -> bank]} {
        error "no bank index in [$inst getName]"
    }
    dict lappend banks $bank $inst
}
if {[dict size $banks] != 16} {
    error "expected 16 banks of fakeram_256x64, found [dict size $banks]"
}
dict for {bank pair} $banks {
    if {[llength $pair] != 2} {
        error "bank $bank has [llength $pair] macros"
    }
    set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair]
    set column [expr {$bank >> 2}]
    set x [expr {$field_x0 + $column * $bank_pitch}]
    set y [lindex $row_y [expr {$bank & 3}]]
    place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [[lindex $pair 1] getName] -location [list [expr {$x + $ram_width + $channel}] $y] -orientation R0
}
set field_x1 [expr {$field_x0 + $field_width}]

# RECORD QUEUES
# Queue p is level with the drain pins of port p and faces the drain engines east of it.
set queue_x [snap_up [expr {$field_x1 + $queue_gap}] $macro_grid_x]
set queues [macro_instances fakeregfile_128x64]
if {[llength $queues] != 4} {
    error "expected 4 fakeregfile_128x64, found [llength $queues]"
}
foreach inst $queues {
    if {![regexp $queue_pattern [$inst getName] -> port]} {
        error "no port index in [$inst getName]"
    }
    set centre [expr {$die_height - ($port + 0.5) * $die_height / 4.0}]
    set y [snap_down [expr {$centre - $queue_height / 2.0}] $macro_grid_y]
    set y [expr {max($y, [snap_up [expr {$core_y0 + $macro_halo}] $macro_grid_y])}]
    set y [expr {min($y, [snap_down [expr {$core_y1 - $macro_halo - $queue_height}] $macro_grid_y])}]
    place_macro -macro_name [$inst getName] -location [list $queue_x $y] -orientation MY
}

# KEEP-OUTS
# A hard placement blockage of macro_halo around every macro keeps cells off the pin edges and
# off the strips between abutting macros.
foreach inst [concat [macro_instances fakeram_256x64] $queues] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [dbu $core_x0])}] [expr {max([$box yMin] - $halo, [dbu $core_y0])}] \
        [expr {min([$box xMax] + $halo, [dbu $core_x1])}] [expr {min([$box yMax] + $halo, [dbu $core_y1])}]
    $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# tapcell can leave a short row piece beside a macro without a tap. Each such piece gets evenly
# spaced taps, and then every site must lie within tap_reach of a tap in its own row.
set tap_cell [$db findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_cell} {
        dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set site_dbu [$site getWidth]
set added 0
set worst_reach 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set inside {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $x0 && $x < $x1} { lappend inside $x }
        }
    }
    if {[llength $inside] == 0} {
        set count [expr {int(ceil(double($x1 - $x0) / [dbu [expr {2.0 * $tap_distance}]]))}]
        for {set i 0} {$i < $count} {incr i} {
            set x [expr {$x0 + int(($i + 0.5) * ($x1 - $x0) / $count / $site_dbu) * $site_dbu}]
            set tap [odb::dbInst_create $block $tap_cell "TAP_CHANNEL_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $y
            $tap setPlacementStatus FIRM
            lappend inside $x
            incr added
        }
    }
    set points [lsort -integer $inside]
    set reach [expr {max([lindex $points 0] - $x0, $x1 - [lindex $points end])}]
    foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    set worst_reach [expr {max($worst_reach, [microns $reach])}]
}
puts [format "channel taps added %d, farthest site from a tap in its row %.2f um" $added $worst_reach]
if {$worst_reach > $tap_reach} {
    error "a row site lies [format %.2f $worst_reach] um from its nearest tap"
}

# PINS
source $flow_dir/pins.tcl

# REPORT
set macro_count [llength [concat [macro_instances fakeram_256x64] $queues]]
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_cell} {
        set tap_area [expr {$tap_area + [area_of $tap_cell]}]
    }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set report [open $reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "aspect %.4f" [expr {$die_width / $die_height}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "macros %d" $macro_count]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "bank_channel_um %.3f" $channel]
puts $report [format "middle_channel_um %.3f" $middle]
puts $report [format "field_um %.3f %.3f %.3f %.3f" $field_x0 $field_y0 $field_x1 [expr {$field_y0 + $field_height}]]
puts $report [format "bands_um west %.3f east %.3f south %.3f north %.3f" $west_band $east_band $south_band $north_band]
close $report
puts [format "die %.3f x %.3f um, starting utilization %.1f%%" $die_width $die_height [expr {100.0 * $utilization}]]

write_db $results/2_floorplan.odb
