name,figure,value
khulna_spm,bench_accesses_per_cycle,4
khulna_spm,bench_cycles,6933
khulna_spm,bench_forward_latency_cycles,11
khulna_spm,bench_forwarded_in_per_cycle,1
khulna_spm,bench_forwarded_out_per_cycle,1
khulna_spm,cell_area_um2,6818.91
khulna_spm,core_area_um2,36395.4
khulna_spm,die_area_um2,171380
khulna_spm,hold_slack_ns,0.005264
khulna_spm,period_ns,0.8138
khulna_spm,power_mw,605.957
khulna_spm,setup_slack_ns,0.026837
khulna_spm,synth_cells,29592
khulna_spm,wire_length_um,581848
spm_partition,bench_accesses_per_cycle,4
spm_partition,bench_bank_wait_load_cycles,7
spm_partition,bench_bank_wait_store_cycles,3
spm_partition,bench_cycles,6933
spm_partition,bench_forward_latency_cycles,11
spm_partition,bench_forwarded_in_per_cycle,1
spm_partition,bench_forwarded_out_per_cycle,1
spm_partition,bench_window_held,64
spm_partition,bench_window_one_bank,54
spm_partition,cell_area_um2,9819.16
spm_partition,core_area_um2,34116.7
spm_partition,die_area_um2,34835.2
spm_partition,excepted_endpoints,0
spm_partition,exceptions,2
spm_partition,hold_slack_ns,0.009455
spm_partition,period_ns,0.8138
spm_partition,power_mw,139.275
spm_partition,setup_slack_ns,0.014137
spm_partition,synth_cells,53572
spm_partition,timed_endpoints,47612
spm_partition,wire_length_um,638354
