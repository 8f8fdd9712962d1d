name,figure,value
lrp_rx,bench_sample_words_per_cycle,4
lrp_rx,bench_timestamp_latency_cycles,10
lrp_rx,cell_area_um2,502418
lrp_rx,core_area_um2,1.00529e+06
lrp_rx,die_area_um2,1.04865e+06
lrp_rx,excepted_endpoints,9322
lrp_rx,exceptions,6
lrp_rx,hold_slack_ns,0.031145
lrp_rx,max_delays_ns,47.14
lrp_rx,period_ns,7.14
lrp_rx,power_mw,15.5364
lrp_rx,setup_slack_ns,0.258961
lrp_rx,synth_cells,17271
lrp_rx,timed_endpoints,29323
lrp_rx,wire_length_um,1.4745e+06
lrp_top,bench_sample_words_per_cycle,4
lrp_top,bench_timestamp_latency_cycles,10
lrp_top,cell_area_um2,359732
lrp_top,core_area_um2,8.95701e+06
lrp_top,die_area_um2,9.09631e+06
lrp_top,excepted_endpoints,4792
lrp_top,exceptions,13
lrp_top,hold_slack_ns,0.09347
lrp_top,max_delays_ns,61.42
lrp_top,period_ns,7.14
lrp_top,power_mw,73.6855
lrp_top,setup_slack_ns,0.128395
lrp_top,synth_cells,14805
lrp_top,timed_endpoints,13816
lrp_top,wire_length_um,1.76044e+06
