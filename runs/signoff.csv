name,figure,value
lrp_rx,bench_sample_words_per_cycle,4
lrp_rx,bench_timestamp_latency_cycles,10
lrp_rx,cell_area_um2,534491
lrp_rx,core_area_um2,1.00529e+06
lrp_rx,die_area_um2,1.04865e+06
lrp_rx,excepted_endpoints,9322
lrp_rx,exceptions,6
lrp_rx,hold_slack_ns,0.045612
lrp_rx,max_delays_ns,47.14
lrp_rx,period_ns,7.14
lrp_rx,power_mw,35.3313
lrp_rx,setup_slack_ns,0.314007
lrp_rx,synth_cells,17797
lrp_rx,timed_endpoints,28995
lrp_rx,wire_length_um,1.53386e+06
lrp_top,bench_sample_words_per_cycle,4
lrp_top,bench_timestamp_latency_cycles,10
lrp_top,cell_area_um2,364263
lrp_top,core_area_um2,8.95701e+06
lrp_top,die_area_um2,9.09631e+06
lrp_top,excepted_endpoints,4788
lrp_top,exceptions,13
lrp_top,hold_slack_ns,0.061647
lrp_top,max_delays_ns,61.42
lrp_top,period_ns,7.14
lrp_top,power_mw,169.589
lrp_top,setup_slack_ns,0.147687
lrp_top,synth_cells,15919
lrp_top,timed_endpoints,13364
lrp_top,wire_length_um,1.71447e+06
