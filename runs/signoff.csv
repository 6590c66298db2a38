name,figure,value
flc,bench_cross_bucket_cycles_per_event,2
flc,bench_cross_bucket_from_empty_16_sets_cycles_per_event,2
flc,bench_cross_bucket_from_empty_2_sets_cycles_per_event,2
flc,bench_cross_bucket_from_empty_4_sets_cycles_per_event,2
flc,bench_cross_bucket_from_empty_one_set_2_keys_cycles_per_event,2
flc,bench_cross_bucket_from_empty_one_set_3_keys_cycles_per_event,2
flc,bench_cross_bucket_from_empty_one_set_4_keys_cycles_per_event,2
flc,bench_cross_bucket_one_key_per_set_cycles_per_event,2
flc,bench_cross_bucket_one_set_2_keys_cycles_per_event,2
flc,bench_cross_bucket_one_set_3_keys_cycles_per_event,2
flc,bench_cross_bucket_one_set_4_keys_cycles_per_event,2
flc,bench_run_2_other_set_cycles_per_run,3
flc,bench_run_2_same_set_cycles_per_run,3
flc,bench_run_3_other_set_cycles_per_run,4
flc,bench_run_3_same_set_cycles_per_run,4
flc,bench_run_4_other_set_cycles_per_run,5
flc,bench_run_4_same_set_cycles_per_run,5
flc,bench_same_bucket_cycles_per_event,1
flc,bench_same_bucket_end_ns,26849.2
flc,bench_same_bucket_start_ns,159.7
flc,bench_shift_end_ns,25196.8
flc,bench_shift_start_ns,196.2
flc,bench_stress_end_ns,292054
flc,bench_stress_start_ns,272038
flc,bench_workload_end_ns,292064
flc,bench_workload_start_ns,270510
flc,cell_area_um2,12929.3
flc,core_area_um2,48212
flc,die_area_um2,50166.9
flc,excepted_endpoints,40694
flc,exceptions,26
flc,hold_slack_ns,0.010997
flc,max_delays_ns,6.111
flc,period_ns,1.111
flc,power_mw,31.1065
flc,setup_slack_ns,0.031005
flc,synth_cells,69597
flc,timed_endpoints,149169
flc,wire_length_um,657147
flc-eco,bench_cross_bucket_cycles_per_event,2
flc-eco,bench_cross_bucket_one_key_per_set_cycles_per_event,2
flc-eco,bench_cross_bucket_one_set_2_keys_cycles_per_event,2
flc-eco,bench_cross_bucket_one_set_3_keys_cycles_per_event,2
flc-eco,bench_cross_bucket_one_set_4_keys_cycles_per_event,2
flc-eco,bench_same_bucket_cycles_per_event,1
flc-eco,bench_same_bucket_end_ns,1236.5
flc-eco,bench_same_bucket_start_ns,96.7
flc-eco,bench_shift_end_ns,25196.8
flc-eco,bench_shift_start_ns,196.2
flc-eco,bench_stress_end_ns,29661.5
flc-eco,bench_stress_start_ns,9645.5
flc-eco,bench_workload_end_ns,29673.7
flc-eco,bench_workload_start_ns,8419.7
flc-eco,cell_area_um2,12217.9
flc-eco,core_area_um2,48212
flc-eco,die_area_um2,50166.9
flc-eco,excepted_endpoints,37418
flc-eco,exceptions,26
flc-eco,hold_slack_ns,0.010839
flc-eco,max_delays_ns,6.111
flc-eco,period_ns,1.111
flc-eco,power_mw,31.0369
flc-eco,setup_slack_ns,0.046617
flc-eco,synth_cells,65616
flc-eco,timed_endpoints,138529
flc-eco,wire_length_um,632017
flc-eco2,bench_cross_bucket_cycles_per_event,2
flc-eco2,bench_cross_bucket_from_empty_16_sets_cycles_per_event,2
flc-eco2,bench_cross_bucket_from_empty_2_sets_cycles_per_event,2
flc-eco2,bench_cross_bucket_from_empty_4_sets_cycles_per_event,2
flc-eco2,bench_cross_bucket_from_empty_one_set_2_keys_cycles_per_event,2
flc-eco2,bench_cross_bucket_from_empty_one_set_3_keys_cycles_per_event,2
flc-eco2,bench_cross_bucket_from_empty_one_set_4_keys_cycles_per_event,2
flc-eco2,bench_cross_bucket_one_key_per_set_cycles_per_event,2
flc-eco2,bench_cross_bucket_one_set_2_keys_cycles_per_event,2
flc-eco2,bench_cross_bucket_one_set_3_keys_cycles_per_event,2
flc-eco2,bench_cross_bucket_one_set_4_keys_cycles_per_event,2
flc-eco2,bench_run_2_other_set_cycles_per_run,3
flc-eco2,bench_run_2_same_set_cycles_per_run,3
flc-eco2,bench_run_3_other_set_cycles_per_run,4
flc-eco2,bench_run_3_same_set_cycles_per_run,4
flc-eco2,bench_run_4_other_set_cycles_per_run,5
flc-eco2,bench_run_4_same_set_cycles_per_run,5
flc-eco2,bench_same_bucket_cycles_per_event,1
flc-eco2,bench_same_bucket_end_ns,1236.5
flc-eco2,bench_same_bucket_start_ns,96.7
flc-eco2,bench_shift_end_ns,25196.8
flc-eco2,bench_shift_start_ns,196.2
flc-eco2,bench_stress_end_ns,47233.3
flc-eco2,bench_stress_start_ns,27217.3
flc-eco2,bench_workload_end_ns,47243.3
flc-eco2,bench_workload_start_ns,25689.7
flc-eco2,cell_area_um2,12940.4
flc-eco2,core_area_um2,48212
flc-eco2,die_area_um2,50166.9
flc-eco2,excepted_endpoints,56996
flc-eco2,exceptions,26
flc-eco2,hold_slack_ns,0.011603
flc-eco2,max_delays_ns,6.111
flc-eco2,period_ns,1.111
flc-eco2,power_mw,32.1514
flc-eco2,setup_slack_ns,0.014622
flc-eco2,synth_cells,69305
flc-eco2,timed_endpoints,145333
flc-eco2,wire_length_um,695431
