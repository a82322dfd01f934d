source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl
source flow/khulna_spm/spare_enables.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is held by case analysis in both modes, so its tree is built here with the other nets
estimate_parasitics -placement
repair_design_with_case_nets
spare_enables_to_leaves $scan_enable_port [report_file place_spare_enables.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_repair_electrical.rpt]

# two rounds of setup repair, the second on legal places, which catches the few ends that the first
# leaves failing
foreach round {1 2} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup
}

save_stage
