name,figure,value
wcd,bench_line_cycles,32
wcd,bench_mask_latency_cycles,44
wcd,cell_area_um2,815344
wcd,core_area_um2,3.69784e+06
wcd,die_area_um2,3.78197e+06
wcd,excepted_endpoints,7298
wcd,exceptions,16
wcd,hold_slack_ns,0.052058
wcd,max_delays_ns,62.82
wcd,period_ns,12.82
wcd,power_mw,148.605
wcd,setup_slack_ns,0.454385
wcd,synth_cells,45422
wcd,timed_endpoints,96687
wcd,wire_length_um,4.30748e+06
wcd_eco,bench_line_cycles,32
wcd_eco,bench_mask_latency_cycles,44
wcd_eco,cell_area_um2,815344
wcd_eco,core_area_um2,3.69784e+06
wcd_eco,die_area_um2,3.78197e+06
wcd_eco,excepted_endpoints,7324
wcd_eco,exceptions,16
wcd_eco,hold_slack_ns,0.048663
wcd_eco,max_delays_ns,62.82
wcd_eco,period_ns,12.82
wcd_eco,power_mw,148.608
wcd_eco,setup_slack_ns,0.454387
wcd_eco,synth_cells,45585
wcd_eco,timed_endpoints,96726
wcd_eco,wire_length_um,4.31316e+06
