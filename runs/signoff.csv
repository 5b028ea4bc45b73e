name,figure,value
hinnoya,bench_merge_cycles_per_event,2
hinnoya,bench_steady_from_ns,582283
hinnoya,bench_steady_to_ns,607806
hinnoya,bench_trigger_latency_ns,154.03
hinnoya,bench_workload_dropped,0
hinnoya,cell_area_um2,823095
hinnoya,core_area_um2,3.62948e+06
hinnoya,die_area_um2,6.99666e+06
hinnoya,excepted_endpoints,648
hinnoya,exceptions,25
hinnoya,hold_slack_ns,0.116868
hinnoya,max_delays_ns,7.299
hinnoya,multicycles,3
hinnoya,period_ns,7.299
hinnoya,power_mw,73.0474
hinnoya,setup_slack_ns,0.705215
hinnoya,synth_cells,28328
hinnoya,timed_endpoints,81248
hinnoya,wire_length_um,4.01874e+06
