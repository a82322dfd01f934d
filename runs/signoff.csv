name,figure,value
khulna_spm,bench_accesses_per_cycle,4
khulna_spm,bench_bank_wait_load_cycles,7
khulna_spm,bench_bank_wait_store_cycles,3
khulna_spm,bench_cycles,6933
khulna_spm,bench_forward_latency_cycles,11
khulna_spm,bench_forwarded_in_per_cycle,1
khulna_spm,bench_forwarded_out_per_cycle,1
khulna_spm,bench_window_held,64
khulna_spm,bench_window_one_bank,54
khulna_spm,cell_area_um2,7244.47
khulna_spm,core_area_um2,190440
khulna_spm,die_area_um2,192444
khulna_spm,excepted_endpoints,476
khulna_spm,exceptions,8
khulna_spm,hold_slack_ns,0.011754
khulna_spm,max_delays_ns,10.8138
khulna_spm,period_ns,0.8138
khulna_spm,power_mw,609.736
khulna_spm,setup_slack_ns,0.005141
khulna_spm,synth_cells,29465
khulna_spm,timed_endpoints,47000
khulna_spm,wire_length_um,599177
khulna_spm_b0,bench_accesses_per_cycle,4
khulna_spm_b0,bench_bank_wait_load_cycles,9
khulna_spm_b0,bench_bank_wait_store_cycles,3
khulna_spm_b0,bench_cycles,6933
khulna_spm_b0,bench_forward_latency_cycles,11
khulna_spm_b0,bench_forwarded_in_per_cycle,1
khulna_spm_b0,bench_forwarded_out_per_cycle,1
khulna_spm_b0,bench_window_held,64
khulna_spm_b0,bench_window_one_bank,3
khulna_spm_b0,cell_area_um2,7244.47
khulna_spm_b0,core_area_um2,190440
khulna_spm_b0,die_area_um2,192444
khulna_spm_b0,excepted_endpoints,480
khulna_spm_b0,exceptions,8
khulna_spm_b0,hold_slack_ns,0.011754
khulna_spm_b0,max_delays_ns,10.8138
khulna_spm_b0,period_ns,0.8138
khulna_spm_b0,power_mw,609.742
khulna_spm_b0,setup_slack_ns,0.005464
khulna_spm_b0,synth_cells,30062
khulna_spm_b0,timed_endpoints,47004
khulna_spm_b0,wire_length_um,599890
spm_partition,bench_accesses_per_cycle,4
spm_partition,bench_bank_wait_load_cycles,7
spm_partition,bench_bank_wait_store_cycles,3
spm_partition,bench_cycles,6933
spm_partition,bench_forward_latency_cycles,11
spm_partition,bench_forwarded_in_per_cycle,1
spm_partition,bench_forwarded_out_per_cycle,1
spm_partition,bench_window_held,64
spm_partition,bench_window_one_bank,54
spm_partition,cell_area_um2,10048.6
spm_partition,core_area_um2,34116.7
spm_partition,die_area_um2,34835.2
spm_partition,excepted_endpoints,0
spm_partition,exceptions,2
spm_partition,hold_slack_ns,0.008863
spm_partition,period_ns,0.8138
spm_partition,power_mw,140.085
spm_partition,setup_slack_ns,0.006482
spm_partition,synth_cells,55092
spm_partition,timed_endpoints,47676
spm_partition,wire_length_um,658295
spm_partition_b0,bench_accesses_per_cycle,4
spm_partition_b0,bench_bank_wait_load_cycles,9
spm_partition_b0,bench_bank_wait_store_cycles,3
spm_partition_b0,bench_cycles,6933
spm_partition_b0,bench_forward_latency_cycles,11
spm_partition_b0,bench_forwarded_in_per_cycle,1
spm_partition_b0,bench_forwarded_out_per_cycle,1
spm_partition_b0,bench_window_held,64
spm_partition_b0,bench_window_one_bank,3
spm_partition_b0,cell_area_um2,10048.6
spm_partition_b0,core_area_um2,34116.7
spm_partition_b0,die_area_um2,34835.2
spm_partition_b0,excepted_endpoints,0
spm_partition_b0,exceptions,2
spm_partition_b0,hold_slack_ns,0.008698
spm_partition_b0,period_ns,0.8138
spm_partition_b0,power_mw,140.087
spm_partition_b0,setup_slack_ns,0.006825
spm_partition_b0,synth_cells,55230
spm_partition_b0,timed_endpoints,47676
spm_partition_b0,wire_length_um,658548
