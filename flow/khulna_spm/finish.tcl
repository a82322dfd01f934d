source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl
source flow/khulna_spm/clocks.tcl
source flow/khulna_spm/checks.tcl

read_db $::env(IN_DB)
set interim_views [interim_block_views [file join [file dirname $::env(OUT_DB)] interim_views]]
load_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set folder [file dirname $::env(OUT_DB)]

detailed_route -output_drc [report_file finish_route_drc.rpt] -verbose 1

# M6 and M7 obstructions of the global route go, now that the wires keep to the inner strips
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
        odb::dbObstruction_destroy $obstruction
    }
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file finish_check.rpt]

with_output_to_variable check { check_routing }
regexp {Number of violations = (\d+)} $check -> violations
set opens [count_wiring_faults]
set report [open [report_file finish_route.rpt] w]
puts $report "router_violations $violations"
puts $report "wiring_faults $opens"
close $report

save_stage
write_def [file join $folder final.def]
write_verilog -remove_cells $fill_cells [file join $folder final.v]

# timing on extracted wires; the database is written first, since extraction drops the router's patches
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_figures finish
report_clock_figures finish {} $interim_views
