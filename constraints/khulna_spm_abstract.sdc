# the timing views leave out the input drivers, which write_timing_model would count into every arc
set ideal_drivers 1
source constraints/khulna_spm_clock.sdc

# The model leaves scan_en free, without the functional mode's case analysis, so that it carries
# the enable's setup and hold arcs into the chip's shift mode.
source constraints/khulna_spm_ports.sdc
