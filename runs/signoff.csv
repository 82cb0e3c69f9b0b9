name,figure,value
dbu_slice,bench_lookups_per_kcycle,4883
dbu_slice,bench_wake_latency_max,9
dbu_slice,bench_wake_latency_min,9
dbu_slice,cell_area_um2,3809.05
dbu_slice,core_area_um2,12911.2
dbu_slice,die_area_um2,16718.2
dbu_slice,excepted_endpoints,0
dbu_slice,exceptions,4
dbu_slice,hold_slack_ns,0.009868
dbu_slice,period_ns,0.8888
dbu_slice,power_mw,33.424
dbu_slice,setup_slack_ns,0.019459
dbu_slice,synth_cells,23767
dbu_slice,timed_endpoints,13318
dbu_slice,wire_length_um,258561
dbu_slice-1200,bench_lookups_per_kcycle,4883
dbu_slice-1200,bench_wake_latency_max,9
dbu_slice-1200,bench_wake_latency_min,9
dbu_slice-1200,cell_area_um2,3932.21
dbu_slice-1200,core_area_um2,12911.2
dbu_slice-1200,die_area_um2,16718.2
dbu_slice-1200,excepted_endpoints,0
dbu_slice-1200,exceptions,4
dbu_slice-1200,hold_slack_ns,0.009149
dbu_slice-1200,period_ns,0.8333
dbu_slice-1200,power_mw,34.9437
dbu_slice-1200,setup_slack_ns,0.015162
dbu_slice-1200,synth_cells,24364
dbu_slice-1200,timed_endpoints,13318
dbu_slice-1200,wire_length_um,269845
dbu_top,bench_lookups_per_kcycle,4883
dbu_top,bench_wake_latency_max,9
dbu_top,bench_wake_latency_min,9
dbu_top,cell_area_um2,5206.55
dbu_top,core_area_um2,13749.9
dbu_top,die_area_um2,84174.6
dbu_top,excepted_endpoints,250
dbu_top,exceptions,14
dbu_top,hold_slack_ns,0.010539
dbu_top,max_delays_ns,0.8888
dbu_top,period_ns,0.8888
dbu_top,power_mw,146.252
dbu_top,setup_slack_ns,0.019291
dbu_top,synth_cells,20394
dbu_top,timed_endpoints,28249
dbu_top,wake_latency_spread,0
dbu_top,wire_length_um,430239
dbu_top-1200,bench_lookups_per_kcycle,4883
dbu_top-1200,bench_wake_latency_max,9
dbu_top-1200,bench_wake_latency_min,9
dbu_top-1200,cell_area_um2,5289.73
dbu_top-1200,core_area_um2,13749.9
dbu_top-1200,die_area_um2,84174.6
dbu_top-1200,excepted_endpoints,250
dbu_top-1200,exceptions,14
dbu_top-1200,hold_slack_ns,0.009457
dbu_top-1200,max_delays_ns,0.8333
dbu_top-1200,period_ns,0.8333
dbu_top-1200,power_mw,153.037
dbu_top-1200,setup_slack_ns,0.030337
dbu_top-1200,synth_cells,20852
dbu_top-1200,timed_endpoints,28249
dbu_top-1200,wake_latency_spread,0
dbu_top-1200,wire_length_um,420048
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
