# the timing views leave out the input drivers, which write_timing_model would count into every arc
set ideal_drivers 1
source constraints/khulna_spm.sdc
