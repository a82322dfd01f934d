# The layout tool's own commands and options stand here, under plain names that the stage
# scripts call, so that those scripts keep to OpenROAD's command set.

# clock tree within a skew bound, in ps
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# repair_design that also buffers nets held by case analysis, such as scan_en
proc repair_design_with_case_nets {} {
    repair_design -case_ports
}

# static drop of one supply, fed at the level's own supply pins
proc analyze_drop_at_pins {net voltage_file} {
    analyze_power_grid -net $net -fed_at_ports -voltage_file $voltage_file
}

# the stage stops with an error once it has run this many seconds
proc limit_stage_time {seconds} {
    set_deadline $seconds
}

# detailed route whose search for a cleaner result stops after a time, in seconds
proc route_in_time {limit args} {
    detailed_route -droute_time_limit $limit {*}$args
}

# router check of the layout as it stands, without routing
proc check_routing {args} {
    detailed_route -check_only {*}$args
}

# extraction that the timer then uses
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# setup and hold repair on extracted wires, with the changed nets routed again
proc repair_on_extracted_wires {hold_margin rules drc_report} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
}

# nets held to a range of routing layers
proc hold_nets_to_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# number of nets whose wires are open or short
proc count_wiring_faults {} {
    return [check_wiring]
}
