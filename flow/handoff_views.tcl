source [file join [file dirname [info script]] common.tcl]

load_checkpoint 8_final
set block [ord::get_db_block]
set handoff $::env(HANDOFF)
set physical_only {TAPCELL* DECAP* FILLER*}

# NETLISTS
# The netlist for timing leaves out the taps, fill and decaps. The one with them also carries the
# supply connections, since its readers are the physical checks.
write_verilog -remove_cells $physical_only $handoff/periconia_sfr.v
write_verilog -include_pwr_gnd $handoff/periconia_sfr.physical.v

set counts [dict create instances 0 physical_only 0]
foreach inst [$block getInsts] {
    dict incr counts instances
    set master [[$inst getMaster] getName]
    foreach pattern $physical_only {
        if {[string match $pattern $master]} {
            dict incr counts physical_only
            break
        }
    }
}
set file [open $handoff/work/counts.txt w]
dict for {key value} $counts {
    puts $file "$key $value"
}
close $file

# Inputs that reach no cell have no arcs in the timing models.
set file [open $handoff/work/unread.txt w]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        puts $file [$bterm getName]
    }
}
close $file

# PARASITICS
# The kit's extraction rules hold one model, so one file serves every timing corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/periconia_sfr.spef

# SUPPLY PINS
# The chip grid lands on the M9 straps, which are the supply pins already. The M8 straps join
# the pins too, and the grid wiring on M8 and M9 is dropped, so that the abstract blocks only
# M1 to M7 and leaves the chip free around the straps.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M8"} {
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            if {$layer in {M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff/work/periconia_sfr.lef

# FLOORPLAN
# Outline, rows, pins and macros only. Nets stay where a pin needs one, without wires. The flow's
# dont_touch marks on the port nets would refuse the cells' removal, so they are cleared first.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $handoff/periconia_sfr.floorplan.def
