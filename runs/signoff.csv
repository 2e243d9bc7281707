name,figure,value
periconia_sfr,bench_delivered_pct,100
periconia_sfr,bench_ingress_busy_pct,85
periconia_sfr,bench_read_latency_cycles,5
periconia_sfr,cell_area_um2,29758.2
periconia_sfr,core_area_um2,79943.4
periconia_sfr,die_area_um2,86843.8
periconia_sfr,excepted_endpoints,11460
periconia_sfr,exceptions,14
periconia_sfr,hold_slack_ns,0.007174
periconia_sfr,max_delays_ns,10.709
periconia_sfr,multicycles,3
periconia_sfr,period_ns,0.709
periconia_sfr,power_mw,137.662
periconia_sfr,setup_slack_ns,0.01124
periconia_sfr,synth_cells,132659
periconia_sfr,timed_endpoints,195580
periconia_sfr,wire_length_um,1.94863e+06
