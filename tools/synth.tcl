set results $::env(RESULTS)
set lanes $::env(LANES)
file mkdir $results/reports

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first, so it gives the flops, the clock gates and the time unit (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}

# The macro views are in ns and pF and typical only, so they must come after every cell library.
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and latches, set/reset flops and scan flops are left
# to the scan swap. Fractional drives are barred as in the kit's reference flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7*
    SDF*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Every RTL register keeps its own flop, value and name, because the sign-off RTL check pairs
# registers by name and cannot follow merged or complemented ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources [list rtl/sfr_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
read_rtl -top periconia_sfr -parameter LANES=$lanes -ignore_assertions {*}$sources

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Port budgets count from the mean clock arrival at the registers, so the clock is taken as
# ideal here. Otherwise the estimated tree depth is charged to every port path.
set_clock_latency 0 [all_clocks]

# The instantiated clock gates stay as written, the always-enabled ones included.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} { error "no instantiated clock gate found" }
set_dont_touch $gates

# CLOCK GATING
# Enables of eight bits or more become clock gates, which saves the hold multiplexer of every
# such flop. The layout stage joins their test pins to test_mode.
# The drain output registers load on drain_ready, which arrives 390 ps after the mean clock edge.
# Behind a gate, whose clock comes some 200 ps before the leaves, that enable missed by 60 ps
# after the tree, so these registers keep their multiplexers.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 64 \
    -except {g_port*.u_drain_engine.port_data_n* g_port*.u_drain_engine.port_record_n* g_port*.u_drain_engine.free_chunk*}

# SYNTHESIS
# The hints hold the inner stages and what clock gating changed, for the equivalence check.
synthesize -goal area -effort high -stages $results/synth_stages
write_hints $results/synth_hints

report_results > $results/reports/synth_results.txt
report_estimate > $results/reports/synth_estimate.txt
report_cell_usage -flat > $results/reports/synth_cells.txt
report_checks -path_count 20 > $results/reports/synth_paths.txt
write_netlist $results/1_synth.v
