# Port budgets at the chip level, on the timing model of one corner alone. Like the model, the
# session loads no other corner, so it does not source flow/common.tcl.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_read.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set top periconia_sfr_top
set instance u_block

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_view "abstract periconia_sfr.lef" [list read_lef $handoff/periconia_sfr.lef]
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_view "timing model periconia_sfr_$corner.lib" [list read_liberty $handoff/periconia_sfr_$corner.lib]
read_verilog $handoff/work/$top.v
link_design $top

# ARRIVALS
# The mean clock arrival at the block's registers at this corner, and the early and late arrival
# of the register that the SDC counts the budgets from.
set file [open $handoff/work/arrival_$corner.txt]
while {[gets $file line] >= 0} {
    lassign $line clock mean early late
    dict set arrival $clock [dict create mean $mean early $early late $late]
    puts [format "INFO %s %s registers at a mean arrival of %.1f ps, budgets from %.1f ps early and %.1f ps late" \
        $corner $clock $mean $early $late]
}
close $file

# CONSTRAINTS
# The block's own SDC, moved up one level. Each port delay counts from the clock port rather than
# from the reference register, so the harder of that register's arrivals is added to input delays
# and taken from output delays. A clock divided inside the block becomes a second clock on the
# clock port, with the divided edges. Derates stay out, because the model carries them, and so do
# the reset bounds, which the model turns into setup arcs of an asynchronous pin.
set budgeted [dict create]
set file [open $handoff/periconia_sfr.func.sdc]
while {[gets $file line] >= 0} {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> master period]} {
        eval $line
    } elseif {[regexp {^set_clock_uncertainty } $line] ||
        [regexp {^set_propagated_clock } $line] || [regexp {^set_load } $line] ||
        [regexp {^set_case_analysis } $line]} {
        eval $line
    } elseif {[regexp {^create_generated_clock -name (\S+) -source (.*) -edges \{([^\}]*)\} \[get_(pins|ports) \{([^\}]*)\}\]$} \
            $line -> name source edges kind target]} {
        if {$kind eq "ports"} {
            create_generated_clock -name $name -source [get_ports $clock_port] -master_clock $master \
                -edges $edges [get_ports $target]
        } else {
            # Edge n of the master falls at (n - 1) half periods.
            set times [lmap edge $edges { expr {($edge - 1) * $period / 2.0} }]
            create_clock -name $name -period [expr {[lindex $times 2] - [lindex $times 0]}] \
                -waveform [lrange $times 0 1] -add [get_ports $clock_port]
        }
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> port]} {
        # The clock pin is driven as when the model and its arrivals were written. The library
        # that the block session named is not loaded here.
        if {$port ne $clock_port} {
            regsub { -library \S+} $line {} line
            eval $line
        }
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{[^\}]*\}\] \[get_ports \{([^\}]*)\}\]$} \
            $line -> kind delay clock side port]} {
        if {$kind eq "input"} {
            set shift [dict get $arrival $clock [expr {$side eq "-max" ? "late" : "early"}]]
        } else {
            set shift [expr {-[dict get $arrival $clock [expr {$side eq "-max" ? "early" : "late"}]]}]
        }
        set_${kind}_delay [expr {$delay + $shift}] -clock $clock $side -add_delay [get_ports $port]
        dict set budgeted $port [list $kind $clock]
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
        error "port delay in a form this check does not read: $line"
    }
}
close $file

# Launch and capture on different clocks pair here at the shared clock pin, which never happens
# inside the block: a port is timed against its own clock only.
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} {
            set_false_path -from $launch -to $capture
        }
    }
}

# SLACK BY PORT
set worst [dict create]
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set port [expr {[dict exists $budgeted $from] ? $from : [string map [list $instance/ {}] $to]}]
        if {![dict exists $budgeted $port]} {
            continue
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $port $side] || $slack < [dict get $worst $port $side]} {
            dict set worst $port $side $slack
        }
    }
}

# One line for each bus, with its worst setup and hold. Inputs that the block leaves unread have
# a budget but nothing to time.
set file [open $handoff/work/unread.txt]
set unread [read $file]
close $file
set groups [dict create]
dict for {port entry} $budgeted {
    regsub {\[\d+\]$} $port {} bus
    dict lappend groups $bus $port
}
set untimed {}
foreach bus [lsort -dictionary [dict keys $groups]] {
    set setup {}
    set hold {}
    foreach port [dict get $groups $bus] {
        if {![dict exists $worst $port max] || ![dict exists $worst $port min]} {
            if {$port ni $unread} {
                lappend untimed $port
            }
            continue
        }
        lappend setup [dict get $worst $port max]
        lappend hold [dict get $worst $port min]
    }
    if {![llength $setup]} {
        continue
    }
    lassign [dict get $budgeted [lindex [dict get $groups $bus] 0]] kind clock
    set setup [tcl::mathfunc::min {*}$setup]
    set hold [tcl::mathfunc::min {*}$hold]
    judge [expr {$setup >= 0 && $hold >= 0}] [format "%s %s: %d %ss on %s, setup slack %.1f ps, hold slack %.1f ps" \
        $corner $bus [llength [dict get $groups $bus]] $kind $clock $setup $hold]
}
judge [expr {[llength $untimed] == 0}] "$corner every budgeted port that the block reads is timed through the model ([llength $untimed] are not[expr {[llength $untimed] ? ": [some $untimed]" : ""}])"

finish
