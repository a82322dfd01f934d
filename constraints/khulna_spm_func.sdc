source constraints/khulna_spm_clock.sdc

# functional mode holds scan_en low, so no shift path is timed at the functional clock
set_case_analysis 0 [get_ports scan_en]

source constraints/khulna_spm_ports.sdc
