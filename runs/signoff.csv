name,figure,value
acl_slice,bench_long_list_elements_per_kcycle,4000
acl_slice,bench_steady_end_ns,12047
acl_slice,bench_steady_start_ns,8199
acl_slice,bench_sustained_elements_per_kcycle,4000
acl_slice,bench_sustained_packets_per_kcycle,1000
acl_slice,bench_verdict_latency_over_n_max,15
acl_slice,bench_very_long_list_127_elements_per_kcycle,4000
acl_slice,bench_very_long_list_63_elements_per_kcycle,4000
acl_slice,bench_very_long_list_elements_per_kcycle,3469
acl_slice,bench_very_long_list_mix_108_elements_per_kcycle,3545
acl_slice,bench_very_long_list_mix_118_elements_per_kcycle,3469
acl_slice,cell_area_um2,7309.07
acl_slice,core_area_um2,14808.4
acl_slice,die_area_um2,15353.5
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.011089
acl_slice,period_ns,0.96
acl_slice,power_mw,28.3081
acl_slice,setup_slack_ns,0.012188
acl_slice,synth_cells,32518
acl_slice,timed_endpoints,45582
acl_slice,wire_length_um,445765
kantele_acl,bench_long_list_elements_per_kcycle,4000
kantele_acl,bench_steady_end_ns,12047
kantele_acl,bench_steady_start_ns,8199
kantele_acl,bench_sustained_elements_per_kcycle,4000
kantele_acl,bench_sustained_packets_per_kcycle,1000
kantele_acl,bench_verdict_latency_over_n_max,15
kantele_acl,bench_very_long_list_127_elements_per_kcycle,4000
kantele_acl,bench_very_long_list_63_elements_per_kcycle,4000
kantele_acl,bench_very_long_list_elements_per_kcycle,3469
kantele_acl,bench_very_long_list_mix_108_elements_per_kcycle,3545
kantele_acl,bench_very_long_list_mix_118_elements_per_kcycle,3469
kantele_acl,cell_area_um2,4756.04
kantele_acl,core_area_um2,98402.2
kantele_acl,die_area_um2,99800.1
kantele_acl,excepted_endpoints,584
kantele_acl,exceptions,27
kantele_acl,hold_slack_ns,0.003714
kantele_acl,max_delays_ns,14.96
kantele_acl,period_ns,0.96
kantele_acl,power_mw,147.896
kantele_acl,setup_slack_ns,0.013027
kantele_acl,synth_cells,18850
kantele_acl,timed_endpoints,27600
kantele_acl,wire_length_um,572328
