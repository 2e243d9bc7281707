# READ-BACK VERDICTS
set failures 0

proc judge {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# Reads one view and fails it on any warning or error that the reader prints, except those that
# match expected, which are counted apart. A view that can't be read ends the check, because
# nothing after it could be judged.
proc read_view {label command {expected {}}} {
    set status [catch {with_output_to_variable text $command} message]
    puts -nonewline $text
    set complaints [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)|^(Warning|Error)}]
    set known {}
    if {$expected ne {}} {
        set known [lsearch -all -inline -regexp $complaints $expected]
        set complaints [lsearch -all -inline -not -regexp $complaints $expected]
        puts "INFO $label: [llength $known] expected warnings"
    }
    judge [expr {!$status && [llength $complaints] == 0}] \
        "$label read with [llength $complaints] warnings or errors"
    if {$status} {
        puts "FAILED: $label could not be read ($message)"
        exit 1
    }
}

# Names of a list, the first few of them, for a verdict line.
proc some {names} {
    set shown [lrange [lsort -dictionary $names] 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

proc finish {} {
    if {$::failures} {
        puts "FAILED: $::failures checks"
        exit 1
    }
    puts "PASSED: every check"
}
