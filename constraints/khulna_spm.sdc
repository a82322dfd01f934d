# The flow times the functional mode. Shift paths end on SI pins, which stay timed while scan_en is
# held low, so hold repair covers them too.
source constraints/khulna_spm_func.sdc
