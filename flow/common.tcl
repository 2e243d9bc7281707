set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)

# The tool include names a file of procedures for the steps that take the router's own commands.
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# PHYSICAL VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# TIMING VIEWS
# The macros have one typical view, read into both corners.
define_corners slow fast
set nldm $platform_dir/lib/NLDM
foreach corner {slow fast} process {SS FF} {
    foreach vt $vt_flavours {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $nldm/$macro.lib
    }
}

proc load_checkpoint {name} {
    read_db $::results/$name.odb
    source $::platform_dir/setRC.tcl
    # Clock wires are estimated on M5 (19 ohm/mm) in place of the platform's blended 51 ohm/mm.
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
}

# Port budgets count from the mean clock arrival, so once the tree stands the SDC is read with
# ::clock_tree_built set and the clocks propagated. scan_en and test_mode are freed again after the
# SDC's case analysis, so that the shift paths get hold repair in the same session and repair sees
# the slew on the test_mode net, which a constant net would escape.
proc load_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FUNC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    unset_case_analysis [get_ports [list $::scan_enable_port $::test_mode_port]]
}

# Setup and hold at both corners, with the worst paths, into one report.
proc report_stage_timing {stage} {
    set file $::reports/${stage}_timing.txt
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $file
    report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $file
    foreach corner {slow fast} {
        foreach delay {max min} {
            puts [format "%s %s %s worst slack %.1f ps" $stage $corner $delay [worst_slack -corner $corner -$delay]]
        }
    }
    puts [format "%s setup TNS %.1f ps, hold TNS %.1f ps" $stage [total_negative_slack -max] [total_negative_slack -min]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.txt
}

# Static drop on each rail, fed at the bumps that the grid step wrote, at the slow corner. Prints
# the worst node and the 99.9th percentile of the nodes, each against the supply, into the log and
# into reports/STAGE_ir.txt, and returns the worst drop of either rail as a share of the supply.
# The bumps come from the grid step's files unless another folder of bump files is given.
proc report_ir_drop {stage {bump_dir {}}} {
    if {$bump_dir eq {}} {
        set bump_dir $::results
    }
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set summary [open $::reports/${stage}_ir.txt w]
    set worst_share 0.0
    foreach net {VDD VSS} reference [list $::supply_voltage 0.0] {
        check_power_grid -net $net -error_file $::reports/grid_$net.txt
        analyze_power_grid -net $net -corner slow -vsrc $bump_dir/bumps_$net.vsrc \
            -voltage_file $::reports/${stage}_ir_$net.csv
        set csv [open $::reports/${stage}_ir_$net.csv]
        gets $csv
        set drops {}
        while {[gets $csv line] >= 0} {
            lappend drops [expr {abs([lindex [split $line ,] end] - $reference)}]
        }
        close $csv
        if {[llength $drops] == 0} {
            error "no grid node in $::reports/${stage}_ir_$net.csv"
        }
        set drops [lsort -real -decreasing $drops]
        set worst [lindex $drops 0]
        set percentile [lindex $drops [expr {[llength $drops] / 1000}]]
        set line [format "%s %s drop: worst %.1f mV (%.2f%%), 99.9th percentile %.1f mV (%.2f%%) of %.2f V" \
            $stage $net [expr {1000 * $worst}] [expr {100 * $worst / $::supply_voltage}] \
            [expr {1000 * $percentile}] [expr {100 * $percentile / $::supply_voltage}] $::supply_voltage]
        puts $line
        puts $summary $line
        set worst_share [expr {max($worst_share, $worst / $::supply_voltage)}]
    }
    close $summary
    return $worst_share
}

# Hold repair with the kit's delay cells freed for it alone. Only ends that miss the margin are
# padded: the margin already stands on top of the SDC's hold uncertainty.
proc repair_hold {} {
    set cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
    set_dont_use $cells
}

# Raises the hold uncertainty on the clock pins of every macro (settings.tcl gives the reason).
proc set_macro_hold_uncertainty {} {
    foreach master $::macro_masters {
        set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *] -filter "is_clock == 1"]
        set_clock_uncertainty -hold $::macro_clock_hold_uncertainty $pins
    }
}

proc macro_instances {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
