source flow/common/setup.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)
load_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# hold delay of the port registers moved to their data input
# Hold repair at the port registers put its buffers between the load mux and D, where they also
# delay the valid input's path through the mux select. The core inputs keep 35 ps of hold margin
# for the top, and those buffers took the valid paths' setup below zero. Of each chain longer than
# three cells, all but the three next to D move to the mux input that comes straight from a core
# data port, which needs the most delay. Moved whole, the valid paths missed hold by 23 ps at FF.
set kept_at_d 3
proc single_driver {net} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    expr {[llength $drivers] == 1 && ![llength [$net getBTerms]] ? [lindex $drivers 0] : ""}
}

# the core data port behind a pin, through buffers alone, or empty
proc data_port_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            if {[string match core_req_* $name] && ![string match core_req_valid* $name]} {
                return $name
            }
            return ""
        }
        set driver [single_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

global_route -start_incremental
set moved 0
set touched {}
set report [open [report_file eco_port_hold.rpt] w]
set port_registers [lmap inst [$block getInsts] {
    expr {[string match {g_port*u_port.*_q*} [$inst getName]] && [$inst findITerm D] ne "NULL" ? $inst : [continue]}
}]
foreach inst $port_registers {
    set d [$inst findITerm D]

    # the hold chain in front of D, last buffer first
    set chain {}
    set net [$d getNet]
    while {1} {
        set driver [single_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} break
        set buffer [$driver getInst]
        if {![string match hold* [$buffer getName]]} break
        lappend chain $buffer
        set net [[$buffer findITerm A] getNet]
    }
    if {[llength $chain] <= $kept_at_d} continue
    set gate_driver [single_driver $net]
    if {$gate_driver eq ""} continue
    set gate [$gate_driver getInst]
    set data_pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [data_port_behind $iterm] ne ""} {
            lappend data_pins $iterm
        }
    }
    if {[llength $data_pins] != 1} continue
    set data_pin [lindex $data_pins 0]

    # the kept cells join the gate's output, and the moved cells and their output nets go
    set moving [lrange $chain $kept_at_d end]
    set masters [lmap buffer [lreverse $moving] {[$buffer getMaster] getName}]
    set input [[lindex $chain [expr {$kept_at_d - 1}]] findITerm A]
    $input disconnect
    $input connect $net
    lappend touched $net
    foreach buffer $moving {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    # the same cells in front of the data pin
    set pin_name "[$gate getName]/[[$data_pin getMTerm] getName]"
    set stem "eco_hold_[incr moved]"
    set index 0
    foreach master $masters {
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $master \
            -buffer_name ${stem}_[incr index] -net_name ${stem}_[set index]
    }
    lappend touched [$data_pin getNet]
    puts $report [format "%s %d of %d cells to %s (%s)" [$inst getName] [llength $moving] [llength $chain] $pin_name \
        [data_port_behind $data_pin]]
}
puts $report "moved $moved"
close $report

# new cells find places among the fixed ones
set fixed {}
foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [report_file eco_check.rpt]

# wires of the changed nets are routed again
foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set_thread_count 4
route_in_time 900 -output_drc [report_file eco_drc.rpt] -verbose 1

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max > [report_file eco_timing.rpt]
report_tns -max >> [report_file eco_timing.rpt]
report_worst_slack -min >> [report_file eco_timing.rpt]
report_tns -min >> [report_file eco_timing.rpt]
report_checks -path_delay max -from [get_ports core_req_valid*] -group_path_count 5 -endpoint_path_count 1 \
    -format end >> [report_file eco_timing.rpt]
set markers [drt::detailed_route_num_drvs]
puts "eco: $moved chains moved, $markers markers, [count_wiring_faults] wiring faults"

save_stage
