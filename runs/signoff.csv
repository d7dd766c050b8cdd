name,figure,value
marjoram_ipf,bench_call_to_request_cycles,9
marjoram_ipf,bench_cycles,14226
marjoram_ipf,bench_line_busy_pct,97
marjoram_ipf,bench_line_lost_slots,0
marjoram_ipf,bench_lookup_drops,95
marjoram_ipf,bench_lookups_per_cycle,0.984
marjoram_ipf,bench_table_busy_pct,100
marjoram_ipf,bench_table_lost_slots,0
marjoram_ipf,bench_train_drops_queue,2805
marjoram_ipf,bench_train_drops_ways,93
marjoram_ipf,bench_workload_end_ns,10416.4
marjoram_ipf,bench_workload_start_ns,5270
marjoram_ipf,bench_writes_per_cycle,0.016
marjoram_ipf,cell_area_um2,14537
marjoram_ipf,core_area_um2,48741.5
marjoram_ipf,die_area_um2,50703.4
marjoram_ipf,excepted_endpoints,0
marjoram_ipf,exceptions,3
marjoram_ipf,hold_slack_ns,0.004522
marjoram_ipf,period_ns,0.847
marjoram_ipf,power_mw,145.113
marjoram_ipf,setup_slack_ns,0.037401
marjoram_ipf,synth_cells,77080
marjoram_ipf,timed_endpoints,97213
marjoram_ipf,wire_length_um,801640
