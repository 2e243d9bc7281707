# Early and late clock arrival at a pin in the fast scene, for either edge.
proc fast_clock_arrival {pin fall} {
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    if {$fall} {
        set found [regexp {v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> early late]
    } else {
        set found [regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
    }
    if {!$found} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Clock net names from a register up to the clock port.
proc clock_path {net} {
    set path {}
    while {$net ne "NULL"} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

# Skew that a shift hop has to absorb at the fast corner: the late arrival at the capturing flop
# less the early arrival at the launching one, each counted from the last clock net they share,
# because the derates of the shared part cancel. A falling-edge flop hands over to a rising-edge
# one with half a period of hold in hand.
proc hop_skew {flops tree from to} {
    lassign [dict get $flops $from] - - fall early - from_path
    lassign [dict get $flops $to] - - to_fall - late to_path
    if {$fall != $to_fall} {
        return -Inf
    }
    foreach net $from_path {
        if {[lsearch -exact $to_path $net] >= 0} {
            lassign [dict get $tree "$net $fall"] common_early common_late
            return [expr {($late - $common_late) - ($early - $common_early)}]
        }
    }
    return Inf
}

# The unit nearest to x y among the leaves that arrive within band of the latest one, as
# {distance leaf index}.
proc nearest_latest_unit {leaves leaf_arrival positions x y band} {
    set top -Inf
    dict for {leaf units} $leaves {
        set top [expr {max($top, [dict get $leaf_arrival $leaf])}]
    }
    set best [list Inf {} -1]
    dict for {leaf units} $leaves {
        if {[dict get $leaf_arrival $leaf] < $top - $band} {
            continue
        }
        set index 0
        foreach unit $units {
            lassign [dict get $positions [lindex $unit 0]] unit_x unit_y
            set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
            if {$distance < [lindex $best 0]} {
                set best [list $distance $leaf $index]
            }
            incr index
        }
    }
    return $best
}

# Each chain keeps its flops, its end flops beside the scan pins, its synchronizer pairs and its
# falling-edge flops first. Its flops are taken by local clock buffer, the leaves of each from the
# latest clock to the earliest and each leaf nearest first, so that mainly the hop into a local
# buffer can need hold padding.
proc reorder_scan_chains {{tolerance 4.0} {band 1.0} {window 40.0}} {
    set start [clock milliseconds]
    set block [ord::get_db_block]

    # SCAN FLOPS AND THEIR CLOCK PATHS
    set flops [dict create]
    set positions [dict create]
    set paths [dict create]
    set tree [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        set flop [sta::sta_to_db_inst $cell]
        set box [$flop getBBox]
        set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set positions $flop $position
        set fall [string match SDFL* [[$flop getMaster] getName]]
        set clock_pin [$flop findITerm CLK]
        set leaf [$clock_pin getNet]
        if {$leaf eq "NULL"} {
            error "[$flop getName] has no clock"
        }
        if {![dict exists $paths $leaf]} {
            dict set paths $leaf [clock_path $leaf]
        }
        set path [dict get $paths $leaf]
        foreach name $path {
            if {[dict exists $tree "$name $fall"]} {
                continue
            }
            set driver [[$block findNet $name] getFirstOutput]
            if {$driver eq "NULL"} {
                dict set tree "$name $fall" {0.0 0.0}
            } else {
                dict set tree "$name $fall" [fast_clock_arrival [sta::db_to_sta_pin $driver] $fall]
            }
        }
        lassign [fast_clock_arrival [sta::db_to_sta_pin $clock_pin] $fall] early late
        dict set flops $flop [list {*}$position $fall $early $late $path]
    }

    # CHAINS AS STITCHED
    # Repair may have put buffers and inverter pairs on the scan nets.
    set successor [dict create]
    dict for {flop position} $positions {
        set net [[$flop findITerm SI] getNet]
        while {1} {
            if {$net eq "NULL"} {
                error "the scan net to SI of [$flop getName] is open"
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                if {[$net getBTermCount] == 0} {
                    error "nothing drives SI of [$flop getName]"
                }
                set source [[lindex [$net getBTerms] 0] getName]
                set source_name $source
                break
            }
            set source [$driver getInst]
            set source_name [$source getName]
            if {[dict exists $positions $source]} {
                break
            }
            set input [$source findITerm A]
            if {$input eq "NULL"} {
                error "[[$source getMaster] getName] [$source getName] on the scan net of [$flop getName]"
            }
            set net [$input getNet]
        }
        if {[dict exists $successor $source]} {
            error "$source_name drives SI of both [[dict get $successor $source] getName] and [$flop getName]"
        }
        dict set successor $source $flop
    }
    set chains {}
    set stitched 0
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
        set chain {}
        set key "$::scan_in_port\[$index\]"
        while {[dict exists $successor $key]} {
            set key [dict get $successor $key]
            lappend chain $key
        }
        lappend chains $chain
        incr stitched [llength $chain]
    }
    if {$stitched != [dict size $positions]} {
        error "$stitched of [dict size $positions] scan flops are on a chain from $::scan_in_port"
    }

    # NEW ORDER
    set reach [dbu $window]
    set orders {}
    foreach chain $chains {
        set units {}
        for {set i 0} {$i < [llength $chain]} {incr i} {
            set flop [lindex $chain $i]
            if {[string match $::sync_first_stage_pattern [$flop getName]]} {
                lappend units [lrange $chain $i [incr i]]
            } else {
                lappend units [list $flop]
            }
        }
        set order [lindex $units 0]

        foreach edge {1 0} {
            set middle {}
            foreach unit [lrange $units 1 end-1] {
                if {[lindex [dict get $flops [lindex $unit 0]] 2] == $edge} {
                    lappend middle $unit
                }
            }
            if {[llength $middle] == 0} {
                continue
            }

            # A local buffer is met on the way north when most of its flops were stitched into
            # the first half of the chain, otherwise on the way back south.
            set locals [dict create]
            set leaf_arrival [dict create]
            set votes [dict create]
            set ys [dict create]
            set north 0
            set half [expr {[llength $middle] / 2}]
            set place 0
            foreach unit $middle {
                lassign [dict get $flops [lindex $unit 0]] - y - early - path
                set leaf [lindex $path 0]
                set local [lindex $path [expr {min(1, [llength $path] - 1)}]]
                dict update locals $local leaves {
                    dict lappend leaves $leaf $unit
                }
                if {![dict exists $leaf_arrival $leaf] || [dict get $leaf_arrival $leaf] < $early} {
                    dict set leaf_arrival $leaf $early
                }
                dict incr votes $local [expr {$place < $half ? 1 : -1}]
                dict lappend ys $local $y
                set north [expr {max($north, $y)}]
                incr place
            }
            set sweep [dict create]
            dict for {local values} $ys {
                set y [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
                dict set sweep $local [expr {[dict get $votes $local] >= 0 ? $y : 2 * $north - $y}]
            }

            # next local buffer, an unpadded hop first
            while {[dict size $locals] > 0} {
                set last [lindex $order end]
                lassign [dict get $positions $last] x y
                set front [tcl::mathfunc::min {*}[dict values $sweep]]
                set good {Inf {}}
                set nearest {Inf {}}
                dict for {local leaves} $locals {
                    if {[dict get $sweep $local] > $front + $reach} {
                        continue
                    }
                    lassign [nearest_latest_unit $leaves $leaf_arrival $positions $x $y $band] distance leaf index
                    if {$distance < [lindex $nearest 0]} {
                        set nearest [list $distance $local]
                    }
                    set entry [lindex [dict get $leaves $leaf] $index 0]
                    if {$distance < [lindex $good 0] && [hop_skew $flops $tree $last $entry] <= $tolerance} {
                        set good [list $distance $local]
                    }
                }
                set local [lindex $good 1]
                if {$local eq {}} {
                    set local [lindex $nearest 1]
                }

                # its leaves
                set leaves [dict get $locals $local]
                while {[dict size $leaves] > 0} {
                    lassign [dict get $positions [lindex $order end]] x y
                    lassign [nearest_latest_unit $leaves $leaf_arrival $positions $x $y $band] - leaf index
                    set members [dict get $leaves $leaf]
                    dict unset leaves $leaf
                    while {1} {
                        lappend order {*}[lindex $members $index]
                        set members [lreplace $members $index $index]
                        if {[llength $members] == 0} {
                            break
                        }
                        lassign [dict get $positions [lindex $order end]] x y
                        set best Inf
                        set i 0
                        foreach unit $members {
                            lassign [dict get $positions [lindex $unit 0]] unit_x unit_y
                            set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
                            if {$distance < $best} {
                                set best $distance
                                set index $i
                            }
                            incr i
                        }
                    }
                }
                dict unset locals $local
                dict unset sweep $local
            }
        }
        if {[llength $units] > 1} {
            lappend order {*}[lindex $units end]
        }

        if {[lsort $order] ne [lsort $chain]} {
            error "the new order of the chain from [[lindex $chain 0] getName] lost or repeated flops"
        }
        set rising 0
        foreach flop $order {
            set fall [lindex [dict get $flops $flop] 2]
            if {$fall && $rising} {
                error "falling-edge flop [$flop getName] follows a rising-edge flop"
            }
            set rising [expr {$rising || !$fall}]
        }
        lappend orders $order
    }

    # HOPS BEFORE AND AFTER
    foreach label {stitched reordered} chain_list [list $chains $orders] {
        set length 0
        set longest 0
        set over 0
        set hops 0
        foreach chain $chain_list {
            foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
                lassign [dict get $positions $from] from_x from_y
                lassign [dict get $positions $to] to_x to_y
                set hop [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
                incr length $hop
                set longest [expr {max($longest, $hop)}]
                if {[hop_skew $flops $tree $from $to] > $tolerance} {
                    incr over
                }
                incr hops
            }
        }
        puts [format "scan hops %s: %d, %d with clock skew over %.1f ps, %.1f mm, longest %.1f um" \
            $label $hops $over $tolerance [expr {[microns $length] / 1000.0}] [microns $longest]]
    }

    # STITCHING
    set released {}
    foreach order $orders {
        foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
            set si [$flop findITerm SI]
            set net [[$previous findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "[$previous getName] drives no net from QN"
            }
            if {[$si getNet] ne $net} {
                lappend released [[$si getNet] getName]
                $si disconnect
                $si connect $net
            }
        }
    }

    # dead scan buffers
    set removed 0
    foreach name [lsort -unique $released] {
        set net [$block findNet $name]
        while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [dict exists $positions [$driver getInst]]} {
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set input [$input getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }

    # CHAINS FILE
    set report [open $::reports/scan_chains.txt w]
    set index 0
    foreach order $orders {
        set length [llength $order]
        puts $report "chain $index $::scan_in_port\[$index\] $::scan_out_port\[$index\] length $length inverted [expr {$length % 2}]"
        foreach flop $order {
            puts $report "  [$flop getName]"
        }
        incr index
    }
    close $report
    puts [format "scan reorder: %d chains, %d buffers and inverters removed, %.1f s" \
        [llength $orders] $removed [expr {([clock milliseconds] - $start) / 1000.0}]]
}
