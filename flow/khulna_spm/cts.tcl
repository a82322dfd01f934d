source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/khulna_spm/settings.tcl
source flow/khulna_spm/clocks.tcl
source flow/khulna_spm/checks.tcl

read_db $::env(IN_DB)
set interim_views [interim_block_views [file join [file dirname $::env(OUT_DB)] interim_views]]
load_libraries {slow fast}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform prices clock wires at 51 ohm/um, close to M1. The trunks run on M5 and above, so the
# tree is built with M5's values.
set_wire_rc -clock -layer $clock_rc_layer

# SRAM clock pins leave the tree
# The tree builder puts the SRAMs on a macro tree of their own, clocked well apart from the registers.
# Their pins are taken off clk here and hung on the register tree once it stands. The partitions stay
# on clk: the builder balances each partition pin as a sink with the insertion delay that its view
# gives (max_clock_tree_path), so their balance follows the views as they are rebuilt.
set sram_pins [lmap inst [instances_of $macro_master] { $inst findITerm clk }]
foreach iterm $sram_pins {
    $iterm disconnect
}

build_clock_tree $clock_max_skew
report_cts -out_file [report_file cts_tree.rpt]
spares_to_working_leaves [report_file cts_spare_leaves.rpt]

# spares of the status register and its station on those registers' own leaves
# Change b of B0 takes its flip-flops on the status register's ungated clk leaf and on the
# station's ring_clk leaf, which the tree builder need not give the groups placed beside them.
proc hang_on_nearest_leaf {spare registers} {
    lassign [$spare getLocation] spare_x spare_y
    set best inf
    set target NULL
    foreach register $registers {
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $best} {
            set best $distance
            set target [[$register findITerm CLK] getNet]
        }
    }
    set clock [$spare findITerm CLK]
    if {$target eq "NULL"} {
        error "no register leaf for [$spare getName]"
    }
    if {[$clock getNet] ne $target} {
        $clock disconnect
        $clock connect $target
    }
    return [format "%s %s %.2f um" [$spare getName] [$target getName] [microns $best]]
}
set block [ord::get_db_block]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set group_registers [dict create status {} station {}]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm D] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set root [buffered_clock_root [$clock getNet]]
    if {[string match $status_register_pattern [$inst getName]] && $root eq "clk"} {
        dict lappend group_registers status $inst
    } elseif {$root eq "ring_clk"} {
        dict lappend group_registers station $inst
    }
}
set report [open [report_file cts_named_spares.rpt] w]
foreach group {status station} {
    foreach inst [$block getInsts] {
        if {[string match spare_${group}_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            puts $report [hang_on_nearest_leaf $inst [dict get $group_registers $group]]
        }
    }
}
close $report

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs on the register tree
# Each SRAM clock pin takes a buffer of its own beside it, and the buffer's input is hung on the
# register leaf near it that brings the SRAM nearest the mean register arrival. Upper nets are left
# alone, because a new branch there slows every register behind it. Hung on a leaf directly, the
# pin's 25 fF at the end of a 20 um wire gave the leaf 130 ps of slew at SS.
set balance {}
set leaves [leaf_nets [tree_nets clk]]
set index 0
foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    lassign [iterm_center $iterm] pin_x pin_y
    set master [[ord::get_db] findMaster $sram_clock_buffer]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set row_pitch [dbu $row_height]
    $buffer setLocation [expr {$pin_x - [dbu $macro_halo] - [$master getWidth]}] \
        [expr {$row_pitch * ($pin_y / $row_pitch)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend balance [list $name {*}[hang_on_tree [$buffer findITerm A] [get_pins $name/clk] $leaves slow $tap_tries]]
    incr index
}

# gated port registers beyond the window
# The tree builder balances gated branches against free ones coarsely: in one build the
# through-bus stages, behind their clock gates, took the clock 46 to 51 ps after the mean at SS,
# outside the 40.7 ps window. While a port register behind a clock gate lies further than
# port_register_target from the mean, the gate's clock pin is hung on the tree net near it that
# brings that register nearest the mean, or stays where it is if none does better.
set gate_report [open [report_file cts_port_gates.rpt] w]
set tree [lmap item [tree_nets clk] { expr {[lindex $item 2] > 0 ? $item : [continue]} }]
set moved_gates {}
for {set round 1} {$round <= $gate_rounds} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set far ""
    set worst $port_register_target
    foreach pin [port_register_pins] {
        if {[catch {clock_arrival $pin slow} time] || abs($time - $mean) <= $worst} continue

        # the clock gate above the register, through buffers
        set gate ""
        set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set inst [[$net getFirstOutput] getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate $inst
                break
            }
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
        if {$gate eq "" || [$gate getName] in $moved_gates} continue
        set far [list $pin $gate]
        set worst [expr {abs($time - $mean)}]
    }
    if {$far eq ""} break
    lassign $far pin gate
    lappend moved_gates [$gate getName]
    set input [$gate findITerm CLK]
    set original [$input getNet]
    set before [expr {[clock_arrival $pin slow] - $mean}]
    $input disconnect
    lassign [hang_on_tree $input $pin $tree slow $tap_tries] net depth offset
    if {abs($offset) >= abs($before)} {
        $input disconnect
        $input connect $original
        estimate_parasitics -placement
        puts $gate_report [format "%s via %s: %+.1f ps, kept" [$gate getName] [get_full_name $pin] $before]
    } else {
        puts $gate_report [format "%s via %s: %+.1f to %+.1f ps on %s at depth %d" [$gate getName] \
            [get_full_name $pin] $before $offset [$net getName] $depth]
    }
}
close $gate_report

# partition clock lag
# The builder balances each partition pin on its view's insertion delay, which leaves the partitions'
# registers near the top's mean arrival.
foreach inst [instances_of $partition_master] {
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    insert_buffer -buffer_cell $partition_clock_lag_cell -load_pins [get_pins [$inst getName]/clk] \
        -buffer_name clkbuf_lag_${name} -net_name clknet_lag_${name}
}

# port budgets follow the tree
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair
# The nets on both sides of the core port buffers cross the edge channel to the partition pins. A
# repair buffer on them could stand in the spine and take such a net 150 um round, so they are left
# alone.
# Hold is repaired once, on global routes. Repaired here on placement estimates, the through-bus
# inputs took nine hold buffers each, 80 ps more than the routed top needed at FF, and missed setup
# by 12.6 ps at SS.
set_dont_touch [get_nets -of_objects [get_pins core_port_buffer*/*]]
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name [report_file cts_check.rpt]

# figures
estimate_parasitics -placement
report_timing_figures cts
report_clock_figures cts $balance $interim_views
report_enable_tree [report_file cts_scan_enable.rpt]

save_stage
