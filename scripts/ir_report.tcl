# Static IR drop of a finished layout, by the project's own script. Each rail is fed at the bumps
# that the grid step wrote.
# Cell and macro power come from a sign-off run's per-instance table (the workload's activity at
# SS), with the configuration's [power] macro_mw added to each macro. (At the timer's default
# activity the cells draw about twice the workload's power, which bounds the drop from above only.)
# Environment: RESULTS, SDC_FUNC, THREADS; POWER_TSV (required, power/instances.tsv of a sign-off
# run); SIGNOFF_CONFIG (for macro_mw); CHECKPOINT (default 8_final); BUMPS (a folder with
# bumps_VDD.vsrc and bumps_VSS.vsrc, default RESULTS).
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "8_final"}]
set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : $results}]
foreach net {VDD VSS} {
    if {![file exists $bumps/bumps_$net.vsrc]} {
        fail "no bump file $bumps/bumps_$net.vsrc"
    }
}
if {![info exists ::env(POWER_TSV)] || ![file exists $::env(POWER_TSV)]} {
    fail "no per-instance power table (POWER_TSV) from a sign-off run"
}

# Macro power added by the sign-off configuration, in mW.
set added {}
if {[info exists ::env(SIGNOFF_CONFIG)]} {
    set handle [open $::env(SIGNOFF_CONFIG)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> master mw]} {
            dict set added $master $mw
        }
    }
    close $handle
}

load_checkpoint $checkpoint
load_constraints 1
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
if {[$clock_net getWire] eq "NULL"} {
    fail "$checkpoint is not routed"
}

# WORKLOAD POWER
set handle [open $::env(POWER_TSV)]
set header [split [gets $handle] \t]
set name_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
    fail "$::env(POWER_TSV) has no instance, cell and total_w columns"
}
set rows 0
set total 0.0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts]} {
        fail "unreadable power '$watts' for $name"
    }
    set master [lindex $fields $cell_column]
    if {[dict exists $added $master]} {
        set watts [expr {$watts + [dict get $added $master] / 1000.0}]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name in $checkpoint"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
    set total [expr {$total + $watts}]
    incr rows
}
close $handle
if {$rows == 0} {
    fail "$::env(POWER_TSV) lists no instance"
}
puts [format "INFO workload power %.1f mW over %d instances" [expr {1000 * $total}] $rows]

set share [report_ir_drop $checkpoint $bumps]
set text [format "worst static drop %.2f%% of %.2f V at SS on the workload, limit %.1f%%" \
    [expr {100 * $share}] $supply_voltage [expr {100 * $ir_drop_limit}]]
if {$share > $ir_drop_limit} {
    fail $text
}
puts "PASS $text"
