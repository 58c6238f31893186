name,figure,value
wcd,bench_line_cycles,32
wcd,bench_mask_latency_cycles,44
wcd,cell_area_um2,754367
wcd,core_area_um2,4.04078e+06
wcd,die_area_um2,4.12872e+06
wcd,excepted_endpoints,3848
wcd,exceptions,12
wcd,hold_slack_ns,0.033024
wcd,max_delays_ns,62.82
wcd,period_ns,12.82
wcd,power_mw,142.366
wcd,setup_slack_ns,0.41322
wcd,synth_cells,45381
wcd,timed_endpoints,64459
wcd,wire_length_um,4.07382e+06
