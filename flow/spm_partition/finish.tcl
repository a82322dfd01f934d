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

# fill
# Plain fillers only, because decap cells placed after routing can break spacing to wires. Each
# threshold voltage needs its own, to continue the implant of its neighbours.
set filler_masters {}
foreach flavor {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
global_connect
check_placement -verbose -report_file_name [report_file finish_check.rpt]

# final checks
set_thread_count 4
check_routing -output_drc [report_file finish_drc.rpt]
set markers [drt::detailed_route_num_drvs]
set wiring_faults [count_wiring_faults]
set antenna_nets [check_antennas -report_file [report_file finish_antennas.rpt]]
check_power_grid -net VDD -error_file [report_file finish_vdd_errors.rpt]
check_power_grid -net VSS -error_file [report_file finish_vss_errors.rpt]

# files
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage
set final [file join [file dirname $::env(OUT_DB)] final]
write_def $final.def
write_verilog -remove_cells $filler_masters $final.v
write_verilog -include_pwr_gnd $final.physical.v

# timing on extracted wires
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
set channel [open [report_file finish_timing.rpt] w]
foreach corner {slow fast} {
    puts $channel [format "%s: setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $channel "router markers $markers, wiring faults $wiring_faults, antenna nets $antenna_nets"
close $channel
report_bank_slack [report_file finish_banks.rpt]
report_clock_skew > [report_file finish_skew.rpt]
report_clock_skew -hold >> [report_file finish_skew.rpt]
report_clock_latency >> [report_file finish_skew.rpt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > [report_file finish_paths.rpt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > [report_file finish_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file finish_electrical.rpt]

# port registers against the mean arrival
set port_inputs [get_ports {core_* up_* dn_* ret_* rst_n scan_in*}]
set port_registers {}
foreach inst [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
}
set channel [open [report_file finish_port_registers.rpt] w]
dict for {corner arrivals} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $arrivals]
    set worst 0.0
    set worst_pin ""
    dict for {pin arrival} $arrivals {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        if {abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_pin [get_full_name $pin]
        }
    }
    puts $channel [format "%s: mean %.1f ps, farthest port register %+.1f ps at %s" $corner $mean $worst $worst_pin]
}
close $channel

# scan enable in shift mode
report_shift_enable [report_file finish_timing.rpt] {slow fast}
