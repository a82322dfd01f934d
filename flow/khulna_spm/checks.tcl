# slack at each loaded corner, worst paths and limits
proc report_timing_figures {stage} {
    set report [open [report_file ${stage}_timing.rpt] w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set failing {}
        foreach side {max min} {
            with_output_to_variable ends {
                report_checks -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 \
                    -endpoint_path_count 1 -format end
            }
            lappend failing [regexp -all {VIOLATED} $ends]
        }
        puts $report [format "%s setup_wns %.2f setup_tns %.2f setup_failing %d hold_wns %.2f hold_tns %.2f hold_failing %d" \
            $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [lindex $failing 0] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] [lindex $failing 1]]
    }
    close $report
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > [report_file ${stage}_ends.rpt]
    report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> [report_file ${stage}_ends.rpt]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew} > [report_file ${stage}_paths.rpt]
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew} >> [report_file ${stage}_paths.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_electrical.rpt]
}

# corner of a scene; a session with one corner has a single scene under another name
proc scene_corner {scene} {
    expr {$scene in {slow fast typ} ? $scene : $::env(CORNER)}
}

# clock pins of the registers on the paths of the ports with delays, clock ports aside
proc port_register_pins {} {
    set clocks [get_ports {clk ring_clk}]
    set inputs [lmap port [all_inputs] { expr {$port in $clocks ? [continue] : $port} }]
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        foreach clock_pin [get_pins -of_objects $inst] {
            if {[get_property $clock_pin is_register_clock]} {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin is_register_clock] && ![get_property [$pin instance] is_macro]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Arrivals against each clock's mean register arrival at every corner: the spread of the registers,
# the port registers, the SRAMs and the partitions with their views' latency.
proc report_clock_figures {stage balance interim_views} {
    set report [open [report_file ${stage}_clock.rpt] w]
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set port_pins [port_register_pins]
    foreach scene $scenes {
        foreach clock {clk ring_clk} {
            set mean [mean_clock_arrival $clock $scene]
            set low inf
            set high -inf
            foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                if {[catch {clock_arrival $pin $scene $clock} time]} continue
                set low [expr {min($low, $time)}]
                set high [expr {max($high, $time)}]
            }
            puts $report [format "%s %s mean %.1f registers %.1f to %.1f" $scene $clock $mean $low $high]
            set count 0
            set outside 0
            set worst 0.0
            foreach pin $port_pins {
                if {[catch {clock_arrival $pin $scene $clock} time]} continue
                incr count
                set offset [expr {$time - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                }
                if {abs($offset) > $::port_register_window} {
                    incr outside
                    puts $report [format "  port register %s %+.1f" [get_full_name $pin] $offset]
                }
            }
            puts $report [format "%s %s port_registers %d worst %+.1f outside_window %d" $scene $clock $count $worst $outside]
        }
        set mean [mean_clock_arrival clk $scene]
        foreach inst [instances_of $::macro_master] {
            set offset [expr {[clock_arrival [get_pins [$inst getName]/clk] $scene] - $mean}]
            puts $report [format "%s sram %s %+.1f" $scene [$inst getName] $offset]
        }
        foreach inst [instances_of $::partition_master] {
            set transition [get_property [get_pins [$inst getName]/clk] slew_max]
            set latency [view_clock_latency $::partition_master [scene_corner $scene] clk $transition]
            set offset [expr {[clock_arrival [get_pins [$inst getName]/clk] $scene] + $latency - $mean}]
            puts $report [format "%s partition %s view_latency %.1f offset %+.1f%s" $scene [$inst getName] $latency $offset \
                [expr {abs($offset) > $::port_register_window ? " outside_window" : ""}]]
        }
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $report [format "clock_pin_slew worst %.1f at %s" $worst $worst_pin]
    foreach item $balance {
        lassign $item name net depth offset
        puts $report [format "tap %s net %s depth %d offset %+.1f" $name [$net getName] $depth $offset]
    }
    foreach corner $interim_views {
        puts $report "interim $corner view: clock pin load $::partition_clock_pin_load fF in place of the view's"
    }
    close $report
}

# scan_en reaches every enable pin through buffers and inverters alone
proc report_enable_tree {file} {
    set block [ord::get_db_block]
    set reached 0
    set buffers 0
    set worst_fanout 0
    set frontier [list [[$block findBTerm $::scan_enable_port] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]])}]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr reached
                }
            }
        }
        set frontier $next
    }
    set enables 0
    foreach inst [$block getInsts] {
        foreach name {SE scan_en} {
            if {[$inst findITerm $name] ne "NULL" && [[$inst findITerm $name] getNet] ne "NULL"} {
                incr enables
            }
        }
    }
    set report [open $file w]
    puts $report "enable_pins $enables reached $reached tree_cells $buffers largest_net_pins $worst_fanout"
    close $report
}
