# Ports matching the patterns, bus by bus in name order, each bus from bit 0.
proc ports_in_order {patterns {skip {}}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $skip $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> bus bit
                lappend found [list $bus [expr {$bit eq "" ? 0 : $bit}] $name]
                break
            }
        }
    }
    return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# Spreads the ports evenly along a list of spans of one edge (from..to, in um), the first port at
# the from end. Side pins take the side layers in turn.
proc spread_pins {names edge spans} {
    if {[llength $names] == 0} {
        return
    }
    set length 0.0
    foreach span $spans {
        set length [expr {$length + abs([lindex $span 1] - [lindex $span 0])}]
    }
    set pitch [expr {$length / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {($index + 0.5) * $pitch}]
        foreach span $spans {
            lassign $span from to
            if {$along <= abs($to - $from) || $span eq [lindex $spans end]} {
                break
            }
            set along [expr {$along - abs($to - $from)}]
        }
        set position [expr {$from + ($to > $from ? $along : -$along)}]
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
            south { set location [list $position 0] }
        }
        if {$edge eq "south"} {
            set layer $::south_pin_layer
        } else {
            set layer [lindex $::side_pin_layers [expr {$index % [llength $::side_pin_layers]}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# SIDE PORTS
# Port p owns the p-th quarter of the die height from the north, inside the core. Ingress port p
# fills it, level with the rows of its unpacker and reassembly unit in the west band. Drain port p
# is centred on record queue p, which its drain engine faces across the queue's pin edge.
set quarter [expr {$die_height / 4.0}]
set queue_centre [dict create]
foreach inst [macro_instances fakeregfile_128x64] {
    regexp $queue_pattern [$inst getName] -> port
    set box [$inst getBBox]
    dict set queue_centre $port [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach edge {west east} patterns [list $west_ports $east_ports] {
    set port 0
    foreach pattern $patterns {
        set top [expr {min($core_y1, $die_height - $port * $quarter) - $pin_span_inset}]
        set bottom [expr {max($core_y0, $die_height - ($port + 1) * $quarter) + $pin_span_inset}]
        if {$edge eq "east"} {
            set half [expr {($top - $bottom) / 2.0}]
            set centre [dict get $queue_centre $port]
            set centre [expr {min(max($centre, $bottom + $half), $top - $half)}]
            set top [expr {$centre + $half}]
            set bottom [expr {$centre - $half}]
        }
        spread_pins [ports_in_order [list $pattern]] $edge [list [list $top $bottom]]
        incr port
    }
}

# SOUTH PORTS
# clk enters at the middle of the south edge, under the clock tree's root, and the divider's
# ports and the test controls stand just east of it. The control registers take the part of the
# south band centred there, as wide as their share of the band's cell area, because the divider
# gate hangs from the tree's trunk and the AXI clock must reach them within its cap. The retry
# tracker takes its events from the unpackers, so it and timebase get the edge west of them.
# The scan pins wait east of the control registers until the chains are stitched.
set centre_x [expr {$die_width / 2.0}]
place_pin -pin_name $clock_port -layer $south_pin_layer -location [list $centre_x 0] -force_to_die_boundary
set clock_group [ports_in_order $clock_group_ports]
set group_x1 [expr {$centre_x + $south_pin_pitch * ([llength $clock_group] + 0.5)}]
spread_pins $clock_group south [list [list [expr {$centre_x + $south_pin_pitch / 2.0}] $group_x1]]

set tracker_area [dict get $band_area tracker]
set control_area [dict get $band_area control]
set control_width [expr {$field_width * $control_area / ($tracker_area + $control_area)}]
set control_x0 [expr {min(max($centre_x - $control_width / 2.0, $field_x0), $field_x1 - $control_width)}]
set control_x1 [expr {$control_x0 + $control_width}]
set clock_x0 [expr {$centre_x - $south_pin_pitch}]
spread_pins [ports_in_order {s_axi_*}] south \
    [list [list $control_x0 $clock_x0] [list [expr {$group_x1 + $south_pin_pitch}] $control_x1]]
set tracker_x0 [expr {$core_x0 + $pin_span_inset}]
spread_pins [ports_in_order {timebase*}] south [list [list $tracker_x0 [expr {$control_x0 - $pin_span_inset}]]]
puts [format "south edge: retry tracker %.3f to %.3f um, control registers %.3f to %.3f um" \
    $tracker_x0 $control_x0 $control_x0 $control_x1]

set placed [concat $clock_port $clock_group [ports_in_order {s_axi_* timebase*}]]
spread_pins [ports_in_order $south_ports $placed] south \
    [list [list [expr {$control_x1 + $pin_span_inset}] [expr {$core_x1 - $pin_span_inset}]]]
