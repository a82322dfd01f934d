set clk_period 10000.0
set ring_period 10000.0
set shift_mode 1
source constraints/khulna_spm_clock.sdc

# shift mode holds scan_en high and both resets inactive, so only the chains are timed
set_case_analysis 1 [get_ports {scan_en rst_n ring_rst_n}]

source constraints/khulna_spm_ports.sdc
