# STEPS ON THE ROUTER'S OWN COMMANDS
# flow/common.tcl sources this file when PNR_HOOKS names it. Each procedure stands for one step
# that OpenROAD's own commands would take a script of their own to do.

# Extracts the routed design, repairs setup, hold, slew and capacitance, and routes the changed
# nets again, in rounds that are undone when they lose. Every gain is kept, since the last misses
# after routing are a few picoseconds.
proc routed_timing_repair {setup_margin hold_margin} {
    repair_routed_timing -rounds 3 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args -hold_missed_only -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# Checks the wires in the database against the rules, the routed repairs' and fill's included,
# and writes a marker for each fault to the report, which stays empty on a clean layout. Nothing
# is routed.
proc write_route_markers {report} {
    file delete $report
    detailed_route -check_only -output_drc $report -verbose 1
    if {![file exists $report]} {
        error "the router wrote no marker report to $report"
    }
}
