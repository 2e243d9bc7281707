source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

load_checkpoint $::env(CHECKPOINT)
load_constraints 1

# A routed checkpoint is extracted with the router's rules, and the parasitics are written out and
# read back for each corner, since the extraction alone leaves the timer on estimated wires: timed
# so, the latest core_clk arrival of run first_full_pass read 224 ps, and 410 ps once read back,
# as sign-off's parasitics give (tools/README.rst). CLOCK_SPEF_DIR may name a folder of sign-off's
# parasitics (SS.spef for the slow corner, FF.spef for the fast one) to read in their place. An
# unrouted checkpoint is estimated.
# CLOCK_GLOBAL_ROUTE=1 routes an unrouted checkpoint globally first and estimates from those
# routes, which is how a tree is judged before it is routed.
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set global_routes [expr {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)}]
if {[$clock_net getWire] eq "NULL"} {
    if {$spef_dir ne ""} {
        puts "FAIL parasitics given for $::env(CHECKPOINT), which is not routed"
        exit 1
    }
    if {$global_routes} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach {layer adjustment} $routing_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route
        set_extraction_rules_file $platform_dir/rcx_patterns.rules
        estimate_parasitics -global_routing
        puts "INFO parasitics estimated from global routes with the extraction rules"
    } else {
        estimate_parasitics -placement
        puts "INFO parasitics estimated from the placement"
    }
} else {
    if {$spef_dir eq ""} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $reports/$::env(CHECKPOINT).spef
        set files [list slow $reports/$::env(CHECKPOINT).spef fast $reports/$::env(CHECKPOINT).spef]
        puts "INFO parasitics extracted from the routed wires"
    } else {
        set files [list slow $spef_dir/SS.spef fast $spef_dir/FF.spef]
        puts "INFO parasitics read from $spef_dir"
    }
    dict for {corner file} $files {
        if {![file exists $file]} {
            puts "FAIL no parasitics file $file"
            exit 1
        }
        read_spef -corner $corner $file
    }
}

# LIMITS (ps)
set insertion_limit {core_clk 380 axi_clk 450}
set skew_limit 60
set port_spread_limit 25
# axi_clk_out leaves from its own gate, fed from the clock port. Holding it to 150 ps
# leaves the AXI master at least 300 ps of the 450 ps control-clock insertion for its own tree.
set forwarded_limit 150

# Rising arrival at a pin as {early late}, or {} where the clock does not reach it.
proc rise_arrival {scene clock pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Every clock pin of the macros. The register file's write clock wclk is not a register clock to
# the timer, because its view clocks no register group, so the pins are taken by is_clock.
proc macro_clock_pins {} {
    set pins {}
    foreach master $::macro_masters {
        foreach cell [get_cells -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} { lappend pins $pin }
            }
        }
    }
    return $pins
}

set failures 0
proc judge {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

set macro_pins [macro_clock_pins]

# Registers on the paths of the ports that carry a budget.
set budget_inputs [get_ports -filter "direction == input" {ingress* drain*_ready timebase* s_axi_*}]
set budget_outputs [get_ports -filter "direction == output" {drain* s_axi_*}]
set port_cells {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only] { dict set port_cells [get_full_name [$pin instance]] 1 }
foreach pin [get_fanin -to $budget_outputs -startpoints_only] { dict set port_cells [get_full_name [$pin instance]] 1 }

# Clock path of a sink as lines of stage, cell, place and late arrival, from the clock port down.
proc clock_path_stages {scene clock pin} {
    set lines {}
    set sink $pin
    while {1} {
        set net [get_nets -of_objects $sink]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            break
        }
        set inst [$driver instance]
        set input [get_pins -of_objects $inst -filter "direction == input && (name == A || name == CLK)"]
        set arrival [rise_arrival $scene $clock $driver]
        set late [expr {$arrival eq {} ? "-" : [format %.1f [lindex $arrival 1]]}]
        set location [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation]
        lappend lines [format "%-20s %8.1f %8.1f %8s  %s" [get_property $inst ref_name] \
            [microns [lindex $location 0]] [microns [lindex $location 1]] $late [get_full_name $inst]]
        set sink $input
    }
    set arrival [rise_arrival $scene $clock $pin]
    lappend lines [format "%-20s %8s %8s %8.1f  %s" sink "" "" [lindex $arrival 1] [get_full_name $pin]]
    set stages [lreverse [lrange $lines 0 end-1]]
    lappend stages [lindex $lines end]
    return $stages
}

foreach scene {slow fast} {
    # INSERTION AND SKEW
    foreach clock {core_clk axi_clk} {
        # Keyed by pin, since a register file macro has two clock pins, and by instance for the
        # port registers.
        set mids {}
        set register_mids {}
        set latest 0.0
        set flop_pins [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            expr {[string match fake* [get_property [$pin instance] ref_name]] ? [continue] : $pin}
        }]
        set kinds [dict create flops $flop_pins macros $macro_pins]
        dict for {kind sinks} $kinds {
            set kind_mids {}
            set kind_latest 0.0
            foreach pin $sinks {
                set arrival [rise_arrival $scene $clock $pin]
                if {$arrival eq {}} { continue }
                lassign $arrival early late
                set mid [expr {($early + $late) / 2.0}]
                dict set mids [get_full_name $pin] $mid
                dict set register_mids [get_full_name [$pin instance]] $mid
                lappend kind_mids $mid
                if {$late > $kind_latest} {
                    set kind_latest $late
                    set kind_pin $pin
                }
            }
            if {[llength $kind_mids] == 0} { continue }
            puts [format "INFO %s %s %s: latest %.1f ps, earliest middle %.1f ps, latest middle %.1f ps over %d sinks" \
                $scene $clock $kind $kind_latest [tcl::mathfunc::min {*}$kind_mids] [tcl::mathfunc::max {*}$kind_mids] [llength $kind_mids]]
            puts "INFO $scene $clock latest $kind sink, stage by stage (cell, x, y, late arrival ps, instance):"
            foreach line [clock_path_stages $scene $clock $kind_pin] {
                puts "    $line"
            }
            if {$kind_latest > $latest} {
                set latest $kind_latest
                set latest_pin [get_full_name $kind_pin]
            }
        }
        set values [dict values $mids]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set mean_arrival $scene $clock $mean
        judge [expr {$latest <= [dict get $insertion_limit $clock]}] \
            [format "%s %s insertion %.1f ps over %d sinks, limit %d" $scene $clock $latest [llength $values] [dict get $insertion_limit $clock]]
        puts [format "INFO %s %s latest sink %s at %.1f ps" $scene $clock $latest_pin $latest]
        judge [expr {$skew <= $skew_limit}] [format "%s %s skew %.1f ps, limit %d" $scene $clock $skew $skew_limit]

        set port_mids [lmap name [dict keys $port_cells] {
            expr {[dict exists $register_mids $name] ? [dict get $register_mids $name] : [continue]}
        }]
        if {[llength $port_mids]} {
            set port_mean [expr {[tcl::mathop::+ {*}$port_mids] / [llength $port_mids]}]
            set spread [tcl::mathfunc::max {*}[lmap mid $port_mids { expr {abs($mid - $port_mean)} }]]
            judge [expr {$spread <= $port_spread_limit}] \
                [format "%s %s %d port registers within %.1f ps of their mean %.1f ps, limit %d" \
                    $scene $clock [llength $port_mids] $spread $port_mean $port_spread_limit]
        }
    }

    # FORWARDED AXI CLOCK
    set arrival [rise_arrival $scene axi_clk_out [get_ports axi_clk_out]]
    if {$arrival eq {}} {
        judge 0 "$scene axi_clk_out has no rising arrival"
        continue
    }
    set late [lindex $arrival 1]
    set remaining [expr {[dict get $mean_arrival $scene axi_clk] - $late}]
    judge [expr {$late <= $forwarded_limit && $remaining >= 0}] \
        [format "%s axi_clk_out arrives at %.1f ps, limit %d; the AXI master's tree has %.1f ps to the mean axi_clk arrival" \
            $scene $late $forwarded_limit $remaining]
}

if {$failures} {
    puts "FAILED: $failures clock checks"
    exit 1
}
puts "PASSED: every clock check"
