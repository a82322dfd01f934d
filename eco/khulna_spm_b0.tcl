source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl
source eco/spare_wiring.tcl

read_db $::env(IN_DB)
load_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set spares [find_spares $block]
set groups [spare_groups $spares]
set used {}
set joins {}
set changes {}
set touched {}
puts "b0: [llength $spares] spare cells in [dict size $groups] groups in A0"

# registers that change b reads, all scan flip-flops with an inverted output
set room [one_inst $block {^u_sequencer\.room\[0\]\$}]
set entry_counts [lmap inst [$block getInsts] {
    expr {[regexp {^g_lookup\[\d\]\.u_lookup\.entry_count\[\d\]\$} [plain_name $inst]] ? $inst : [continue]}
}]
if {[llength $entry_counts] != 8} {
    error "[llength $entry_counts] entry count registers, not 8"
}
set fabric_reset [one_inst $block {^fabric_rst_n\$}]
set load [one_inst $block {^u_ring\.status_load\$}]
set clear [one_inst $block {^u_ring\.status_clear\$}]
set capture [one_inst $block {^u_status\.capture\[24\]\$}]
set held_write [one_inst $block {^u_ring\.held_write\[1\]\$}]
set frame_write [one_inst $block {^u_ring\.frame\[46\]\$}]
set frame_stall [one_inst $block {^u_ring\.frame\[24\]\$}]

# spare flip-flops on the clock leaves of the status register and of the status station, whose groups
# give the gates
proc clock_nets {insts} {
    set nets {}
    foreach inst $insts {
        dict set nets [[$inst findITerm CLK] getNet] {}
    }
    return [dict keys $nets]
}
proc spare_flops_on {nets} {
    lmap inst $::spares {expr {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] in $nets ? $inst : [continue]}}
}
set status_registers [lmap inst [$block getInsts] {
    expr {[string match u_status.* [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
}]
set station_registers [lmap inst [$block getInsts] {
    expr {[regexp {^u_ring\.(held_|frame\[)} [plain_name $inst]] ? $inst : [continue]}
}]
set flag [take_spare SDFHx1_ASAP7_75t_L [centroid $status_registers] [spare_flops_on [clock_nets $status_registers]]]
# The held bit is a register of its own, so any leaf of the station's registers serves.
set held [take_spare SDFHx1_ASAP7_75t_L [centre $held_write] [spare_flops_on [clock_nets $station_registers]]]
set status_group [group_of $flag]
set station_group [group_of $held]

global_route -start_incremental

# window stall: a head waits (some entry count is not 0) while the window has no room
# The entry counts lie on the top's tightest paths, and the weak output of a scan flip-flop slows
# with every load added, so each count is read where it has most slack: on the flip-flop's output
# or behind an inverter or buffer that it drives, and at equal slack (within 1 ps) behind the gate,
# which drives a load more strongly. Timing is taken on the routed wires ahead of any change. The gates come from the spare group nearest the counts, and only the stall runs on to the
# status register.
proc drive {gate name} {
    set net [new_net [ord::get_db_block] b0_$name]
    join_pin $gate Y $net b
    return $net
}
proc take_near {cell point} {
    take_spare $cell $point [nearest_group $cell $point]
}
proc pin_slack {inst pin} {
    get_property [get_pins [$inst getName]/$pin] slack_max
}
# {net true} for the count in a register, true 1 where the net carries the count itself
proc count_tap {register} {
    set output [$register findITerm QN]
    set best [list [$output getNet] 0]
    set best_slack [pin_slack $register QN]
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        if {![regexp {^(INV|BUF)} $cell kind] || [[$load findITerm Y] getNet] eq "NULL"} continue
        set slack [pin_slack $load Y]
        if {$slack > $best_slack - 1.0} {
            set best [list [[$load findITerm Y] getNet] [expr {$kind eq "INV"}]]
            set best_slack $slack
        }
    }
    return $best
}
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
set inverted {}
set direct {}
foreach register $entry_counts {
    lassign [count_tap $register] net true
    if {$true} {
        lappend direct $net
    } else {
        lappend inverted $net
    }
}
set at [centroid [concat $entry_counts [list $room]]]

# some set among each two inverted counts, and among each two direct ones
# A0's spare groups at the top hold two-input gates only.
set some {}
for {set first 0} {$first < [llength $inverted]} {incr first 2} {
    set nets [lrange $inverted $first [expr {$first + 1}]]
    set cell [lindex {INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R} [expr {[llength $nets] - 1}]]
    set gate [take_near $cell $at]
    foreach pin {A B} net $nets {
        if {$net ne ""} {
            join_pin $gate $pin $net b
        }
    }
    lappend some [drive $gate stall_some_[llength $some]]
}
for {set first 0} {$first < [llength $direct]} {incr first 2} {
    set nets [lrange $direct $first [expr {$first + 1}]]
    if {[llength $nets] == 1} {
        lappend some [lindex $nets 0]
        continue
    }
    set gate [take_near OR2x2_ASAP7_75t_R $at]
    join_pin $gate A [lindex $nets 0] b
    join_pin $gate B [lindex $nets 1] b
    lappend some [drive $gate stall_some_[llength $some]]
}

# none set in each two, all of those none, then a head waiting
set none {}
for {set first 0} {$first < [llength $some]} {incr first 2} {
    set nets [lrange $some $first [expr {$first + 1}]]
    set cell [lindex {INVx2_ASAP7_75t_R NOR2x1_ASAP7_75t_R} [expr {[llength $nets] - 1}]]
    set gate [take_near $cell $at]
    foreach pin {A B} net $nets {
        if {$net ne ""} {
            join_pin $gate $pin $net b
        }
    }
    lappend none [drive $gate stall_none_[llength $none]]
}
while {[llength $none] > 2} {
    set joined {}
    for {set first 0} {$first < [llength $none]} {incr first 2} {
        set nets [lrange $none $first [expr {$first + 1}]]
        if {[llength $nets] == 1} {
            lappend joined [lindex $nets 0]
            continue
        }
        set gate [take_near AND2x2_ASAP7_75t_R $at]
        join_pin $gate A [lindex $nets 0] b
        join_pin $gate B [lindex $nets 1] b
        lappend joined [drive $gate stall_all_none_[llength $joined]_[llength $none]]
    }
    set none $joined
}
set cell [lindex {INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R} [expr {[llength $none] - 1}]]
set gate [take_near $cell $at]
foreach pin {A B} net $none {
    if {$net ne ""} {
        join_pin $gate $pin $net b
    }
}
set head_waiting [drive $gate stall_head_waiting]
# The gate that joins the room flag stands in the group nearest that register, because the wire of
# a gate at the counts' centroid loaded the register's output so that a path through the room flag
# missed setup by 2 ps in A0's layout with port buffers.
set gate [take_near NAND2x1_ASAP7_75t_R [centre $room]]
join_pin $gate A [pin_net $room QN] b
join_pin $gate B $head_waiting b
set no_stall [drive $gate stall_not]

# The stall's complement runs from the sequencer to the status register's spare group, about 160 um.
# Driven by the two-input gate alone, it broke the slew limit at the group's gates (0.40 ns at SS in
# that layout), so a spare buffer from the group nearest the middle repeats it.
set middle [lmap from [centre $gate] to [centre $flag] {expr {($from + $to) / 2}}]
set repeater [take_near BUFx2_ASAP7_75t_R $middle]
join_pin $repeater A $no_stall b
set no_stall [drive $repeater stall_not_repeated]

# sticky flag: set by the stall, cleared by a clear strobe whose written bit 24 is 1, and reset
set at [centre $flag]
set gate [take_spare NOR2x1_ASAP7_75t_R $at $status_group]
join_pin $gate A [pin_net $clear QN] b
join_pin $gate B [pin_net $held QN] b
set cleared [drive $gate stall_cleared]
set gate [take_spare OR2x2_ASAP7_75t_R $at $status_group]
join_pin $gate A [pin_net $flag QN] b
join_pin $gate B $cleared b
set not_kept [drive $gate stall_not_kept]
# The fabric reset register stands about 200 um from the status group in this layout, and that wire
# on its output slowed the register's own paths into the crossbar by 22 ps. A spare buffer beside
# the register drives the wire, and one from the group nearest the middle repeats it.
set reset_repeater [take_near BUFx2_ASAP7_75t_R [centre $fabric_reset]]
join_pin $reset_repeater A [pin_net $fabric_reset QN] b
set reset_copy [drive $reset_repeater fabric_reset_repeated]
set middle [lmap from [centre $reset_repeater] to [centre $flag] {expr {($from + $to) / 2}}]
set reset_middle [take_near BUFx2_ASAP7_75t_R $middle]
join_pin $reset_middle A $reset_copy b
set reset_copy [drive $reset_middle fabric_reset_far]
set gate [take_spare AOI21x1_ASAP7_75t_R $at $status_group]
join_pin $gate A1 $not_kept b
join_pin $gate A2 $no_stall b
join_pin $gate B $reset_copy b
join_pin $flag D [drive $gate stall_flag_next] b

# capture bit 24 loads the flag or the stall, and holds otherwise through A0's own hold gate
set at [centre $capture]
set gate [take_spare AOI21x1_ASAP7_75t_R $at $status_group]
join_pin $gate A1 [pin_net $flag QN] b
join_pin $gate A2 $no_stall b
join_pin $gate B [pin_net $load QN] b
set loaded [drive $gate stall_loaded]
set gate [take_spare OR2x2_ASAP7_75t_R $at $status_group]
join_pin $gate A [pin_net $capture D] b
join_pin $gate B $loaded b
join_pin $capture D [drive $gate stall_capture_next] b

# The written bit 24 is held on ring_clk by a copy of the load gate of the station's held write
# bit, with the frame's bit 24 in place of its bit 46.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}
set original [driver_of [pin_net $held_write D]]
set gate [take_spare [[$original getMaster] getName] [centre $held] $station_group]
set swapped {}
foreach iterm [$original getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq [pin_net $held_write QN]} {
        set net [pin_net $held QN]
        lappend swapped hold
    } elseif {$net eq [pin_net $frame_write QN]} {
        set net [pin_net $frame_stall QN]
        lappend swapped frame
    }
    join_pin $gate $pin $net b
}
if {[lsort $swapped] ne {frame hold}} {
    error "the load gate of [$held_write getName] reads [$original getName] as $swapped"
}
join_pin $held D [drive $gate stall_held_next] b
puts "b0: change b with [dict size $used] spares"

set cleared_wires [clear_touched_wires $block]
global_route -end_incremental
route_in_time 1800 -output_drc [report_file b0_drc.rpt] -verbose 1
set markers [drt::detailed_route_num_drvs]
set faults [count_wiring_faults]
set antenna_nets [check_antennas -report_file [report_file b0_antennas.rpt]]

report_spares [report_file b0_spares.rpt] khulna_spm
name_register $flag {u_status.stall_seen$_DFF_P_}
name_register $held {u_ring.held_clear_stall$_DFFE_PP_}
write_register_names [file join [file dirname $::env(OUT_DB)] register_names.sed]
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $fill_cells [file join [file dirname $::env(OUT_DB)] final.v]

# timing on extracted wires
# The SDC is read again on them, so that the port budgets count from the register that is at the
# mean arrival on the wires rather than on none.
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set channel [open [report_file b0_timing.rpt] w]
foreach corner {slow fast} {
    puts $channel [format "%s: setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $channel "router markers $markers, wiring faults $faults, nets cleared $cleared_wires, antenna nets $antenna_nets"
close $channel
set ends [lmap inst [list $flag $capture $held] {get_pins [$inst getName]/D}]
report_checks -path_delay max -to $ends -group_path_count 3 -endpoint_path_count 1 -format end > [report_file b0_stall_paths.rpt]
report_checks -path_delay min -to $ends -group_path_count 3 -endpoint_path_count 1 -format end >> [report_file b0_stall_paths.rpt]
puts "b0: router markers $markers, wiring faults $faults, [dict size $used] spares used"
