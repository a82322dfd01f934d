source flow/common/setup.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
global_connect
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_repair_electrical.rpt]

save_stage
