name,figure,value
wcd,bench_line_cycles,32
wcd,bench_mask_latency_cycles,44
wcd,cell_area_um2,840079
wcd,core_area_um2,3.69784e+06
wcd,die_area_um2,3.78197e+06
wcd,excepted_endpoints,7298
wcd,exceptions,16
wcd,hold_slack_ns,0.060444
wcd,max_delays_ns,62.82
wcd,period_ns,12.82
wcd,power_mw,148.258
wcd,setup_slack_ns,0.463915
wcd,synth_cells,47444
wcd,timed_endpoints,99486
wcd,wire_length_um,4.55808e+06
wcd_eco,bench_line_cycles,32
wcd_eco,bench_mask_latency_cycles,44
wcd_eco,cell_area_um2,840079
wcd_eco,core_area_um2,3.69784e+06
wcd_eco,die_area_um2,3.78197e+06
wcd_eco,excepted_endpoints,7324
wcd_eco,exceptions,16
wcd_eco,hold_slack_ns,0.060447
wcd_eco,max_delays_ns,62.82
wcd_eco,period_ns,12.82
wcd_eco,power_mw,148.27
wcd_eco,setup_slack_ns,0.463894
wcd_eco,synth_cells,46313
wcd_eco,timed_endpoints,99546
wcd_eco,wire_length_um,4.56988e+06
