name,figure,value
acl_slice,bench_long_list_elements_per_kcycle,3825
acl_slice,bench_steady_end_ns,11515
acl_slice,bench_steady_start_ns,7667
acl_slice,bench_sustained_elements_per_kcycle,4000
acl_slice,bench_sustained_packets_per_kcycle,1000
acl_slice,bench_verdict_latency_over_n_max,14
acl_slice,bench_very_long_list_elements_per_kcycle,1378
acl_slice,cell_area_um2,2594.25
acl_slice,core_area_um2,7824.21
acl_slice,die_area_um2,8221.95
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.018467
acl_slice,period_ns,0.96
acl_slice,power_mw,25.9647
acl_slice,setup_slack_ns,0.005279
acl_slice,synth_cells,17845
acl_slice,timed_endpoints,9992
acl_slice,wire_length_um,131980
