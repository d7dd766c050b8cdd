name,figure,value
marjoram_ipf,bench_call_to_request_cycles,9
marjoram_ipf,bench_cycles,14226
marjoram_ipf,bench_line_busy_pct,96
marjoram_ipf,bench_line_lost_slots,0
marjoram_ipf,bench_lookup_drops,56
marjoram_ipf,bench_lookups_per_cycle,0.991
marjoram_ipf,bench_table_busy_pct,100
marjoram_ipf,bench_table_lost_slots,0
marjoram_ipf,bench_train_drops_queue,2940
marjoram_ipf,bench_train_drops_ways,48
marjoram_ipf,bench_workload_end_ns,10416.4
marjoram_ipf,bench_workload_start_ns,5270
marjoram_ipf,bench_writes_per_cycle,0.009
marjoram_ipf,cell_area_um2,14727
marjoram_ipf,core_area_um2,48650.9
marjoram_ipf,die_area_um2,50603
marjoram_ipf,excepted_endpoints,0
marjoram_ipf,exceptions,3
marjoram_ipf,hold_slack_ns,0.001966
marjoram_ipf,period_ns,0.847
marjoram_ipf,power_mw,143.489
marjoram_ipf,setup_slack_ns,0.026008
marjoram_ipf,synth_cells,78582
marjoram_ipf,timed_endpoints,97463
marjoram_ipf,wire_length_um,789379
marjoram_ipf_b,bench_call_to_request_cycles,9
marjoram_ipf_b,bench_cycles,14226
marjoram_ipf_b,bench_line_busy_pct,96
marjoram_ipf_b,bench_line_lost_slots,0
marjoram_ipf_b,bench_lookup_drops,56
marjoram_ipf_b,bench_lookups_per_cycle,0.991
marjoram_ipf_b,bench_table_busy_pct,100
marjoram_ipf_b,bench_table_lost_slots,0
marjoram_ipf_b,bench_train_drops_queue,2940
marjoram_ipf_b,bench_train_drops_ways,48
marjoram_ipf_b,bench_workload_end_ns,10416.4
marjoram_ipf_b,bench_workload_start_ns,5270
marjoram_ipf_b,bench_writes_per_cycle,0.009
marjoram_ipf_b,cell_area_um2,14666.3
marjoram_ipf_b,core_area_um2,44251
marjoram_ipf_b,die_area_um2,46100.9
marjoram_ipf_b,excepted_endpoints,0
marjoram_ipf_b,exceptions,3
marjoram_ipf_b,hold_slack_ns,0.00874
marjoram_ipf_b,period_ns,0.847
marjoram_ipf_b,power_mw,144.067
marjoram_ipf_b,setup_slack_ns,0.021796
marjoram_ipf_b,synth_cells,78582
marjoram_ipf_b,timed_endpoints,97463
marjoram_ipf_b,wire_length_um,784187
marjoram_ipf_b_eco,bench_call_to_request_cycles,9
marjoram_ipf_b_eco,bench_cycles,14226
marjoram_ipf_b_eco,bench_line_busy_pct,97
marjoram_ipf_b_eco,bench_line_lost_slots,0
marjoram_ipf_b_eco,bench_lookup_drops,95
marjoram_ipf_b_eco,bench_lookups_per_cycle,0.984
marjoram_ipf_b_eco,bench_table_busy_pct,100
marjoram_ipf_b_eco,bench_table_lost_slots,0
marjoram_ipf_b_eco,bench_train_drops_queue,2805
marjoram_ipf_b_eco,bench_train_drops_ways,93
marjoram_ipf_b_eco,bench_workload_end_ns,10416.4
marjoram_ipf_b_eco,bench_workload_start_ns,5270
marjoram_ipf_b_eco,bench_writes_per_cycle,0.016
marjoram_ipf_b_eco,cell_area_um2,14545.3
marjoram_ipf_b_eco,core_area_um2,44251
marjoram_ipf_b_eco,die_area_um2,46100.9
marjoram_ipf_b_eco,excepted_endpoints,0
marjoram_ipf_b_eco,exceptions,3
marjoram_ipf_b_eco,hold_slack_ns,0.005933
marjoram_ipf_b_eco,period_ns,0.847
marjoram_ipf_b_eco,power_mw,144.896
marjoram_ipf_b_eco,setup_slack_ns,0.007303
marjoram_ipf_b_eco,synth_cells,77981
marjoram_ipf_b_eco,timed_endpoints,97203
marjoram_ipf_b_eco,wire_length_um,890137
marjoram_ipf_b_metal,bench_call_to_request_cycles,9
marjoram_ipf_b_metal,bench_cycles,14226
marjoram_ipf_b_metal,bench_line_busy_pct,97
marjoram_ipf_b_metal,bench_line_lost_slots,0
marjoram_ipf_b_metal,bench_lookup_drops,95
marjoram_ipf_b_metal,bench_lookups_per_cycle,0.984
marjoram_ipf_b_metal,bench_table_busy_pct,100
marjoram_ipf_b_metal,bench_table_lost_slots,0
marjoram_ipf_b_metal,bench_train_drops_queue,2805
marjoram_ipf_b_metal,bench_train_drops_ways,93
marjoram_ipf_b_metal,bench_workload_end_ns,10416.4
marjoram_ipf_b_metal,bench_workload_start_ns,5270
marjoram_ipf_b_metal,bench_writes_per_cycle,0.016
marjoram_ipf_b_metal,cell_area_um2,14716.6
marjoram_ipf_b_metal,core_area_um2,44251
marjoram_ipf_b_metal,die_area_um2,46100.9
marjoram_ipf_b_metal,excepted_endpoints,0
marjoram_ipf_b_metal,exceptions,3
marjoram_ipf_b_metal,hold_slack_ns,0.006383
marjoram_ipf_b_metal,period_ns,0.847
marjoram_ipf_b_metal,power_mw,144.92
marjoram_ipf_b_metal,setup_slack_ns,0.01775
marjoram_ipf_b_metal,synth_cells,77714
marjoram_ipf_b_metal,timed_endpoints,97205
marjoram_ipf_b_metal,wire_length_um,892022
marjoram_ipf_b_spares,bench_call_to_request_cycles,9
marjoram_ipf_b_spares,bench_cycles,14226
marjoram_ipf_b_spares,bench_line_busy_pct,97
marjoram_ipf_b_spares,bench_line_lost_slots,0
marjoram_ipf_b_spares,bench_lookup_drops,95
marjoram_ipf_b_spares,bench_lookups_per_cycle,0.984
marjoram_ipf_b_spares,bench_table_busy_pct,100
marjoram_ipf_b_spares,bench_table_lost_slots,0
marjoram_ipf_b_spares,bench_train_drops_queue,2805
marjoram_ipf_b_spares,bench_train_drops_ways,93
marjoram_ipf_b_spares,bench_workload_end_ns,10416.4
marjoram_ipf_b_spares,bench_workload_start_ns,5270
marjoram_ipf_b_spares,bench_writes_per_cycle,0.016
marjoram_ipf_b_spares,cell_area_um2,14716.6
marjoram_ipf_b_spares,core_area_um2,44251
marjoram_ipf_b_spares,die_area_um2,46100.9
marjoram_ipf_b_spares,excepted_endpoints,0
marjoram_ipf_b_spares,exceptions,3
marjoram_ipf_b_spares,hold_slack_ns,0.006383
marjoram_ipf_b_spares,period_ns,0.847
marjoram_ipf_b_spares,power_mw,144.919
marjoram_ipf_b_spares,setup_slack_ns,0.01775
marjoram_ipf_b_spares,synth_cells,77981
marjoram_ipf_b_spares,timed_endpoints,97203
marjoram_ipf_b_spares,wire_length_um,891691
marjoram_ipf_eco,bench_call_to_request_cycles,9
marjoram_ipf_eco,bench_cycles,14226
marjoram_ipf_eco,bench_line_busy_pct,97
marjoram_ipf_eco,bench_line_lost_slots,0
marjoram_ipf_eco,bench_lookup_drops,95
marjoram_ipf_eco,bench_lookups_per_cycle,0.984
marjoram_ipf_eco,bench_table_busy_pct,100
marjoram_ipf_eco,bench_table_lost_slots,0
marjoram_ipf_eco,bench_train_drops_queue,2805
marjoram_ipf_eco,bench_train_drops_ways,93
marjoram_ipf_eco,bench_workload_end_ns,10416.4
marjoram_ipf_eco,bench_workload_start_ns,5270
marjoram_ipf_eco,bench_writes_per_cycle,0.016
marjoram_ipf_eco,cell_area_um2,14773.6
marjoram_ipf_eco,core_area_um2,48650.9
marjoram_ipf_eco,die_area_um2,50603
marjoram_ipf_eco,excepted_endpoints,0
marjoram_ipf_eco,exceptions,3
marjoram_ipf_eco,hold_slack_ns,0.001597
marjoram_ipf_eco,period_ns,0.847
marjoram_ipf_eco,power_mw,145.087
marjoram_ipf_eco,setup_slack_ns,0.011212
marjoram_ipf_eco,synth_cells,77981
marjoram_ipf_eco,timed_endpoints,97203
marjoram_ipf_eco,wire_length_um,849407
marjoram_ipf_metal,bench_call_to_request_cycles,9
marjoram_ipf_metal,bench_cycles,14226
marjoram_ipf_metal,bench_line_busy_pct,97
marjoram_ipf_metal,bench_line_lost_slots,0
marjoram_ipf_metal,bench_lookup_drops,95
marjoram_ipf_metal,bench_lookups_per_cycle,0.984
marjoram_ipf_metal,bench_table_busy_pct,100
marjoram_ipf_metal,bench_table_lost_slots,0
marjoram_ipf_metal,bench_train_drops_queue,2805
marjoram_ipf_metal,bench_train_drops_ways,93
marjoram_ipf_metal,bench_workload_end_ns,10416.4
marjoram_ipf_metal,bench_workload_start_ns,5270
marjoram_ipf_metal,bench_writes_per_cycle,0.016
marjoram_ipf_metal,cell_area_um2,14955.9
marjoram_ipf_metal,core_area_um2,48650.9
marjoram_ipf_metal,die_area_um2,50603
marjoram_ipf_metal,excepted_endpoints,0
marjoram_ipf_metal,exceptions,3
marjoram_ipf_metal,hold_slack_ns,0.001642
marjoram_ipf_metal,period_ns,0.847
marjoram_ipf_metal,power_mw,145.096
marjoram_ipf_metal,setup_slack_ns,0.020192
marjoram_ipf_metal,synth_cells,77714
marjoram_ipf_metal,timed_endpoints,97205
marjoram_ipf_metal,wire_length_um,850592
marjoram_ipf_spares,bench_call_to_request_cycles,9
marjoram_ipf_spares,bench_cycles,14226
marjoram_ipf_spares,bench_line_busy_pct,97
marjoram_ipf_spares,bench_line_lost_slots,0
marjoram_ipf_spares,bench_lookup_drops,95
marjoram_ipf_spares,bench_lookups_per_cycle,0.984
marjoram_ipf_spares,bench_table_busy_pct,100
marjoram_ipf_spares,bench_table_lost_slots,0
marjoram_ipf_spares,bench_train_drops_queue,2805
marjoram_ipf_spares,bench_train_drops_ways,93
marjoram_ipf_spares,bench_workload_end_ns,10416.4
marjoram_ipf_spares,bench_workload_start_ns,5270
marjoram_ipf_spares,bench_writes_per_cycle,0.016
marjoram_ipf_spares,cell_area_um2,14955.9
marjoram_ipf_spares,core_area_um2,48650.9
marjoram_ipf_spares,die_area_um2,50603
marjoram_ipf_spares,excepted_endpoints,0
marjoram_ipf_spares,exceptions,3
marjoram_ipf_spares,hold_slack_ns,0.001609
marjoram_ipf_spares,period_ns,0.847
marjoram_ipf_spares,power_mw,145.095
marjoram_ipf_spares,setup_slack_ns,0.020192
marjoram_ipf_spares,synth_cells,77981
marjoram_ipf_spares,timed_endpoints,97203
marjoram_ipf_spares,wire_length_um,850136
