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

# repair on extracted wires
# The last setup and hold misses are repaired on the routed wires, the changed nets routed again.
# The SDC is read again on the extracted wires first, so that the port budgets count from the
# register that is at the mean arrival on them. The repair aims repair_setup_margin above zero, on
# a clk period shorter by that much, because sign-off reads setup a few ps apart from the flow.
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_timing_figures finish_before_repair
set clk_period [expr {[get_property [get_clocks clk] period] - $repair_setup_margin}]
read_sdc $::env(SDC_FILE)
puts [format "repair on a clk period of %.1f ps" [get_property [get_clocks clk] period]]
repair_on_extracted_wires $hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules [report_file finish_route_drc.rpt]
unset clk_period
read_sdc $::env(SDC_FILE)

# hold of scan_en in shift mode
# The functional mode holds scan_en at 0, so the repair above never sees the enable pins next to the
# port, whose registers take the clock well after the mean. They are repaired for hold in shift mode
# without a margin, which leaves every other end as the functional repair left it. A session keeps
# each mode's case analysis and periods through a later read_sdc, so they are taken off by hand.
unset_case_analysis [get_ports $scan_enable_port]
read_sdc [file join [file dirname $::env(SDC_FILE)] $::env(LEVEL)_shift.sdc]
repair_on_extracted_wires 0 $::env(PLATFORM_DIR)/rcx_patterns.rules [report_file finish_route_drc.rpt]
unset_case_analysis [get_ports {rst_n ring_rst_n}]
unset clk_period ring_period shift_mode
read_sdc $::env(SDC_FILE)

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
# the port budgets' reference register picked again on the extracted wires
read_sdc $::env(SDC_FILE)
report_timing_figures finish
report_clock_figures finish {} $interim_views

# scan enable in shift mode
unset_case_analysis [get_ports $scan_enable_port]
report_shift_enable [report_file finish_timing.rpt] {slow fast}
