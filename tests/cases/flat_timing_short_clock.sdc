# clk at 700 ps, shorter than the partitions' slowest paths allow
set clk_period 700.0
source constraints/khulna_spm_func.sdc
