name,figure,value
terrapin_lar,bench_cycles,8800
terrapin_lar,bench_dispatch_latency_slack_ps,4661
terrapin_lar,bench_responses_per_kcycle,785
terrapin_lar,bench_rx_stall_cycles,0
terrapin_lar,bench_window_end_ns,6269
terrapin_lar,bench_window_start_ns,1824
terrapin_lar,cell_area_um2,20781
terrapin_lar,core_area_um2,67745.7
terrapin_lar,die_area_um2,69442.8
terrapin_lar,excepted_endpoints,73604
terrapin_lar,exceptions,43
terrapin_lar,hold_slack_ns,0.003321
terrapin_lar,max_delays_ns,0.888889
terrapin_lar,multicycles,-1
terrapin_lar,period_ns,0.888889
terrapin_lar,power_mw,84.4702
terrapin_lar,setup_slack_ns,0.004462
terrapin_lar,synth_cells,94114
terrapin_lar,timed_endpoints,178309
terrapin_lar,wire_length_um,1.15974e+06
terrapin_lar_eco1,bench_cycles,8800
terrapin_lar_eco1,bench_dispatch_latency_slack_ps,4661
terrapin_lar_eco1,bench_responses_per_kcycle,785
terrapin_lar_eco1,bench_rx_stall_cycles,0
terrapin_lar_eco1,bench_window_end_ns,6269
terrapin_lar_eco1,bench_window_start_ns,1824
terrapin_lar_eco1,cell_area_um2,20811.1
terrapin_lar_eco1,core_area_um2,67745.7
terrapin_lar_eco1,die_area_um2,69442.8
terrapin_lar_eco1,excepted_endpoints,73650
terrapin_lar_eco1,exceptions,43
terrapin_lar_eco1,hold_slack_ns,0.003321
terrapin_lar_eco1,max_delays_ns,0.888889
terrapin_lar_eco1,multicycles,-1
terrapin_lar_eco1,period_ns,0.888889
terrapin_lar_eco1,power_mw,84.5182
terrapin_lar_eco1,setup_slack_ns,0.004461
terrapin_lar_eco1,synth_cells,94401
terrapin_lar_eco1,timed_endpoints,178424
terrapin_lar_eco1,wire_length_um,1.1656e+06
terrapin_lar_eco2,bench_cycles,8800
terrapin_lar_eco2,bench_dispatch_latency_slack_ps,4661
terrapin_lar_eco2,bench_responses_per_kcycle,785
terrapin_lar_eco2,bench_rx_stall_cycles,0
terrapin_lar_eco2,bench_window_end_ns,6269
terrapin_lar_eco2,bench_window_start_ns,1824
terrapin_lar_eco2,cell_area_um2,20816.8
terrapin_lar_eco2,core_area_um2,67745.7
terrapin_lar_eco2,die_area_um2,69442.8
terrapin_lar_eco2,excepted_endpoints,73650
terrapin_lar_eco2,exceptions,43
terrapin_lar_eco2,hold_slack_ns,0.003321
terrapin_lar_eco2,max_delays_ns,0.888889
terrapin_lar_eco2,multicycles,-1
terrapin_lar_eco2,period_ns,0.888889
terrapin_lar_eco2,power_mw,84.5294
terrapin_lar_eco2,setup_slack_ns,0.004461
terrapin_lar_eco2,synth_cells,94447
terrapin_lar_eco2,timed_endpoints,178424
terrapin_lar_eco2,wire_length_um,1.16681e+06
terrapin_lar_eco3,bench_cycles,8800
terrapin_lar_eco3,bench_dispatch_latency_slack_ps,4636
terrapin_lar_eco3,bench_responses_per_kcycle,786
terrapin_lar_eco3,bench_rx_stall_cycles,0
terrapin_lar_eco3,bench_window_end_ns,6269
terrapin_lar_eco3,bench_window_start_ns,1824
terrapin_lar_eco3,cell_area_um2,20882.2
terrapin_lar_eco3,core_area_um2,67745.7
terrapin_lar_eco3,die_area_um2,69442.8
terrapin_lar_eco3,excepted_endpoints,73752
terrapin_lar_eco3,exceptions,43
terrapin_lar_eco3,hold_slack_ns,0.003321
terrapin_lar_eco3,max_delays_ns,0.888889
terrapin_lar_eco3,multicycles,-1
terrapin_lar_eco3,period_ns,0.888889
terrapin_lar_eco3,power_mw,84.8798
terrapin_lar_eco3,setup_slack_ns,0.004462
terrapin_lar_eco3,synth_cells,94913
terrapin_lar_eco3,timed_endpoints,178679
terrapin_lar_eco3,wire_length_um,1.17962e+06
