source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# Standard cells, hold buffers and the hold buffers on scan paths of a checkpoint. Taps, fill and
# decaps are not counted. A hold buffer is one that hold repair inserted (named hold<N>); it is on
# a scan path when its output reaches a scan-in pin through hold buffers alone.
load_checkpoint $::env(CHECKPOINT)

proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match {TAPCELL*} [$master getName]] \
        || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]}
}

set block [ord::get_db_block]
set standard 0
set hold {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    incr standard
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold $inst
    }
}

proc reaches_scan_in {inst} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} {
            return 1
        }
        if {[regexp {^hold[0-9]+$} [$load getName]] && [reaches_scan_in $load]} {
            return 1
        }
    }
    return 0
}

set scan_in 0
foreach inst $hold {
    incr scan_in [reaches_scan_in $inst]
}
set dbu [[$block getTech] getDbUnitsPerMicron]
puts [format "INFO %s: %d standard cells, %.0f um2 of them" $::env(CHECKPOINT) $standard [expr {$area / $dbu / $dbu}]]
puts [format "INFO %s: %d hold buffers, %d of them on scan-in paths" $::env(CHECKPOINT) [llength $hold] $scan_in]
report_design_area
