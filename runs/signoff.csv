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
