set clk_period 10000
set shift_mode 1
source constraints/spm_partition_clock.sdc

# No case analysis holds scan_en in shift mode, so its tree to every SE pin and clock-gate test
# enable is timed at the shift period against the budget on the port.
source constraints/spm_partition_ports.sdc
