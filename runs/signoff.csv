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
