# the clocks alone, so that no port has a delay and the port paths are unconstrained
source constraints/khulna_spm_clock.sdc
