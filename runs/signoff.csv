name,figure,value
wcd,bench_line_cycles,32
wcd,bench_mask_latency_cycles,44
wcd,cell_area_um2,798670
wcd,core_area_um2,3.69784e+06
wcd,die_area_um2,3.78197e+06
wcd,excepted_endpoints,3848
wcd,exceptions,12
wcd,hold_slack_ns,0.097556
wcd,max_delays_ns,62.82
wcd,period_ns,12.82
wcd,power_mw,142.605
wcd,setup_slack_ns,0.076572
wcd,synth_cells,45166
wcd,timed_endpoints,64459
wcd,wire_length_um,4.34377e+06
