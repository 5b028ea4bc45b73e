name,figure,value
hinnoya,bench_merge_cycles_per_event,2
hinnoya,bench_steady_from_ns,582283
hinnoya,bench_steady_to_ns,607806
hinnoya,bench_trigger_latency_ns,154.03
hinnoya,bench_workload_dropped,0
hinnoya,cell_area_um2,817171
hinnoya,core_area_um2,3.62948e+06
hinnoya,die_area_um2,6.99666e+06
hinnoya,excepted_endpoints,644
hinnoya,exceptions,25
hinnoya,hold_slack_ns,0.114411
hinnoya,max_delays_ns,7.299
hinnoya,multicycles,3
hinnoya,period_ns,7.299
hinnoya,power_mw,71.7517
hinnoya,setup_slack_ns,0.236847
hinnoya,synth_cells,28332
hinnoya,timed_endpoints,81230
hinnoya,wire_length_um,4.0678e+06
hinnoya_156,bench_merge_cycles_per_event,2
hinnoya_156,bench_steady_from_ns,582283
hinnoya_156,bench_steady_to_ns,607806
hinnoya_156,bench_trigger_latency_ns,137.23
hinnoya_156,bench_workload_dropped,0
hinnoya_156,cell_area_um2,849654
hinnoya_156,core_area_um2,3.62948e+06
hinnoya_156,die_area_um2,6.99666e+06
hinnoya_156,excepted_endpoints,644
hinnoya_156,exceptions,25
hinnoya_156,hold_slack_ns,0.088537
hinnoya_156,max_delays_ns,6.4
hinnoya_156,multicycles,3
hinnoya_156,period_ns,6.4
hinnoya_156,power_mw,88.1119
hinnoya_156,setup_slack_ns,0.097772
hinnoya_156,synth_cells,28555
hinnoya_156,timed_endpoints,81306
hinnoya_156,wire_length_um,4.16024e+06
hinnoya_drop_alert,bench_merge_cycles_per_event,2
hinnoya_drop_alert,bench_steady_from_ns,582283
hinnoya_drop_alert,bench_steady_to_ns,607806
hinnoya_drop_alert,bench_trigger_latency_ns,154.03
hinnoya_drop_alert,bench_workload_dropped,0
hinnoya_drop_alert,cell_area_um2,823095
hinnoya_drop_alert,core_area_um2,3.62948e+06
hinnoya_drop_alert,die_area_um2,6.99666e+06
hinnoya_drop_alert,excepted_endpoints,648
hinnoya_drop_alert,exceptions,25
hinnoya_drop_alert,hold_slack_ns,0.116868
hinnoya_drop_alert,max_delays_ns,7.299
hinnoya_drop_alert,multicycles,3
hinnoya_drop_alert,period_ns,7.299
hinnoya_drop_alert,power_mw,73.0474
hinnoya_drop_alert,setup_slack_ns,0.705215
hinnoya_drop_alert,synth_cells,28328
hinnoya_drop_alert,timed_endpoints,81248
hinnoya_drop_alert,wire_length_um,4.01874e+06
hinnoya_log2k,bench_merge_cycles_per_event,1.999
hinnoya_log2k,bench_steady_from_ns,610323
hinnoya_log2k,bench_steady_to_ns,635846
hinnoya_log2k,bench_trigger_latency_ns,155.03
hinnoya_log2k,bench_workload_dropped,0
hinnoya_log2k,cell_area_um2,831550
hinnoya_log2k,core_area_um2,4.48084e+06
hinnoya_log2k,die_area_um2,8.16131e+06
hinnoya_log2k,excepted_endpoints,900
hinnoya_log2k,exceptions,27
hinnoya_log2k,hold_slack_ns,0.095504
hinnoya_log2k,max_delays_ns,7.299
hinnoya_log2k,multicycles,3
hinnoya_log2k,period_ns,7.299
hinnoya_log2k,power_mw,83.3471
hinnoya_log2k,setup_slack_ns,0.75446
hinnoya_log2k,synth_cells,28677
hinnoya_log2k,timed_endpoints,81551
hinnoya_log2k,wire_length_um,4.25807e+06
