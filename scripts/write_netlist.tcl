source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECKPOINT)
write_verilog $::env(NETLIST_OUT)
