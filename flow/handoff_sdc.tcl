source [file join [file dirname [info script]] common.tcl]

load_checkpoint 8_final
set handoff $::env(HANDOFF)
set mode $::env(MODE)

# The SDC picks the register at the mean clock arrival when it is read, so the parasitics come
# first, as at sign-off.
foreach corner {slow fast} {
    read_spef -corner $corner $handoff/periconia_sfr.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff/periconia_sfr.$mode.sdc

# The read-back must find the same timing on the netlist.
set file [open $handoff/work/timing_$mode.txt w]
foreach corner {slow fast} {
    puts $file [format "%s setup %.2f hold %.2f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $file
