source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)
load_libraries {slow fast}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

# The platform prices clock wire at 51 ohm/um, the tree's long wires run on M5 at 19.
set_wire_rc -clock -layer M5

# banks off the clock
# The tree builder would give the banks a macro tree of their own, clocked well before the
# registers, so they join the register tree once it stands.
set block [ord::get_db_block]
set banks [instances_of $macro_master]
foreach bank $banks {
    [$bank findITerm clk] disconnect
}

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set clock_skew 30
build_clock_tree $clock_skew -buf_list $clock_buffers -root_buf $clock_root
spares_to_working_leaves [report_file cts_spare_leaves.rpt]

# banks on the register tree
# Each bank gets a strong buffer of its own on the net that feeds the nearest leaf buffer. On the
# leaf itself the bank's 25 fF clock pin came 70 ps after the registers, joined straight to the
# feeding net it slowed that net's registers by 60 ps, and behind a buffer on the leaf it came
# 64 ps late and doubled the hold buffers without a gain in setup on global routes.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend leaf_pins [list {*}[pin_centre $iterm] [$iterm getNet]]
}
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set bank_report {}
foreach bank $banks {
    set clock_pin [$bank findITerm clk]
    lassign [pin_centre $clock_pin] x y
    set nearest ""
    set best inf
    foreach leaf $leaf_pins {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set feed [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
    $clock_pin connect $feed
    set name [string map {. _ [ _ ] _ \\ {}} [$bank getName]]
    insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins [$bank getName]/clk] \
        -buffer_name clkbuf_${name} -net_name clknet_${name}
    lappend bank_report [format "%-40s %-30s %8.2f um" [$bank getName] [$feed getName] [microns $best]]
}
set channel [open [report_file cts_banks.rpt] w]
puts $channel [join $bank_report \n]
close $channel

# constraints against the built tree
# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_clock_latency >> [report_file cts_skew.rpt]
report_worst_slack -max > [report_file cts_timing_before_repair.rpt]
report_tns >> [report_file cts_timing_before_repair.rpt]
report_worst_slack -min >> [report_file cts_timing_before_repair.rpt]

# repair
# The hold margin covers what flat timing at the top reads worse than the block alone. Setup repair
# takes the core inputs' later arrival, hold repair the budget's.
set hold_margin 10
set core_inputs [get_ports $core_input_ports]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$::core_budget + $core_setup_margin}] $core_inputs
repair_timing -setup
set_input_delay {*}[at_mean_arrival clk] -max $::core_budget $core_inputs
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts_check.rpt]

# reports
estimate_parasitics -placement
report_worst_slack -max > [report_file cts_timing.rpt]
report_tns >> [report_file cts_timing.rpt]
report_worst_slack -min >> [report_file cts_timing.rpt]
report_tns -min >> [report_file cts_timing.rpt]
report_clock_skew >> [report_file cts_timing.rpt]
report_clock_skew -hold >> [report_file cts_timing.rpt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > [report_file cts_paths.rpt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > [report_file cts_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file cts_electrical.rpt]
report_cts -out_file [report_file cts_tree.rpt]

# port registers against the mean arrival
# Sign-off wants every register on a port path within 5% of the period of the mean clock arrival.
set port_inputs [get_ports {core_* up_* dn_* ret_* rst_n scan_in*}]
set port_registers {}
foreach inst [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
}
set channel [open [report_file cts_port_registers.rpt] w]
dict for {corner arrivals} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $arrivals]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin arrival} $arrivals {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        incr count
        if {abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_pin [get_full_name $pin]
        }
    }
    puts $channel [format "%s: mean %.1f ps over %d registers, %d port registers, farthest %+.1f ps at %s" \
        $corner $mean [dict size $arrivals] $count $worst $worst_pin]
}
close $channel

save_stage
