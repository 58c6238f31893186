name,figure,value
wcd,bench_line_cycles,32
wcd,bench_mask_latency_cycles,44
wcd,cell_area_um2,765634
wcd,core_area_um2,3.79301e+06
wcd,die_area_um2,3.87822e+06
wcd,excepted_endpoints,3850
wcd,exceptions,12
wcd,hold_slack_ns,0.045443
wcd,max_delays_ns,62.82
wcd,period_ns,12.82
wcd,power_mw,141.826
wcd,setup_slack_ns,0.109644
wcd,synth_cells,45293
wcd,timed_endpoints,64460
wcd,wire_length_um,4.40276e+06
