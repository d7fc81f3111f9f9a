name,figure,value
kcc_slice,bench_events_per_cycle,4
kcc_slice,bench_latency_cycles,15
kcc_slice,cell_area_um2,13108
kcc_slice,core_area_um2,29602.6
kcc_slice,die_area_um2,29669.2
kcc_slice,excepted_endpoints,0
kcc_slice,exceptions,6
kcc_slice,hold_slack_ns,0.004828
kcc_slice,period_ns,1.111
kcc_slice,power_mw,92.3896
kcc_slice,setup_slack_ns,0.006558
kcc_slice,synth_cells,79500
kcc_slice,timed_endpoints,69603
kcc_slice,wire_length_um,626518
kcc_top,bench_events_per_cycle,4
kcc_top,bench_latency_cycles,15
kcc_top,cell_area_um2,2514.18
kcc_top,core_area_um2,165238
kcc_top,die_area_um2,167042
kcc_top,excepted_endpoints,1920
kcc_top,exceptions,39
kcc_top,hold_slack_ns,0.002451
kcc_top,max_delays_ns,6
kcc_top,period_ns,1.111
kcc_top,power_mw,385.149
kcc_top,setup_slack_ns,0.021711
kcc_top,synth_cells,10270
kcc_top,timed_endpoints,22316
kcc_top,wire_length_um,254982
