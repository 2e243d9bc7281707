source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_read.tcl]

set handoff $::env(HANDOFF)
set mode $::env(MODE)

# NETLIST
read_view "netlist periconia_sfr.v" [list read_verilog $handoff/periconia_sfr.v]
read_view "link of periconia_sfr" [list link_design periconia_sfr]

set file [open $handoff/work/counts.txt]
set counts [read $file]
close $file
set expected [expr {[dict get $counts instances] - [dict get $counts physical_only]}]
set found [llength [get_cells *]]
judge [expr {$found == $expected}] "netlist has $found instances, the layout $expected besides taps, fill and decaps"

# The timing graph is built here, so that the kit's own library warnings fall outside the reads
# that are judged.
report_worst_slack -max

# PARASITICS
foreach corner {slow fast} {
    read_view "SPEF at the $corner corner" [list read_spef -corner $corner $handoff/periconia_sfr.spef]
}

# A driver without a load has no wire, so the extraction writes no net for it.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set dangling 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set loads [concat [get_pins -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
    if {[llength $loads]} {
        lappend loaded $name
    } else {
        incr dangling
    }
}
judge [expr {[llength $loaded] == 0}] "every driver with a load is annotated ([llength $loaded] are not[expr {[llength $loaded] ? ": [some $loaded]" : ""}])"
puts "INFO $dangling drivers without a load have no parasitics"

# CONSTRAINTS
read_view "SDC periconia_sfr.$mode.sdc" [list read_sdc $handoff/periconia_sfr.$mode.sdc]

# The same worst slack as the session that wrote the SDC from the layout.
set file [open $handoff/work/timing_$mode.txt]
while {[gets $file line] >= 0} {
    lassign $line corner - setup - hold
    set now_setup [worst_slack -corner $corner -max]
    set now_hold [worst_slack -corner $corner -min]
    judge [expr {abs($now_setup - $setup) < 0.05 && abs($now_hold - $hold) < 0.05}] \
        [format "%s %s setup %.2f ps and hold %.2f ps on the netlist, %.2f and %.2f ps on the layout" \
            $mode $corner $now_setup $now_hold $setup $hold]
}
close $file

finish
