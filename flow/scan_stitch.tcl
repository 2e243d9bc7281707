source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set shift_nets 0
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_shift_[incr ::shift_nets]"]
        $pin connect $net
    }
    return $net
}

# The first x at or beside the wanted one whose pin would stand at least south_pin_clearance from
# every other pin on the south edge.
set south_pin_clearance [dbu 0.4]
proc free_south_location {port wanted} {
    set taken {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getName] eq $port} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMin] == 0} {
                    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    for {set step 0} {$step < 400} {incr step} {
        foreach x [list [expr {$wanted + $step * $::south_pin_clearance}] [expr {$wanted - $step * $::south_pin_clearance}]] {
            set clear 1
            foreach other $taken {
                if {abs($other - $x) < $::south_pin_clearance} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    error "no free place on the south edge near $wanted for $port"
}

# Removes a net that drives no pin and no port, with its drivers, and then the nets that fed only
# those drivers.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

proc find_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

# Sorts units (lists of x, y, ...) into a serpentine: stripes from south to north, each stripe
# walked east and west in turn, so that consecutive units are neighbours.
proc serpentine {units} {
    set count [llength $units]
    if {$count < 2} {
        return $units
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripes [expr {max(1, int(round(sqrt(double($count) * $height / $width))))}]
    set per_stripe [expr {int(ceil(double($count) / $stripes))}]
    set sorted [lsort -integer -index 1 $units]
    set ordered {}
    for {set i 0} {$i < $stripes} {incr i} {
        set stripe [lrange $sorted [expr {$i * $per_stripe}] [expr {($i + 1) * $per_stripe - 1}]]
        if {$i % 2 == 0} {
            lappend ordered {*}[lsort -integer -index 0 $stripe]
        } else {
            lappend ordered {*}[lsort -integer -decreasing -index 0 $stripe]
        }
    }
    return $ordered
}

# Splits units into parts of about equal flop count; the flop count of a unit is its third field.
proc split_units {units parts} {
    set total 0
    foreach unit $units {
        incr total [lindex $unit 2]
    }
    set result {}
    set current {}
    set done 0
    set part 1
    foreach unit $units {
        lappend current $unit
        incr done [lindex $unit 2]
        if {$part < $parts && $done >= $part * $total / double($parts)} {
            lappend result $current
            set current {}
            incr part
        }
    }
    lappend result $current
    while {[llength $result] < $parts} {
        lappend result {}
    }
    return $result
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "no scan flops: run the scan swap first"
}

# SYNCHRONIZERS
# A synchronizer's first stage must drive nothing but its second stage, so the pair is kept as
# one unit and the second stage always follows the first in its chain.
set second_of [dict create]
foreach inst $flops {
    if {![string match $sync_first_stage_pattern [$inst getName]]} {
        continue
    }
    set followers {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[string match SDF* $master] && [[$load getMTerm] getName] eq "D"} {
                    lappend followers $cell
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set out [[$cell findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $followers] != 1} {
        error "synchronizer stage [$inst getName] drives [llength $followers] flops"
    }
    dict set second_of $inst [lindex $followers 0]
}
puts "synchronizer pairs [dict size $second_of]"

# UNITS
# A unit is {x y flops edge members}. Falling-edge flops lead their chain, so that every flop
# shifts once a cycle without a lockup latch.
set paired [dict create]
dict for {first second} $second_of {
    dict set paired $second 1
}
set units {}
foreach inst $flops {
    if {[dict exists $paired $inst]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    lappend units [list {*}[centre $inst] [llength $members] $edge $members]
}

# CHAINS
# The core is cut into scan_chain_count vertical strips of equal flop count, west to east. Each
# chain runs north through the western half of its strip and back south through the eastern
# half, so it starts and ends at the south edge beside its scan pins.
set chains {}
foreach strip [split_units [lsort -integer -index 0 $units] $scan_chain_count] {
    lassign [split_units [lsort -integer -index 0 $strip] 2] west east
    set falling {}
    set rising {}
    foreach unit [concat [serpentine $west] [lreverse [serpentine $east]]] {
        if {[lindex $unit 3] eq "fall"} {
            lappend falling $unit
        } else {
            lappend rising $unit
        }
    }
    set order {}
    foreach unit [concat $falling $rising] {
        lappend order {*}[lindex $unit 4]
    }
    lappend chains $order
}

# STITCHING
# SDFH and SDFL give QN = !SI in shift, so each stage inverts and a chain of odd length returns
# its input inverted.
set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set head [find_port "$scan_in_port\[$index\]"]
    set tail [find_port "$scan_out_port\[$index\]"]

    set in_net [$head getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
        $head connect $in_net
    }
    set previous $in_net
    foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties each scan output low. The tie cell and any buffer behind it go once they drive
    # nothing.
    set old [$tail getNet]
    $tail disconnect
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
    $tail connect $previous

    # Each scan pin moves to the south edge below its chain's end flop, to the nearest place that
    # keeps clear of the pins already there, because place_pin stacks pins without a warning.
    foreach port [list "$scan_in_port\[$index\]" "$scan_out_port\[$index\]"] flop [list [lindex $chain 0] [lindex $chain end]] {
        set wanted [lindex [centre $flop] 0]
        set x [free_south_location $port $wanted]
        place_pin -pin_name $port -layer $south_pin_layer -force_to_die_boundary -location [list [microns $x] 0]
    }

    set length [llength $chain]
    puts $report "chain $index $scan_in_port\[$index\] $scan_out_port\[$index\] length $length inverted [expr {$length % 2}]"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
    puts "chain $index: $length flops"
    incr index
}
close $report

# SCAN ENABLE TREE
# SE pins are grouped in chain order, which keeps each group local. A buffer at the centre of
# each group drives it, and the buffers are grouped again until the root buffer at the port
# drives at most scan_enable_fanout loads.
set enable_port [find_port $scan_enable_port]
set enable_net [$enable_port getNet]
set loads {}
foreach chain $chains {
    foreach flop $chain {
        lappend loads [$flop findITerm SE]
    }
}
set buffer_master [$db findMaster $scan_enable_buffer]
set root_master [$db findMaster $scan_enable_root_buffer]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
        set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [centre [$pin getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "scan_enable_${level}_$buffers"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        lappend next [$buffer findITerm A]
        incr buffers
    }
    set loads $next
    incr level
}
set root [odb::dbInst_create $block $root_master scan_enable_root]
set port_box [$enable_port getBBox]
set core [$block getCoreArea]
$root setLocation [expr {max([$port_box xMin], [$core xMin])}] [$core yMin]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm Y] connect $root_net
foreach pin $loads {
    $pin disconnect
    $pin connect $root_net
}
[$root findITerm A] connect $enable_net
puts "scan enable tree: [expr {$buffers + 1}] buffers in [expr {$level + 1}] levels"

global_connect

write_db $results/5_2_scan.odb
