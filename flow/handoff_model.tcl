# A timing model is written in a session that knows only its own corner. flow/common.tcl loads
# the slow and the fast libraries together, and with both loaded the fast model took the slow
# clock-to-output, which hides hold at the chip level. This script therefore reads the settings
# and one corner's libraries itself.
source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# TIMING VIEWS
# The macros have one typical view, which stands in at every corner.
set nldm $platform_dir/lib/NLDM
foreach vt $vt_flavours {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
}
foreach macro $macro_masters {
    read_liberty $nldm/$macro.lib
}

read_db $::env(RESULTS)/8_final.odb
read_spef $handoff/periconia_sfr.spef

# The model's SDC has no driving cells. The writer would count the clock port's driver into
# every arc, and the chip level adds its own.
set ::clock_tree_built 1
read_sdc $handoff/work/model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name periconia_sfr_$corner -cell_name periconia_sfr \
    $handoff/work/periconia_sfr_$corner.lib

# ARRIVALS
# The SDC counts each port budget from the register nearest the mean clock arrival, at that
# register's early or late arrival, whichever is harder. The budget check takes the same figures.
set file [open $handoff/work/arrival_$corner.txt w]
foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    if {[lsearch $reference -reference_pin] < 0} {
        continue
    }
    with_output_to_variable text [list report_arrival -digits 3 [lindex $reference end]]
    if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of [get_name $clock] at its reference register"
    }
    puts $file [format "%s %.2f %.2f %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]] $early $late]
}
close $file
