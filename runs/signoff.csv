name,figure,value
dbu_slice,bench_lookups_per_kcycle,4883
dbu_slice,bench_wake_latency_max,9
dbu_slice,bench_wake_latency_min,9
dbu_slice,cell_area_um2,3756.52
dbu_slice,core_area_um2,12669.4
dbu_slice,die_area_um2,16473.3
dbu_slice,excepted_endpoints,0
dbu_slice,exceptions,4
dbu_slice,hold_slack_ns,0.009314
dbu_slice,period_ns,0.8888
dbu_slice,power_mw,29.1951
dbu_slice,setup_slack_ns,0.021909
dbu_slice,synth_cells,22442
dbu_slice,timed_endpoints,13508
dbu_slice,wire_length_um,276625
dbu_slice-1200,bench_lookups_per_kcycle,4883
dbu_slice-1200,bench_wake_latency_max,9
dbu_slice-1200,bench_wake_latency_min,9
dbu_slice-1200,cell_area_um2,3849.47
dbu_slice-1200,core_area_um2,12911.2
dbu_slice-1200,die_area_um2,16718.2
dbu_slice-1200,excepted_endpoints,0
dbu_slice-1200,exceptions,4
dbu_slice-1200,hold_slack_ns,0.00145
dbu_slice-1200,period_ns,0.8333
dbu_slice-1200,power_mw,30.5019
dbu_slice-1200,setup_slack_ns,0.032199
dbu_slice-1200,synth_cells,23044
dbu_slice-1200,timed_endpoints,13496
dbu_slice-1200,wire_length_um,278922
dbu_top,bench_lookups_per_kcycle,4883
dbu_top,bench_wake_latency_max,9
dbu_top,bench_wake_latency_min,9
dbu_top,cell_area_um2,5288.31
dbu_top,core_area_um2,14741.6
dbu_top,die_area_um2,84174.6
dbu_top,excepted_endpoints,228
dbu_top,exceptions,14
dbu_top,hold_slack_ns,0.009293
dbu_top,max_delays_ns,0.8888
dbu_top,period_ns,0.8888
dbu_top,power_mw,128.134
dbu_top,setup_slack_ns,0.030038
dbu_top,synth_cells,20521
dbu_top,timed_endpoints,28330
dbu_top,wake_latency_spread,0
dbu_top,wire_length_um,435607
dbu_top-1200,bench_lookups_per_kcycle,4883
dbu_top-1200,bench_wake_latency_max,9
dbu_top-1200,bench_wake_latency_min,9
dbu_top-1200,cell_area_um2,5306.58
dbu_top-1200,core_area_um2,13749.9
dbu_top-1200,die_area_um2,84174.6
dbu_top-1200,excepted_endpoints,228
dbu_top-1200,exceptions,14
dbu_top-1200,hold_slack_ns,0.009822
dbu_top-1200,max_delays_ns,0.8333
dbu_top-1200,period_ns,0.8333
dbu_top-1200,power_mw,134.334
dbu_top-1200,setup_slack_ns,0.022481
dbu_top-1200,synth_cells,20427
dbu_top-1200,timed_endpoints,28328
dbu_top-1200,wake_latency_spread,0
dbu_top-1200,wire_length_um,427459
dbu_top-revb,bench_lookups_per_kcycle,4883
dbu_top-revb,bench_wake_latency_max,9
dbu_top-revb,bench_wake_latency_min,9
dbu_top-revb,cell_area_um2,5167.22
dbu_top-revb,core_area_um2,13749.9
dbu_top-revb,die_area_um2,84174.6
dbu_top-revb,excepted_endpoints,252
dbu_top-revb,exceptions,14
dbu_top-revb,hold_slack_ns,0.00985
dbu_top-revb,max_delays_ns,0.8888
dbu_top-revb,period_ns,0.8888
dbu_top-revb,power_mw,145.796
dbu_top-revb,setup_slack_ns,0.036779
dbu_top-revb,synth_cells,20394
dbu_top-revb,timed_endpoints,28250
dbu_top-revb,wake_latency_spread,0
dbu_top-revb,wire_length_um,416027
dbu_top-revb-1200,bench_lookups_per_kcycle,4883
dbu_top-revb-1200,bench_wake_latency_max,9
dbu_top-revb-1200,bench_wake_latency_min,9
dbu_top-revb-1200,cell_area_um2,5195.55
dbu_top-revb-1200,core_area_um2,13749.9
dbu_top-revb-1200,die_area_um2,84174.6
dbu_top-revb-1200,excepted_endpoints,252
dbu_top-revb-1200,exceptions,14
dbu_top-revb-1200,hold_slack_ns,0.009484
dbu_top-revb-1200,max_delays_ns,0.8333
dbu_top-revb-1200,period_ns,0.8333
dbu_top-revb-1200,power_mw,152.972
dbu_top-revb-1200,setup_slack_ns,0.017827
dbu_top-revb-1200,synth_cells,20852
dbu_top-revb-1200,timed_endpoints,28250
dbu_top-revb-1200,wake_latency_spread,0
dbu_top-revb-1200,wire_length_um,424616
