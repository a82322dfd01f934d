source flow/common/setup.tcl
source flow/spm_partition/settings.tcl
source eco/spare_wiring.tcl

read_db $::env(IN_DB)
load_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set spares [find_spares $block]
set groups [spare_groups $spares]
set used {}
set joins {}
set changes {}
set touched {}
puts "b0: [llength $spares] spare cells in [dict size $groups] groups in A0"

global_route -start_incremental

# change a
# Each bank's core-accept register also takes the inverted third bit of its queue's thermometer
# occupancy, which the scan flip-flop holding that bit gives on its output, through an AND2 of the
# spare group nearest the register. That bit also steers the distribution register's load. Where
# the gate stands more than occupancy_reach from the flip-flop, a spare buffer beside the
# flip-flop drives the wire: loaded directly over 54 um, the bit reached the distribution register
# 11 ps late.
set occupancy_reach 20.0
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.core_ok_q\$} [plain_name $inst] -> bank]} {
        dict set banks $bank $inst
    }
}
foreach bank [lsort -integer [dict keys $banks]] {
    set accept [dict get $banks $bank]
    set third [one_inst $block [format {^g_bank\[%d\]\.u_bank\.level_q\[2\]\$} $bank]]
    set gate [take_spare AND2x2_ASAP7_75t_R [centre $accept] [nearest_group AND2x2_ASAP7_75t_R [centre $accept]]]
    set next [pin_net $accept D]
    set held [new_net $block b0_core_ok_$bank]
    join_pin $gate A $next a
    set occupancy [pin_net $third QN]
    if {[distance [centre $third] [centre $gate]] > [dbu $occupancy_reach]} {
        set repeater [take_spare BUFx2_ASAP7_75t_R [centre $third] [nearest_group BUFx2_ASAP7_75t_R [centre $third]]]
        join_pin $repeater A $occupancy a
        set occupancy [new_net $block b0_occupancy_$bank]
        join_pin $repeater Y $occupancy a
    }
    join_pin $gate B $occupancy a
    join_pin $gate Y $held a
    join_pin $accept D $held a
}
puts "b0: change a on [dict size $banks] banks"

set cleared [clear_touched_wires $block]
global_route -end_incremental
route_in_time 1800 -output_drc [report_file b0_drc.rpt] -verbose 1
set markers [drt::detailed_route_num_drvs]
set faults [count_wiring_faults]
set antenna_nets [check_antennas -report_file [report_file b0_antennas.rpt]]

report_spares [report_file b0_spares.rpt] spm_partition
write_register_names [file join [file dirname $::env(OUT_DB)] register_names.sed]
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
set folder [file dirname $::env(OUT_DB)]
set filler_masters {}
foreach flavor {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $filler_masters [file join $folder final.v]
write_verilog -include_pwr_gnd [file join $folder final.physical.v]

# timing on extracted wires
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
set channel [open [report_file b0_timing.rpt] w]
foreach corner {slow fast} {
    puts $channel [format "%s: setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $channel "router markers $markers, wiring faults $faults, nets cleared $cleared, antenna nets $antenna_nets"
close $channel
set accept_pins [lmap inst [dict values $banks] {get_pins [$inst getName]/D}]
report_checks -path_delay max -to $accept_pins -group_path_count 16 -endpoint_path_count 1 -format end \
    > [report_file b0_accept_paths.rpt]
report_checks -path_delay min -to $accept_pins -group_path_count 16 -endpoint_path_count 1 -format end \
    >> [report_file b0_accept_paths.rpt]
puts "b0: router markers $markers, wiring faults $faults, [dict size $used] spares used"
