name,figure,value
flc,bench_cross_bucket_cycles_per_event,1.957
flc,bench_same_bucket_cycles_per_event,1
flc,bench_same_set_cycles_per_event,3.851
flc,bench_shift_end_ns,25196.8
flc,bench_shift_start_ns,196.2
flc,bench_stress_end_ns,26777
flc,bench_stress_start_ns,6761
flc,bench_workload_end_ns,26789.2
flc,bench_workload_start_ns,5529.7
flc,cell_area_um2,12327.7
flc,core_area_um2,48212
flc,die_area_um2,50166.9
flc,excepted_endpoints,37418
flc,exceptions,26
flc,hold_slack_ns,0.012397
flc,max_delays_ns,6.111
flc,period_ns,1.111
flc,power_mw,31.0929
flc,setup_slack_ns,0.021319
flc,synth_cells,65879
flc,timed_endpoints,138529
flc,wire_length_um,622387
