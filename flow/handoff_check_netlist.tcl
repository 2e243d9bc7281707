source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_read.tcl]

set handoff $::env(HANDOFF)

read_view "netlist periconia_sfr.physical.v" [list read_verilog $handoff/periconia_sfr.physical.v]
# The kit gives its taps, fill and decaps no timing view, which the link notes for each master.
read_view "link of periconia_sfr" [list link_design periconia_sfr] {(TAPCELL|DECAP|FILLER)\w*_ASAP7}

set file [open $handoff/work/counts.txt]
set counts [read $file]
close $file

# Every instance of the layout, the taps, fill and decaps among them, with its supplies.
set physical_only 0
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]} {
        incr physical_only
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
            break
        }
    }
}
set found [llength [[ord::get_db_block] getInsts]]
judge [expr {$found == [dict get $counts instances]}] \
    "netlist has $found instances, the layout [dict get $counts instances]"
judge [expr {$physical_only == [dict get $counts physical_only]}] \
    "netlist has $physical_only taps, fill and decaps, the layout [dict get $counts physical_only]"
judge [expr {[llength $unpowered] == 0}] \
    "every instance has its supply pins connected ([llength $unpowered] have not[expr {[llength $unpowered] ? ": [some $unpowered]" : ""}])"

finish
