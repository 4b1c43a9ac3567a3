name,figure,value
rra_channel,bench_full_rate_fault_relaxed_releases,5090
rra_channel,bench_full_rate_fault_shifted_releases,2980
rra_channel,bench_l2_gbytes_per_s,256.064
rra_channel,bench_retry_free_latency_cclk,15.502
rra_channel,bench_steady_end_ns,2550.32
rra_channel,bench_steady_start_ns,550.317
rra_channel,cell_area_um2,4150.59
rra_channel,core_area_um2,7391.04
rra_channel,die_area_um2,7577.95
rra_channel,excepted_endpoints,886
rra_channel,exceptions,32
rra_channel,hold_slack_ns,0.000207
rra_channel,max_delays_ns,1.7
rra_channel,period_ns,0.941
rra_channel,power_mw,11.636
rra_channel,setup_slack_ns,0.08562
rra_channel,synth_cells,15621
rra_channel,timed_endpoints,40957
rra_channel,wire_length_um,120737
rra_top,bench_full_rate_fault_relaxed_releases,5090
rra_top,bench_full_rate_fault_shifted_releases,2980
rra_top,bench_l2_gbytes_per_s,256.064
rra_top,bench_retry_free_latency_cclk,15.502
rra_top,bench_steady_end_ns,2550.32
rra_top,bench_steady_start_ns,550.317
rra_top,cell_area_um2,17128
rra_top,core_area_um2,120193
rra_top,die_area_um2,122203
rra_top,excepted_endpoints,506
rra_top,exceptions,17
rra_top,hold_slack_ns,0.009836
rra_top,max_delays_ns,0.941
rra_top,period_ns,0.941
rra_top,power_mw,226.746
rra_top,setup_slack_ns,0.035627
rra_top,synth_cells,75024
rra_top,timed_endpoints,101065
rra_top,wire_length_um,950449
