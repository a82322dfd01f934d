set clk_period 10000.0
set ring_period 10000.0
set shift_mode 1
source constraints/khulna_spm_clock.sdc

# shift mode holds both resets inactive and leaves scan_en free, so that its path from the port
# through the spine to every enable pin, the partitions' included, is timed at the shift period
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source constraints/khulna_spm_ports.sdc
