name,figure,value
wcd,bench_line_cycles,32
wcd,bench_mask_latency_cycles,44
wcd,cell_area_um2,865095
wcd,core_area_um2,5.6216e+06
wcd,die_area_um2,5.72525e+06
wcd,excepted_endpoints,3968
wcd,exceptions,12
wcd,hold_slack_ns,0.034049
wcd,max_delays_ns,62.82
wcd,period_ns,12.82
wcd,power_mw,145.001
wcd,setup_slack_ns,0.934353
wcd,synth_cells,49246
wcd,timed_endpoints,73783
wcd,wire_length_um,4.50554e+06
