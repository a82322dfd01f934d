source constraints/spm_partition_clock.sdc

# functional mode holds scan_en low, so no shift path is timed at the functional clock
set_case_analysis 0 [get_ports scan_en]

source constraints/spm_partition_ports.sdc
