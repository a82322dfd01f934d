name,figure,value
khulna_spm,bench_accesses_per_cycle,4
khulna_spm,bench_bank_wait_load_cycles,7
khulna_spm,bench_bank_wait_store_cycles,3
khulna_spm,bench_cycles,12339
khulna_spm,bench_forward_latency_cycles,11
khulna_spm,bench_forwarded_in_per_cycle,1
khulna_spm,bench_forwarded_out_per_cycle,1
khulna_spm,bench_shared_accesses_per_cycle,4
khulna_spm,bench_shared_forwarded_in_per_cycle,1
khulna_spm,bench_shared_forwarded_out_per_cycle,1
khulna_spm,bench_shared_full_accesses_per_cycle,4
khulna_spm,bench_shared_full_forwarded_in_per_cycle,1
khulna_spm,bench_shared_full_forwarded_out_per_cycle,1
khulna_spm,bench_shared_mixed_accesses_per_cycle,4
khulna_spm,bench_shared_mixed_forwarded_in_per_cycle,1
khulna_spm,bench_shared_mixed_forwarded_out_per_cycle,1
khulna_spm,bench_shared_paired_accesses_per_cycle,4
khulna_spm,bench_shared_paired_forwarded_in_per_cycle,1
khulna_spm,bench_shared_paired_forwarded_out_per_cycle,1
khulna_spm,bench_shared_partial_accesses_per_cycle,4
khulna_spm,bench_shared_partial_forwarded_in_per_cycle,1
khulna_spm,bench_shared_partial_forwarded_out_per_cycle,1
khulna_spm,bench_shared_random_full_accesses_per_cycle,4
khulna_spm,bench_shared_random_full_forwarded_in_per_cycle,1
khulna_spm,bench_shared_random_full_forwarded_out_per_cycle,1
khulna_spm,bench_shared_random_mixed_accesses_per_cycle,4
khulna_spm,bench_shared_random_mixed_forwarded_in_per_cycle,1
khulna_spm,bench_shared_random_mixed_forwarded_out_per_cycle,1
khulna_spm,bench_shared_random_partial_accesses_per_cycle,4
khulna_spm,bench_shared_random_partial_forwarded_in_per_cycle,1
khulna_spm,bench_shared_random_partial_forwarded_out_per_cycle,1
khulna_spm,bench_window_held,64
khulna_spm,bench_window_one_bank,54
khulna_spm,bench_workload_paired_accesses_per_cycle,4
khulna_spm,bench_workload_paired_forwarded_in_per_cycle,1
khulna_spm,bench_workload_paired_forwarded_out_per_cycle,1
khulna_spm,bench_workload_random_accesses_per_cycle,4
khulna_spm,bench_workload_random_forwarded_in_per_cycle,1
khulna_spm,bench_workload_random_forwarded_out_per_cycle,1
khulna_spm,bench_workload_shared_accesses_per_cycle,4
khulna_spm,bench_workload_shared_forwarded_in_per_cycle,1
khulna_spm,bench_workload_shared_forwarded_out_per_cycle,1
khulna_spm,bench_workload_split_accesses_per_cycle,4
khulna_spm,bench_workload_split_forwarded_in_per_cycle,1
khulna_spm,bench_workload_split_forwarded_out_per_cycle,1
khulna_spm,cell_area_um2,7262.55
khulna_spm,core_area_um2,190440
khulna_spm,die_area_um2,192444
khulna_spm,excepted_endpoints,20248
khulna_spm,exceptions,8
khulna_spm,hold_slack_ns,0.011887
khulna_spm,max_delays_ns,10.8138
khulna_spm,period_ns,0.8138
khulna_spm,power_mw,628.907
khulna_spm,setup_slack_ns,0.019509
khulna_spm,synth_cells,30128
khulna_spm,timed_endpoints,56874
khulna_spm,wire_length_um,587584
khulna_spm_b0,bench_accesses_per_cycle,4
khulna_spm_b0,bench_bank_wait_load_cycles,9
khulna_spm_b0,bench_bank_wait_store_cycles,3
khulna_spm_b0,bench_cycles,12339
khulna_spm_b0,bench_forward_latency_cycles,11
khulna_spm_b0,bench_forwarded_in_per_cycle,1
khulna_spm_b0,bench_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_accesses_per_cycle,4
khulna_spm_b0,bench_shared_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_full_accesses_per_cycle,4
khulna_spm_b0,bench_shared_full_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_full_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_mixed_accesses_per_cycle,4
khulna_spm_b0,bench_shared_mixed_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_mixed_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_paired_accesses_per_cycle,4
khulna_spm_b0,bench_shared_paired_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_paired_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_partial_accesses_per_cycle,4
khulna_spm_b0,bench_shared_partial_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_partial_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_random_full_accesses_per_cycle,4
khulna_spm_b0,bench_shared_random_full_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_random_full_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_random_mixed_accesses_per_cycle,4
khulna_spm_b0,bench_shared_random_mixed_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_random_mixed_forwarded_out_per_cycle,1
khulna_spm_b0,bench_shared_random_partial_accesses_per_cycle,4
khulna_spm_b0,bench_shared_random_partial_forwarded_in_per_cycle,1
khulna_spm_b0,bench_shared_random_partial_forwarded_out_per_cycle,1
khulna_spm_b0,bench_window_held,64
khulna_spm_b0,bench_window_one_bank,3
khulna_spm_b0,bench_workload_paired_accesses_per_cycle,4
khulna_spm_b0,bench_workload_paired_forwarded_in_per_cycle,1
khulna_spm_b0,bench_workload_paired_forwarded_out_per_cycle,1
khulna_spm_b0,bench_workload_random_accesses_per_cycle,4
khulna_spm_b0,bench_workload_random_forwarded_in_per_cycle,1
khulna_spm_b0,bench_workload_random_forwarded_out_per_cycle,1
khulna_spm_b0,bench_workload_shared_accesses_per_cycle,4
khulna_spm_b0,bench_workload_shared_forwarded_in_per_cycle,1
khulna_spm_b0,bench_workload_shared_forwarded_out_per_cycle,1
khulna_spm_b0,bench_workload_split_accesses_per_cycle,4
khulna_spm_b0,bench_workload_split_forwarded_in_per_cycle,1
khulna_spm_b0,bench_workload_split_forwarded_out_per_cycle,1
khulna_spm_b0,cell_area_um2,7262.55
khulna_spm_b0,core_area_um2,190440
khulna_spm_b0,die_area_um2,192444
khulna_spm_b0,excepted_endpoints,20252
khulna_spm_b0,exceptions,8
khulna_spm_b0,hold_slack_ns,0.011887
khulna_spm_b0,max_delays_ns,10.8138
khulna_spm_b0,period_ns,0.8138
khulna_spm_b0,power_mw,628.913
khulna_spm_b0,setup_slack_ns,0.019162
khulna_spm_b0,synth_cells,30481
khulna_spm_b0,timed_endpoints,56878
khulna_spm_b0,wire_length_um,588376
spm_partition,bench_accesses_per_cycle,4
spm_partition,bench_bank_wait_load_cycles,7
spm_partition,bench_bank_wait_store_cycles,3
spm_partition,bench_cycles,12339
spm_partition,bench_forward_latency_cycles,11
spm_partition,bench_forwarded_in_per_cycle,1
spm_partition,bench_forwarded_out_per_cycle,1
spm_partition,bench_shared_accesses_per_cycle,4
spm_partition,bench_shared_forwarded_in_per_cycle,1
spm_partition,bench_shared_forwarded_out_per_cycle,1
spm_partition,bench_shared_full_accesses_per_cycle,4
spm_partition,bench_shared_full_forwarded_in_per_cycle,1
spm_partition,bench_shared_full_forwarded_out_per_cycle,1
spm_partition,bench_shared_mixed_accesses_per_cycle,4
spm_partition,bench_shared_mixed_forwarded_in_per_cycle,1
spm_partition,bench_shared_mixed_forwarded_out_per_cycle,1
spm_partition,bench_shared_paired_accesses_per_cycle,4
spm_partition,bench_shared_paired_forwarded_in_per_cycle,1
spm_partition,bench_shared_paired_forwarded_out_per_cycle,1
spm_partition,bench_shared_partial_accesses_per_cycle,4
spm_partition,bench_shared_partial_forwarded_in_per_cycle,1
spm_partition,bench_shared_partial_forwarded_out_per_cycle,1
spm_partition,bench_shared_random_full_accesses_per_cycle,4
spm_partition,bench_shared_random_full_forwarded_in_per_cycle,1
spm_partition,bench_shared_random_full_forwarded_out_per_cycle,1
spm_partition,bench_shared_random_mixed_accesses_per_cycle,4
spm_partition,bench_shared_random_mixed_forwarded_in_per_cycle,1
spm_partition,bench_shared_random_mixed_forwarded_out_per_cycle,1
spm_partition,bench_shared_random_partial_accesses_per_cycle,4
spm_partition,bench_shared_random_partial_forwarded_in_per_cycle,1
spm_partition,bench_shared_random_partial_forwarded_out_per_cycle,1
spm_partition,bench_window_held,64
spm_partition,bench_window_one_bank,54
spm_partition,bench_workload_paired_accesses_per_cycle,4
spm_partition,bench_workload_paired_forwarded_in_per_cycle,1
spm_partition,bench_workload_paired_forwarded_out_per_cycle,1
spm_partition,bench_workload_random_accesses_per_cycle,4
spm_partition,bench_workload_random_forwarded_in_per_cycle,1
spm_partition,bench_workload_random_forwarded_out_per_cycle,1
spm_partition,bench_workload_shared_accesses_per_cycle,4
spm_partition,bench_workload_shared_forwarded_in_per_cycle,1
spm_partition,bench_workload_shared_forwarded_out_per_cycle,1
spm_partition,bench_workload_split_accesses_per_cycle,4
spm_partition,bench_workload_split_forwarded_in_per_cycle,1
spm_partition,bench_workload_split_forwarded_out_per_cycle,1
spm_partition,cell_area_um2,10356
spm_partition,core_area_um2,34116.7
spm_partition,die_area_um2,34835.2
spm_partition,excepted_endpoints,0
spm_partition,exceptions,1
spm_partition,hold_slack_ns,0.009378
spm_partition,period_ns,0.8138
spm_partition,power_mw,143.881
spm_partition,setup_slack_ns,0.007396
spm_partition,synth_cells,57512
spm_partition,timed_endpoints,59259
spm_partition,wire_length_um,699273
spm_partition_b0,bench_accesses_per_cycle,4
spm_partition_b0,bench_bank_wait_load_cycles,9
spm_partition_b0,bench_bank_wait_store_cycles,3
spm_partition_b0,bench_cycles,12339
spm_partition_b0,bench_forward_latency_cycles,11
spm_partition_b0,bench_forwarded_in_per_cycle,1
spm_partition_b0,bench_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_accesses_per_cycle,4
spm_partition_b0,bench_shared_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_full_accesses_per_cycle,4
spm_partition_b0,bench_shared_full_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_full_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_mixed_accesses_per_cycle,4
spm_partition_b0,bench_shared_mixed_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_mixed_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_paired_accesses_per_cycle,4
spm_partition_b0,bench_shared_paired_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_paired_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_partial_accesses_per_cycle,4
spm_partition_b0,bench_shared_partial_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_partial_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_random_full_accesses_per_cycle,4
spm_partition_b0,bench_shared_random_full_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_random_full_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_random_mixed_accesses_per_cycle,4
spm_partition_b0,bench_shared_random_mixed_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_random_mixed_forwarded_out_per_cycle,1
spm_partition_b0,bench_shared_random_partial_accesses_per_cycle,4
spm_partition_b0,bench_shared_random_partial_forwarded_in_per_cycle,1
spm_partition_b0,bench_shared_random_partial_forwarded_out_per_cycle,1
spm_partition_b0,bench_window_held,64
spm_partition_b0,bench_window_one_bank,3
spm_partition_b0,bench_workload_paired_accesses_per_cycle,4
spm_partition_b0,bench_workload_paired_forwarded_in_per_cycle,1
spm_partition_b0,bench_workload_paired_forwarded_out_per_cycle,1
spm_partition_b0,bench_workload_random_accesses_per_cycle,4
spm_partition_b0,bench_workload_random_forwarded_in_per_cycle,1
spm_partition_b0,bench_workload_random_forwarded_out_per_cycle,1
spm_partition_b0,bench_workload_shared_accesses_per_cycle,4
spm_partition_b0,bench_workload_shared_forwarded_in_per_cycle,1
spm_partition_b0,bench_workload_shared_forwarded_out_per_cycle,1
spm_partition_b0,bench_workload_split_accesses_per_cycle,4
spm_partition_b0,bench_workload_split_forwarded_in_per_cycle,1
spm_partition_b0,bench_workload_split_forwarded_out_per_cycle,1
spm_partition_b0,cell_area_um2,10356
spm_partition_b0,core_area_um2,34116.7
spm_partition_b0,die_area_um2,34835.2
spm_partition_b0,excepted_endpoints,0
spm_partition_b0,exceptions,1
spm_partition_b0,hold_slack_ns,0.009202
spm_partition_b0,period_ns,0.8138
spm_partition_b0,power_mw,143.882
spm_partition_b0,setup_slack_ns,0.007034
spm_partition_b0,synth_cells,57609
spm_partition_b0,timed_endpoints,59259
spm_partition_b0,wire_length_um,699738
