# PORT BUFFERS
# Sign-off wants a buffer between each switching port and the logic. buffer_ports puts one on
# every port but the clock input, and the setup repairs before routing may fold one into rebuilt
# logic or hang new cells on the port's own net to gain a few picoseconds on a port path.
# keep_port_buffers marks the net between each port and its buffer dont_touch once they stand, so
# that repairs may still size the buffer (a dont_touch buffer would keep the size that the
# design-rule repair gave it) but neither take it out nor hang cells on the port's net.
# restore_port_buffers, after each repair before routing, puts a buffer back on any input port
# whose net reaches logic directly, and check_port_buffers stops a stage that ends with such a
# port.

set port_buffer_cell BUFx6f_ASAP7_75t_SL
# Least saving of weighted wire (um) for which place_port_buffers moves a port buffer.
set port_buffer_min_saving 20.0

# The buffer that serves a port: the single load of an input's net or the driver of an output's
# net, if that cell is a buffer or one of the kit's delay buffers (hold repair may swap a port
# buffer for one). Returns an empty string otherwise.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] != 1} {
            return ""
        }
        set inst [[lindex $iterms 0] getInst]
    } else {
        set inst ""
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
        return $inst
    }
    return ""
}

# Signal ports that sign-off expects a buffer on: all but the clock input, supplies and ports
# whose net reaches no cell (unread inputs).
proc buffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $::clock_port} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] == 0} {
            continue
        }
        lappend ports $bterm
    }
    return $ports
}

proc keep_port_buffers {} {
    set kept 0
    foreach bterm [buffered_ports] {
        if {[port_buffer $bterm] ne ""} {
            [$bterm getNet] setDoNotTouch 1
            incr kept
        }
    }
    puts "Port nets kept: $kept"
}

# Puts a buffer between each input port and the cells that its net reaches, where a repair left
# none, at the port; the caller legalizes the placement.
proc restore_port_buffers {} {
    set restored {}
    foreach bterm [buffered_ports] {
        if {[port_buffer $bterm] ne ""} {
            continue
        }
        if {[$bterm getIoType] ne "INPUT"} {
            error "output port [$bterm getName] has no buffer, and only input ports are restored"
        }
        set net [$bterm getNet]
        $net setDoNotTouch 0
        set box [$bterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net
        set inst [port_buffer $bterm]
        if {$inst eq ""} {
            error "no buffer could be put on port [$bterm getName]"
        }
        $net setDoNotTouch 1
        lappend restored [$bterm getName]
    }
    puts "Port buffers restored: [llength $restored] [lrange $restored 0 19]"
}

proc check_port_buffers {stage} {
    set missing {}
    set ports [buffered_ports]
    foreach bterm $ports {
        if {[port_buffer $bterm] eq ""} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "$stage: [llength $missing] of [llength $ports] ports have no buffer: [lrange $missing 0 19]"
    }
    puts "$stage: all [llength $ports] switching ports have a buffer"
}

# Weighted median of {value weight} pairs.
proc weighted_median {pairs} {
    set pairs [lsort -real -index 0 $pairs]
    set total 0
    foreach pair $pairs {
        set total [expr {$total + [lindex $pair 1]}]
    }
    set sum 0
    foreach pair $pairs {
        set sum [expr {$sum + [lindex $pair 1]}]
        if {2 * $sum >= $total} {
            return [lindex $pair 0]
        }
    }
}

# Wire (um, Manhattan) from an input port's buffer at x y to the port, counted once for each load
# because every path through the buffer takes it, and from the buffer to each load.
proc port_buffer_wire {x y port loads} {
    lassign $port px py
    set wire [expr {[llength $loads] * (abs($x - $px) + abs($y - $py))}]
    foreach load $loads {
        lassign $load lx ly
        set wire [expr {$wire + abs($x - $lx) + abs($y - $ly)}]
    }
    return $wire
}

# Moves each input port's buffer to the point where port_buffer_wire is least (the weighted
# median of the port and the loads), where that saves more than min_saving um; the caller
# legalizes the placement. The repairs can leave a buffer that serves two groups of loads beside
# one group, off the line from its port to the other.
proc place_port_buffers {min_saving} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set saved 0.0
    foreach bterm [buffered_ports] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [port_buffer $bterm]
        if {$inst eq ""} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list [microns $x] [microns $y]]
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set box [$bterm getBBox]
        set port [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set weight [llength $loads]
        set xs [list [list [lindex $port 0] $weight]]
        set ys [list [list [lindex $port 1] $weight]]
        foreach load $loads {
            lappend xs [list [lindex $load 0] 1]
            lappend ys [list [lindex $load 1] 1]
        }
        set x [weighted_median $xs]
        set y [weighted_median $ys]
        set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 2.0)}]
        set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 0.3)}]
        lassign [$inst getLocation] bx by
        set saving [expr {[port_buffer_wire [microns $bx] [microns $by] $port $loads] \
            - [port_buffer_wire $x $y $port $loads]}]
        if {$saving > $min_saving} {
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            incr moved
            set saved [expr {$saved + $saving}]
        }
    }
    puts [format "Port buffers moved: %d, saving %.0f um of weighted wire" $moved $saved]
}
