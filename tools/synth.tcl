set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $::env(LEVEL) {*}$::env(RTL_FILES)
link_design $::env(LEVEL)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# build
file mkdir $::env(STAGES_DIR)
synthesize -stages $::env(STAGES_DIR)
write_netlist $::env(NETLIST)

# reports
report_cell_usage > $::env(REPORT_DIR)/synth_cells.rpt
report_design_area > $::env(REPORT_DIR)/synth_area.rpt
report_checks -path_count 20 -format end > $::env(REPORT_DIR)/synth_ends.rpt
report_checks -path_count 5 > $::env(REPORT_DIR)/synth_paths.rpt
report_wns > $::env(REPORT_DIR)/synth_wns.rpt
report_tns >> $::env(REPORT_DIR)/synth_wns.rpt
