name,figure,value
periconia_sfr,bench_delivered_pct,100
periconia_sfr,bench_ingress_busy_pct,85
periconia_sfr,bench_read_latency_cycles,5
periconia_sfr,cell_area_um2,29708.5
periconia_sfr,core_area_um2,79943.4
periconia_sfr,die_area_um2,86843.8
periconia_sfr,excepted_endpoints,11346
periconia_sfr,exceptions,12
periconia_sfr,hold_slack_ns,0.007417
periconia_sfr,max_delays_ns,10.709
periconia_sfr,period_ns,0.709
periconia_sfr,power_mw,134.727
periconia_sfr,setup_slack_ns,0.009662
periconia_sfr,synth_cells,133481
periconia_sfr,timed_endpoints,195080
periconia_sfr,wire_length_um,1.92025e+06
