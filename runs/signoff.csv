name,figure,value
periconia_sfr,bench_delivered_pct,100
periconia_sfr,bench_ingress_busy_pct,85
periconia_sfr,bench_read_latency_cycles,5
periconia_sfr,cell_area_um2,29864.8
periconia_sfr,core_area_um2,79943.4
periconia_sfr,die_area_um2,86843.8
periconia_sfr,excepted_endpoints,11452
periconia_sfr,exceptions,14
periconia_sfr,hold_slack_ns,0.006719
periconia_sfr,max_delays_ns,10.709
periconia_sfr,multicycles,3
periconia_sfr,period_ns,0.709
periconia_sfr,power_mw,138.673
periconia_sfr,setup_slack_ns,0.007741
periconia_sfr,synth_cells,133943
periconia_sfr,timed_endpoints,195539
periconia_sfr,wire_length_um,1.95258e+06
