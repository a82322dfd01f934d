set clk_period 10000
source constraints/spm_partition_clock.sdc

# shift mode holds scan_en high, so only the chains and the held clock gates are timed
set_case_analysis 1 [get_ports scan_en]

source constraints/spm_partition_ports.sdc
