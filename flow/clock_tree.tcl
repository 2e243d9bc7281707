# Procedures of the planned clock tree, sourced by the clock-tree stage.

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Splits {x y item} triples by halving the longer side of their box at the median, until each
# group has at most max_count items and a box of at most max_span (dbu) on each side.
proc split_by_place {points max_count max_span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $max_count && $width <= $max_span && $height <= $max_span} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
        [split_by_place [lrange $sorted $half end] $max_count $max_span]]
}

# Splitting by halves leaves single registers behind where a group is spread thinly. A group of
# fewer than min_count joins its nearest neighbour when the two stay within the count and
# within twice the span, so that no gate copy or leaf buffer is kept for one or two registers.
proc group_by_place {points max_count max_span {min_count 4}} {
    set groups [split_by_place $points $max_count $max_span]
    set merged 1
    while {$merged} {
        set merged 0
        set order [lsort -integer -index 0 [lmap group $groups {list [llength $group] $group}]]
        set groups [lmap item $order {lindex $item 1}]
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {[llength $group] >= $min_count} {
                break
            }
            lassign [centroid $group] x y
            set best -1
            set best_distance 0
            for {set other 0} {$other < [llength $groups]} {incr other} {
                if {$other == $index} {
                    continue
                }
                lassign [centroid [lindex $groups $other]] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance > 2 * $max_span || ($best >= 0 && $distance >= $best_distance)} {
                    continue
                }
                set candidate [concat $group [lindex $groups $other]]
                if {[llength $candidate] <= $max_count && [group_span $candidate] <= 2 * $max_span} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best >= 0} {
                lset groups $best [concat [lindex $groups $best] $group]
                set groups [lreplace $groups $index $index]
                set merged 1
                break
            }
        }
    }
    return $groups
}

proc group_span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# GATE CLONES
# A clock gate whose registers are many or spread is copied once for each local group of them,
# so that every gate drives its group directly from the leaf level of the tree. Each copy shares
# the enable and test-enable nets and sits at the middle of its group.
proc clone_clock_gates {max_count max_span master_name keep} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $keep [$inst getName]] < 0} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set points [lmap iterm [clock_loads $output] {concat [pin_place $iterm] [list $iterm]}]
        if {[llength $points] == 0} {
            continue
        }
        # Each macro clock pin loads as much as a few dozen registers, so it gets a gate of its
        # own beside the pin.
        set groups {}
        set registers {}
        foreach point $points {
            if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
                lappend groups [list $point]
            } else {
                lappend registers $point
            }
        }
        if {[llength $registers]} {
            set groups [concat $groups [group_by_place $registers $max_count [dbu $max_span]]]
        }
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set copy $gate
                $gate swapMaster $master
            } else {
                set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
                set net [odb::dbNet_create $block "[$output getName]_copy$index"]
                $net setSigType CLOCK
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$copy findITerm GCLK] connect $net
                foreach point $group {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $copy setLocation {*}[centroid $group]
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "clock gates [llength $gates], copies added $copies"
    return $copies
}

# Places a buffer of master at the middle of the group and moves the group's pins onto its
# output. Returns its input pin as a {x y iterm} triple.
proc drive_group {name master_name group {clearance 0}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    set place [centroid $group]
    if {$clearance > 0} {
        set place [clear_of_macros $place [dbu $clearance]]
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    return [concat $place [list [$buffer findITerm A]]]
}

# Moves a place sideways until it is at least margin (dbu) from the left and right edges of every
# macro level with it. A row that ends at a macro has no strap via over its last few microns, and
# a quadrant buffer there drew the rails down 19 mV, 3.0% of the supply, at sign-off.
proc clear_of_macros {place margin} {
    lassign $place x y
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$y >= [$box yMin] && $y <= [$box yMax]} {
                lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
            }
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    foreach span $merged {
        lassign $span left right
        if {$x > $left && $x < $right} {
            set x [expr {$x - $left <= $right - $x ? $left : $right}]
            break
        }
    }
    return [list $x $y]
}

proc driven_loads {net} {
    return [lmap iterm [clock_loads $net] {concat [pin_place $iterm] [list $iterm]}]
}

# LEAF LEVEL
# Registers on the ungated clock get leaf buffers in local groups, like the gated groups that the
# gate copies drive. Returns every leaf driver's clock input.
proc build_leaf_level {clock_net max_count max_span leaf_master} {
    set registers {}
    set gates {}
    foreach point [driven_loads $clock_net] {
        set master [[[lindex $point 2] getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend gates $point
        } else {
            lappend registers $point
        }
    }
    set index 0
    set drivers $gates
    foreach group [group_by_place $registers $max_count [dbu $max_span]] {
        lappend drivers [drive_group clock_leaf_[incr index] $leaf_master $group]
    }
    puts "leaf buffers $index, clock gates [llength $gates]"
    return $drivers
}

# A clock gate with too many registers for one stage gets leaf buffers beneath it.
proc buffer_below_gate {gate_name max_count max_span leaf_master} {
    set gate [[ord::get_db_block] findInst $gate_name]
    set net [[$gate findITerm GCLK] getNet]
    set groups [split_by_place [driven_loads $net] $max_count [dbu $max_span]]
    if {[llength $groups] < 2} {
        return
    }
    set index 0
    foreach group $groups {
        [lindex [drive_group [$net getName]_leaf[incr index] $leaf_master $group] 2] connect $net
    }
    puts "$gate_name drives $index leaf buffers"
}

# TRUNK
# Column edges of the trunk's grid (dbu), at the middle of each column of macros, so that no
# channel of registers between two macro columns is split between two taps. A column of cells
# wider than max_width (um), such as the band west of the field, is split evenly.
proc field_column_edges {box max_width} {
    lassign $box x0 y0 x1 y1
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            lappend spans [list [$bbox xMin] [$bbox xMax]]
        }
    }
    # Macro columns closer than a halo merge, as a mirrored pair does.
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {[llength $merged] && $left <= [lindex $merged end 1] + [dbu 5]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
        } else {
            lappend merged $span
        }
    }
    set edges {}
    set previous $x0
    foreach span [concat [lmap span $merged {expr {([lindex $span 0] + [lindex $span 1]) / 2}}] $x1] {
        set parts [expr {int(ceil(double($span - $previous) / [dbu $max_width]))}]
        for {set part 1} {$part < $parts} {incr part} {
            lappend edges [expr {$previous + ($span - $previous) * $part / $parts}]
        }
        if {$span < $x1} {
            lappend edges $span
        }
        set previous $span
    }
    return $edges
}

# H-tree trunk over a grid of cells on the core, with the column edges given. Each cell's leaf
# drivers are split into local groups, each driven by a local buffer, and the tap of the cell
# drives them. A quadrant buffer drives the taps of its quarter of the core, and the root at the
# middle drives the four quadrant buffers. Returns the trunk nets and the tap nets.
proc build_h_trunk {clock_net drivers box column_edges rows trunk_master local_master local_count local_span tap_count
    trunk_clearance heavy_count heavy_master} {
    lassign $box x0 y0 x1 y1
    set middle_x [expr {($x0 + $x1) / 2}]
    set cell_height [expr {($y1 - $y0) / double($rows)}]
    set cells [dict create]
    foreach point $drivers {
        set column 0
        foreach edge $column_edges {
            if {[lindex $point 0] < $edge} {
                break
            }
            incr column
        }
        set row [expr {min($rows - 1, max(0, int(([lindex $point 1] - $y0) / $cell_height)))}]
        dict lappend cells "$column $row" $point
    }
    set quadrants [dict create]
    set tap_nets {}
    set local_index 0
    dict for {cell points} $cells {
        lassign $cell column row
        set locals {}
        # Halving at the median can leave a whole cell in groups of the full count, whose local
        # buffers then run 15 ps behind those of groups of seven, so such a group gets a larger one.
        foreach group [split_by_place $points $local_count [dbu $local_span]] {
            set master [expr {[llength $group] >= $heavy_count ? $heavy_master : $local_master}]
            lappend locals [drive_group clock_local_[incr local_index] $master $group]
        }
        set tap_index 0
        foreach group [split_by_place $locals $tap_count [dbu 1000]] {
            set name clock_tap_${column}_${row}_[incr tap_index]
            set tap [drive_group $name $trunk_master $group]
            lappend tap_nets ${name}_net
            dict lappend quadrants "[expr {[lindex $tap 0] >= $middle_x}] [expr {2 * $row / $rows}]" $tap
        }
    }
    set trunk_nets {}
    set branches {}
    dict for {quadrant taps} $quadrants {
        lassign $quadrant column row
        lappend branches [drive_group clock_quadrant_${column}_$row $trunk_master $taps $trunk_clearance]
        lappend trunk_nets clock_quadrant_${column}_${row}_net
    }
    set root [lindex [drive_group clock_root $trunk_master $branches $trunk_clearance] 2]
    lappend trunk_nets clock_root_net
    $root connect $clock_net
    puts "trunk: [llength $tap_nets] taps, $local_index local buffers, [llength $branches] quadrant buffers"
    return [list $trunk_nets $tap_nets]
}

# BALANCE
# Late rising arrival (ps) at a pin in the slow scene, or -1 where no core clock reaches it.
proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0} {
        return -1
    }
    scan [string range $text [expr {$at + 15}] end] %f:%f early late
    return $late
}

# Worst late slew (ps) in the slow scene at the loads of an instance's output pin.
proc load_slew {inst output} {
    set worst 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Leaf drivers are resized one step at a time along their size ladders: the latest ones up and
# those earlier than the window below the latest down, so that the leaf level ends close to the
# latest arrival without moving it. A driver whose loads see more slew than the cap goes up
# whatever its arrival, and a step down that would take its loads over the cap is taken back.
proc balance_leaf_drivers {ladders window rounds keep {slew_cap 1e9}} {
    set block [ord::get_db_block]
    set drivers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([string match clock_leaf_* $name] || [string match ICG* [[$inst getMaster] getName]])
            && [lsearch -exact $keep $name] < 0} {
            lappend drivers $inst
        }
    }
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set arrivals {}
        foreach inst $drivers {
            set master [[$inst getMaster] getName]
            foreach ladder $ladders {
                set step [lsearch -exact $ladder $master]
                if {$step < 0} {
                    continue
                }
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                set arrival [slow_arrival [get_pins [$inst getName]/$output]]
                if {$arrival >= 0 && $arrival < [get_property [get_clocks core_clk] period]} {
                    lappend arrivals [list $arrival $inst $ladder $step [load_slew $inst $output]]
                }
                break
            }
        }
        set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 0}]]
        set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 0}]]
        set spread [expr {$latest - $earliest}]
        set slow 0
        foreach item $arrivals {
            if {[lindex $item 4] > $slew_cap} {
                incr slow
            }
        }
        if {![info exists best] || $slow < [lindex $best 0]
            || ($slow == [lindex $best 0] && $spread < [lindex $best 1])} {
            set best [list $slow $spread [lmap inst $drivers {[$inst getMaster] getName}]]
        }
        if {$round > $rounds} {
            break
        }
        set up 0
        set down 0
        foreach item $arrivals {
            lassign $item arrival inst ladder step slew
            if {($arrival > $latest - 5.0 || $slew > $slew_cap) && $step + 1 < [llength $ladder]} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
                incr up
            } elseif {$arrival < $latest - $window && $step > 0 && $slew < $slew_cap} {
                set output [expr {[string match ICG* [lindex $ladder $step]] ? "GCLK" : "Y"}]
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step - 1}]]]
                if {[load_slew $inst $output] > $slew_cap} {
                    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
                } else {
                    incr down
                }
            }
        }
        puts [format "balance round %d: leaf drivers from %.1f to %.1f ps, %d up, %d down, %d over the slew cap" \
            $round $earliest $latest $up $down $slow]
    }

    # A round can spread the drivers further than the one before, because a step down under a
    # heavy load overshoots the latest driver. The sizes with the fewest drivers over the slew cap,
    # and then the narrowest spread, are kept.
    puts [format "balance end: leaf drivers from %.1f to %.1f ps, %d over the slew cap" $earliest $latest $slow]
    if {$slow > [lindex $best 0] || $spread > [lindex $best 1]} {
        foreach inst $drivers master [lindex $best 2] {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        puts [format "balance: leaf drivers back to the sizes that spread them over %.1f ps, %d over the slew cap" \
            [lindex $best 1] [lindex $best 0]]
    }
}

# Taps drive from 2 to 24 local buffers, and a tap with a few near loads runs up to 50 ps ahead of
# the full ones, further than the leaf level can make up under the slew cap. Each round steps down
# one size every tap whose output is earlier than the window below the latest tap.
proc balance_taps {ladder window rounds slew_cap} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_tap_* [$inst getName]]} {
            lappend taps $inst
        }
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set arrivals [lmap inst $taps {slow_arrival [get_pins [$inst getName]/Y]}]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set down 0
        foreach inst $taps arrival $arrivals {
            set master [[$inst getMaster] getName]
            set step [lsearch -exact $ladder $master]
            if {$arrival < $latest - $window && $step > 0} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step - 1}]]]
                if {[load_slew $inst Y] > $slew_cap} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                } else {
                    incr down
                }
            }
        }
        puts [format "tap balance round %d: taps from %.1f to %.1f ps, %d down" $round $earliest $latest $down]
        if {$down == 0} {
            break
        }
    }
}

# Moves a leaf driver's clock input one level up the tree, onto the net that feeds its local
# buffer.
proc lift_to_tap {inst_name} {
    set input [[[ord::get_db_block] findInst $inst_name] findITerm CLK]
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set local [$iterm getInst]
        }
    }
    set tap_net [[$local findITerm A] getNet]
    $input disconnect
    $input connect $tap_net
}

# The port registers of core_clk must lie within 25 ps of their mean arrival, and the port
# budgets count from the mean arrival of all registers. On the routed tree of commit a773f1d the
# drains' port registers, at the east edge under the lightest taps, arrived up to 59 ps before that
# mean at sign-off, and drain2_ready missed setup by 9.3 ps. Their leaf drivers are stepped one size
# at a time towards the mean of a sample of all registers, each by the mean of its own port
# registers, until every one lies within the window, with the same slew cap as the balance above.
# A driver at the foot of its ladder steps its local buffer down instead.
proc balance_port_drivers {ladders local_ladder window rounds keep slew_cap} {
    set block [ord::get_db_block]
    set inputs [get_ports -filter "direction == input" {ingress* drain*_ready timebase*}]
    set outputs [get_ports -filter "direction == output" {drain*}]
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        dict set registers [get_full_name [$pin instance]] 1
    }
    set loads {}
    foreach name [dict keys $registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set source [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$source eq "NULL" || [lsearch -exact $keep [[$source getInst] getName]] >= 0} {
            continue
        }
        dict lappend loads [[$source getInst] getName] $name
    }
    set sample {}
    set index 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [[$inst getMaster] isSequential] && [incr index] % 25 == 0} {
            lappend sample [$inst getName]
        }
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set means {}
        set all {}
        dict for {driver names} $loads {
            set arrivals [lmap name $names {slow_arrival [get_pins $name/CLK]}]
            lappend all {*}$arrivals
            dict set means $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
        set sampled [lsearch -all -inline -not -exact [lmap name $sample {slow_arrival [get_pins $name/CLK]}] -1]
        set mean [expr {[tcl::mathop::+ {*}$sampled] / [llength $sampled]}]
        set earliest [tcl::mathfunc::min {*}$all]
        set latest [tcl::mathfunc::max {*}$all]
        set up 0
        set down 0
        dict for {driver arrival} $means {
            set inst [$block findInst $driver]
            set master [[$inst getMaster] getName]
            foreach ladder $ladders {
                set step [lsearch -exact $ladder $master]
                if {$step >= 0} {
                    break
                }
            }
            if {$step < 0} {
                continue
            }
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            if {$arrival > $mean + $window && $step + 1 < [llength $ladder]} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
                incr up
            } elseif {$arrival < $mean - $window && $step > 0} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step - 1}]]]
                if {[load_slew $inst $output] > $slew_cap} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                } else {
                    incr down
                }
            } elseif {$arrival < $mean - $window} {
                set local [[[[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet] getFirstOutput] getInst]
                set local_master [[$local getMaster] getName]
                set local_step [lsearch -exact $local_ladder $local_master]
                if {[string match clock_local_* [$local getName]] && $local_step > 0} {
                    $local swapMaster [[ord::get_db] findMaster [lindex $local_ladder [expr {$local_step - 1}]]]
                    if {[load_slew $local Y] > $slew_cap} {
                        $local swapMaster [[ord::get_db] findMaster $local_master]
                    } else {
                        incr down
                    }
                }
            }
        }
        puts [format "port balance round %d: %d port registers from %.1f to %.1f ps, mean of all %.1f ps, %d up, %d down" \
            $round [llength $all] $earliest $latest $mean $up $down]
        if {$up + $down == 0} {
            break
        }
    }
}
