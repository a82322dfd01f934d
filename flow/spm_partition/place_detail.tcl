source flow/common/setup.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file place_check.rpt]

# timing at the slow corner, ideal clock
estimate_parasitics -placement
report_worst_slack -max > [report_file place_timing.rpt]
report_tns >> [report_file place_timing.rpt]
report_worst_slack -min >> [report_file place_timing.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > [report_file place_ends.rpt]
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format summary > [report_file place_summary.rpt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > [report_file place_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_electrical.rpt]

# static drop at the slow corner, fed at the M5 pins as the top will feed them
# The SRAM Liberty gives no workload power, so each bank draws the 3 mW that the drop limit assumes.
foreach bank [instances_of $macro_master] {
    set_pdnsim_inst_power -inst [$bank getName] -power 0.003
}
report_power > [report_file place_power.rpt]
analyze_drop_at_pins VDD [report_file place_ir_vdd.csv]
analyze_drop_at_pins VSS [report_file place_ir_vss.csv]

save_stage
write_verilog [file rootname $::env(OUT_DB)].v
