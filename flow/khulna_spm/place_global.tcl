source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/khulna_spm/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/khulna_spm/rows.tcl

set block [ord::get_db_block]
lassign [rows_box [spine_rows]] spine_left spine_bottom spine_right spine_top
set spine [list $spine_left $spine_bottom $spine_right $spine_top]

# core port buffers
# Each core port gets a buffer in the rows of its edge channel, started at the port's height, so that
# the port's net ends at a buffer and the partition pin hangs on the buffer's other side. The channel
# rows form an exclusive region whose group holds the port buffers and the channel's spare groups, so
# that the placer keeps them there and every other cell out.
set channel_region [odb::dbRegion_create $block core_port_channels]
$channel_region setRegionType EXCLUSIVE
set channel_boxes {}
foreach side {west east} {
    set box [rows_box [channel_rows $side]]
    dict set channel_boxes $side $box
    lassign $box left bottom right top
    odb::dbBox_create $channel_region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
}
set channel_group [odb::dbGroup_create $channel_region core_port_channels]
set die_middle [expr {[microns [[$block getDieArea] xMax]] / 2}]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match $core_port_pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        error "core port [$bterm getName] reaches no pin"
    }
    lassign [$bterm getFirstPinLocation] found port_x port_y
    if {!$found} {
        error "core port [$bterm getName] is not placed"
    }
    set buffer [$block findInst [[insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
        -buffer_name core_port_buffer] getName]]
    lassign [dict get $channel_boxes [expr {[microns $port_x] < $die_middle ? "west" : "east"}]] left bottom right top
    set y [expr {min(max([microns $port_y], $bottom), $top - $row_height)}]
    $buffer setLocation [dbu [expr {($left + $right) / 2}]] [dbu $y]
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    $channel_group addInst $buffer
    lappend port_buffers $buffer
}
set report [open [report_file port_buffers.rpt] w]
puts $report "core_port_buffers [llength $port_buffers] cell $port_buffer_cell"
dict for {side box} $channel_boxes {
    puts $report [format "channel_rows %s %.3f %.3f %.3f %.3f" $side {*}$box]
}
close $report

global_placement -timing_driven -density $place_density

# clock port that a register's clock pin traces back to, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# mean place and clock net of a set of registers
proc register_group {insts} {
    if {![llength $insts]} {
        error "register group is empty"
    }
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
         [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
         [[[lindex $insts 0] findITerm CLK] getNet]
}

# spare groups
# One group stands in every 30 um square of the die, counted from its corner, that has spine rows
# free of the SRAMs. Two more stand beside the status register and beside its ring station, on their
# clock nets, for the sticky flag of change b: the flag and its capture bit on clk and the held write
# bit on ring_clk, each with one flip-flop to spare.
set logic [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] || [string match $tap_master [[$inst getMaster] getName]] ? [continue] : $inst}
}]
set cell_area [instance_area $logic]

# A group takes a flip-flop only within reach of a working register on the ungated clock, because
# the tree later hangs the spare on that register's leaf, and a leaf stretched 35 to 90 um across
# the spine broke the clock slew limit at the spares.
set clk_net [[$block findBTerm clk] getNet]
set register_points [lmap inst $logic {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ne $clk_net || [$inst findITerm D] eq "NULL"} continue
    lassign [$inst getLocation] register_x register_y
    list [microns $register_x] [microns $register_y]
}]
proc register_within {x y reach} {
    foreach point $::register_points {
        lassign $point register_x register_y
        if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
            return 1
        }
    }
    return 0
}
# The squares are the spine's: the channel rows, which get groups of their own below, are lifted
# while they are found.
with_spine_rows_only {
    set tiles [spare_tiles $spare_grid $spare_tile [instance_boxes [instances_of $macro_master]] $macro_halo \
        $spare_margin $spare_strip]
}
set points [lmap tile $tiles {
    lassign $tile kind index x y
    list ${kind}_$index $x $y [register_within $x $y $spare_flop_reach] [[$block findBTerm clk] getNet]
}]
set status_registers [lmap inst $logic {
    expr {[string match $status_register_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
}]
lassign [register_group $status_registers] x y net
lappend points [list status $x $y 3 $net]
# the status station is the last on the ring, so its frame registers drive the ring outputs
proc register_behind {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return ""
}
set station_registers {}
foreach bterm [$block getBTerms] {
    if {[string match ring_out_* [$bterm getName]]} {
        set register [register_behind [$bterm getNet]]
        if {$register ne ""} {
            lappend station_registers $register
        }
    }
}
lassign [register_group $station_registers] x y net
lappend points [list station $x $y 2 $net]

set base_area 0.0
foreach {master_name count} $spare_members {
    set master [[ord::get_db] findMaster $master_name]
    set base_area [expr {$base_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set copies [expr {max(1, round($spare_share * $cell_area / ([llength $points] * $base_area)))}]
set gates [concat {*}[lmap {master_name count} $spare_members {list $master_name [expr {$count * $copies}]}]]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set spares {}
foreach point $points {
    lassign $point name x y flops clock_net
    set group [add_spare_group spare_$name $x $y [concat $gates [list $spare_flop $flops]] $spare_tie $clock_net $enable_net]
    lappend spares {*}$group
    # the tie net is kept as it is, so that no repair buffers the spare inputs
    set_dont_touch spare_${name}_zero
}

# channel spare groups
# One small group stands in the channel rows of every 30 um square of the die, at the middle of the
# rows that the square holds. Standing in the channel region, it joins the port buffers' group.
set die_bottom [microns [[$block getDieArea] yMin]]
set channel_spares {}
dict for {side box} $channel_boxes {
    lassign $box left bottom right top
    set first [expr {int(floor(($bottom - $die_bottom) / $spare_tile))}]
    for {set level $first} {$die_bottom + $level * $spare_tile < $top} {incr level} {
        set low [expr {max($bottom, $die_bottom + $level * $spare_tile)}]
        set high [expr {min($top, $die_bottom + ($level + 1) * $spare_tile)}]
        set name channel_${side}_$level
        set group [add_spare_group spare_$name [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] \
            $channel_spare_members $spare_tie [[$block findBTerm clk] getNet] $enable_net]
        lappend channel_spares {*}$group
        lappend spares {*}$group
        set_dont_touch spare_${name}_zero
    }
}

# scan chains by location
# Chains 8 and 9 take the clk registers of the west and east halves of the spine, and chain 10 the
# ring_clk registers. Each runs north on its outer side and back south on its inner side, in bands of
# rows, so that it starts and ends beside the scan ports on the south edge.
proc loop_order {flops band} {
    set xs [lsort -integer [lmap inst $flops { lindex [$inst getLocation] 0 }]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set west_side [expr {[microns $split] < ($::spine_left + $::spine_right) / 2}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set leg [expr {($x < $split) == $west_side ? 0 : 1}]
        set row [expr {int(($y - [dbu $::spine_bottom]) / [dbu $band])}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $leg [expr {$leg ? -$row : $row}] $along [$inst getName] $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer [lsort -index 3 $keyed]]]] {
        lindex $item 4
    }
}
source flow/common/scan.tcl
proc drives_port {inst} {
    set net [[$inst findITerm QN] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}
proc stitch {order scan_in scan_out} {
    set block [ord::get_db_block]
    # A chain must not end on the first stage of a synchronizer, nor on a register that drives an
    # output port, which would then share its port buffer with the scan output.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && ([string match $::synchronizer_first_stage [[lindex $order $last] getName]] ||
                         [drives_port [lindex $order $last]])} {
        incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

    set in_term [$block findBTerm $scan_in]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_term connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $qn connect $net
        }
    }

    # The RTL ties the scan output low, through buffers that synthesis shares between the scan
    # outputs. The tie and those buffers go, or their net keeps the port's name beside its new one.
    set out_term [$block findBTerm $scan_out]
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
        $out_term disconnect
        remove_dead_drivers $tied
    }
    $out_term connect $net
    return $order
}
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port $inst] $inst
    }
}
set clk_flops [lsort -integer -index 0 [lmap inst [dict get $domains clk] { list [lindex [$inst getLocation] 0] $inst }]]
set half [expr {[llength $clk_flops] / 2}]
set chain_members [dict create \
    [lindex $clk_chains 0] [lmap pair [lrange $clk_flops 0 [expr {$half - 1}]] { lindex $pair 1 }] \
    [lindex $clk_chains 1] [lmap pair [lrange $clk_flops $half end] { lindex $pair 1 }] \
    $ring_chain [dict get $domains ring_clk]]
set report [open [report_file scan_chains.rpt] w]
dict for {chain flops} $chain_members {
    set order [stitch [loop_order $flops $scan_band] "scan_in\[$chain\]" "scan_out\[$chain\]"]
    puts $report "chain $chain length [llength $order] inverted [expr {[llength $order] % 2}] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
dict for {domain flops} $domains {
    if {$domain ni {clk ring_clk}} {
        puts $report "unchained [llength $flops] registers on '$domain'"
    }
}
close $report

# port buffers on the spine's own ports
# The core ports got theirs in the edge channels before placement.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $core_port_pattern $name] || $name in {clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer]
    set_dont_touch [$buffer getName]
}

# supplies of the spares and port buffers
global_connect

set report [open [report_file spares.rpt] w]
puts $report "groups [llength $points] copies $copies cells [llength $spares]"
puts $report "channel_groups [llength [dict keys $channel_boxes]] sides, cells [llength $channel_spares]"
puts $report [format "spare_area_um2 %.2f cell_area_um2 %.2f share %.4f" [instance_area $spares] $cell_area [expr {[instance_area $spares] / $cell_area}]]
foreach point $points {
    puts $report [format "group %s %.2f %.2f flops %d clock %s" {*}[lrange $point 0 3] [[lindex $point 4] getName]]
}
close $report

save_stage
