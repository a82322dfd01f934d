source flow/common/setup.tcl
source flow/spm_partition/settings.tcl
source flow/spm_partition/bank_slack.tcl

read_db $::env(IN_DB)
load_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

proc report_stage_timing {file} {
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
}

proc save_global_route {} {
    set stem [file rootname $::env(OUT_DB)]_global
    write_db $stem.odb
    write_def $stem.def
}

# A global route that ends with a few gcell edges over by a track goes on, because detailed
# routing clears those. Beyond overflow_limit edges detailed routing is not started.
set overflow_limit 20
proc route_globally {} {
    set report [report_file route_congestion.rpt]
    file delete -force $report
    global_route -allow_congestion -congestion_report_file $report -verbose
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        set overflow [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "global route: $overflow gcell edges over capacity"
    if {$overflow > $::overflow_limit} {
        save_global_route
        error "global route overflows on $overflow gcell edges, detailed routing not started"
    }
    estimate_parasitics -global_routing
}

# global route
route_globally
report_stage_timing [report_file route_global_timing.rpt]

# antennas
# The technology LEF states no antenna rules, so this finds nothing on ASAP7 today.
set antenna_nets [check_antennas -report_file [report_file route_antennas.rpt]]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
}

# repair on global routes
# The cells that the repair moves are routed afresh, because an incremental route led some nets
# round the crowded channel mouths and lost up to 100 ps again. Legalizing and routing afresh moved
# the write data to the far banks by up to 60 ps either way between runs that differed only in the
# spares, so the repair aims 30 ps above zero.
set hold_margin 10
set setup_margin 30
repair_design
set core_inputs [get_ports $core_input_ports]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$::core_budget + $core_setup_margin}] $core_inputs
repair_timing -setup -setup_margin $setup_margin
set_input_delay {*}[at_mean_arrival clk] -max $::core_budget $core_inputs
repair_timing -hold -hold_margin $hold_margin
detailed_placement
route_globally
check_placement -verbose -report_file_name [report_file route_check.rpt]
report_stage_timing [report_file route_repaired_timing.rpt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    > [report_file route_global_paths.rpt]
report_bank_slack [report_file route_global_banks.rpt]
save_global_route

# timing gate
# Detailed routing takes most of the run, so it starts only within 5% of the period of setup.
# The repair on extracted wires after it has gained about 10 ps.
set setup_limit [expr {-0.05 * [get_property [lindex [all_clocks] 0] period]}]
set worst [worst_slack -max]
if {$worst < $setup_limit} {
    error "WNS $worst ps on global routes is below $setup_limit ps: detailed routing not started"
}

# detailed route
# The router starts again while that gains, so it gets 15 minutes and leaves what is left to the
# repair rounds. A run still busy after 40 minutes ends there and fails.
set_thread_count 4
limit_stage_time 2400
route_in_time 900 -output_drc [report_file route_drc.rpt] -verbose 1

# repair on extracted wires
repair_on_extracted_wires $hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules [report_file route_drc.rpt]
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing [report_file route_timing.rpt]

set markers [drt::detailed_route_num_drvs]
set wiring_faults [count_wiring_faults]
puts "detailed route: $markers markers, $wiring_faults wiring faults"

save_stage
