source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
# SDFH and SDFL keep D, CLK and QN, and add SI and SE, so the flop keeps its function while
# scan_en is low. Every other sequential cell has no twin and stops the flow.
set swapped [dict create]
set replacements {}
set unswappable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        continue
    }
    if {![regexp {^([^_]+)(_ASAP7_.*)$} $name -> base suffix]} {
        lappend unswappable "[$inst getName] ($name)"
        continue
    }
    if {[string match SDF* $base]} {
        continue
    }
    if {![dict exists $scan_twins $base]} {
        lappend unswappable "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin [dict get $scan_twins $base]$suffix for $name"
    }
    lappend replacements $inst $twin
    dict incr swapped "$name -> [$twin getName]"
}

if {[llength $unswappable] > 0} {
    puts "flops without a scan twin:"
    foreach line [lrange $unswappable 0 19] {
        puts "  $line"
    }
    error "[llength $unswappable] flops have no scan twin"
}

# The twins have more pins, so each flop is rebuilt under its own name with its nets.
foreach {inst twin} $replacements {
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
}

# SCAN ENABLE
# Every SE pin joins scan_en now, so that no scan pin floats. The stitch step buffers the net.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
}
set total 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        $enable connect $enable_net
        incr total
    }
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the test pin of the clock gates that it infers low. In shift mode every gate must
# pass the clock, so those pins join test_mode, as the wrapper's own gates already do.
set test_net [[$block findBTerm $test_mode_port] getNet]
if {$test_net eq "NULL"} {
    error "port $test_mode_port has no net"
}
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $test_net} {
        continue
    }
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    if {$net ne "NULL" && ![string match TIELO* $driver]} {
        error "clock gate [$inst getName] has its test pin on [$net getName], not on a tie cell"
    }
    $test_pin disconnect
    $test_pin connect $test_net
    incr opened
}

# Tie cells left without a load go too.
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
}

set report [open $reports/scan_swap.txt w]
puts $report "clock gates opened by test_mode $opened"
dict for {pair count} $swapped {
    puts $report "$pair $count"
}
puts $report "scan flops $total"
close $report
puts "scan flops $total"
puts "clock gates opened by test_mode $opened"

write_db $results/3_scan_swap.odb
