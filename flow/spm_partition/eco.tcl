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

# hold delay off the core inputs' setup paths
# At the top the core inputs' paths also carry OCV on the top's clock tree, which the partition
# alone doesn't see, and flat timing read them 11 ps short of setup where the partition kept 8 ps.
# Hold repair before routing left buffers on these paths, some on nets that also feed other ends,
# where the routed paths keep far more hold slack than the margin. Against a later arrival of
# core_setup_margin at the core inputs, each hold buffer on a path that misses it goes, worst path
# first, while the hold slack through it, less its own delay at the fast corner, stays at least
# core_hold_keep. A merged net has no parasitics until it is extracted again, so its hold slack
# reads low in the meantime.
# the core inputs' paths are repaired against an arrival core_setup_margin later than the
# budget; a hold buffer goes only where core_hold_keep of hold slack stays, and at most
# core_hold_removals go
set core_hold_keep 15.0
set core_hold_removals 200
if {![info exists ::core_budget]} {
    error "the core port budget is not set by the SDC"
}
set core_inputs [get_ports $core_input_ports]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$::core_budget + $core_setup_margin}] $core_inputs
proc min_delay {name} {
    set delays {}
    foreach edge {rise fall} {
        set from [get_property [get_pins $name/A] arrival_min_$edge]
        set to [get_property [get_pins $name/Y] arrival_min_$edge]
        if {[string is double -strict $from] && [string is double -strict $to]} {
            lappend delays [expr {$to - $from}]
        }
    }
    expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : ""}
}
proc worst_core_path {core_inputs} {
    lindex [find_timing_paths -from $core_inputs -path_delay max] 0
}
global_route -start_incremental
set removed 0
set kept {}
set merged {}
set report [open [report_file eco_core_hold.rpt] w]
puts $report [format "core inputs later by %.1f ps, hold kept %.1f ps" $core_setup_margin $core_hold_keep]
puts $report [format "before: core input setup slack %.2f ps against the later arrival" \
    [get_property [worst_core_path $core_inputs] slack]]
while {$removed < $core_hold_removals} {
    set candidate ""
    foreach path [find_timing_paths -from $core_inputs -path_delay max -slack_max 0 \
                      -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property [get_property $point pin] instance]]
            if {![string match hold* $name] || $name in $kept} continue
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
                set candidate $inst
                break
            }
        }
        if {$candidate ne ""} break
    }
    if {$candidate eq ""} break
    set name [$candidate getName]
    set master [[$candidate getMaster] getName]
    set hold [get_property [get_pins $name/Y] slack_min]
    set delay [min_delay $name]
    if {$delay eq "" || $hold - $delay < $core_hold_keep} {
        lappend kept $name
        puts $report [format "kept %s (%s): hold slack %.2f ps, delay %s ps" $name $master $hold $delay]
        continue
    }
    lappend merged [[[$candidate findITerm A] getNet] getName] [[[$candidate findITerm Y] getNet] getName]
    remove_buffers $name
    incr removed
    puts $report [format "removed %s (%s): hold slack %.2f ps, delay %.2f ps" $name $master $hold $delay]
}
puts $report [format "after: core input setup slack %.2f ps against the later arrival, %d removed, %d kept" \
    [get_property [worst_core_path $core_inputs] slack] $removed [llength $kept]]
close $report
foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_in_time 900 -output_drc [report_file eco_drc.rpt] -verbose 1
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# reports against the budget
set_input_delay {*}[at_mean_arrival clk] -max $::core_budget $core_inputs
report_worst_slack -max > [report_file eco_timing.rpt]
report_tns -max >> [report_file eco_timing.rpt]
report_worst_slack -min >> [report_file eco_timing.rpt]
report_tns -min >> [report_file eco_timing.rpt]
report_checks -path_delay max -from [get_ports core_req_valid*] -group_path_count 5 -endpoint_path_count 1 \
    -format end >> [report_file eco_timing.rpt]
set markers [drt::detailed_route_num_drvs]
puts "eco: $moved chains moved, $removed hold buffers removed, $markers markers, [count_wiring_faults] wiring faults"

save_stage
