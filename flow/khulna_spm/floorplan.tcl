source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/khulna_spm/settings.tcl

read_physical_views
load_libraries slow
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

proc snap {value grid} {
    expr {$grid * round($value / $grid)}
}

# partitions and their outline
set block [ord::get_db_block]
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
    error "expected four $partition_master instances, found [llength $partitions]"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

# die and spine
# The die height follows from the partitions and the channels, and its width from the aspect ratio.
# The spine is the column left between the west and east pairs, and holds the logic's rows.
set die_height [snap [expr {2 * $partition_height + $middle_channel + 2 * $edge_channel}] $row_height]
set die_width [snap [expr {$die_height / $die_aspect}] [expr {2 * $site_width}]]
set spine_left [expr {$site_width * ceil(($edge_channel + $partition_width + $partition_halo) / $site_width)}]
set spine_right [expr {$die_width - $spine_left}]
set spine_bottom $spine_margin_y
set spine_top [expr {$die_height - $spine_margin_y}]
set spine_width [expr {$spine_right - $spine_left}]

# The core spans the die, because the partitions must lie inside it, and its rows are drawn anew in
# the spine and the edge channels before any cell is placed.
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set site_count [expr {int(round($spine_width / $site_width))}]
set row_count [expr {int(round(($spine_top - $spine_bottom) / $row_height))}]
for {set index 0} {$index < $row_count} {incr index} {
    odb::dbRow_create $block ROW_$index $site [dbu $spine_left] [dbu [expr {$spine_bottom + $index * $row_height}]] \
        [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$site getWidth]
}

# rows of the edge channels
# Each edge channel gets rows for the core port buffers, with the spine's heights and flips, from the
# die edge margin to the partitions' halo.
set channel_sites [expr {int(floor(($edge_channel - $partition_halo - $channel_row_margin) / $site_width + 1e-6))}]
set channel_left [expr {$site_width * ceil($channel_row_margin / $site_width - 1e-6)}]
set channel_right [expr {$die_width - $channel_left - $channel_sites * $site_width}]
if {$channel_sites < 20} {
    error "edge channel rows of $channel_sites sites are too narrow for the port buffers"
}
foreach {side x} [list WEST $channel_left EAST $channel_right] {
    for {set index 0} {$index < $row_count} {incr index} {
        odb::dbRow_create $block CHANNEL_${side}_$index $site [dbu $x] [dbu [expr {$spine_bottom + $index * $row_height}]] \
            [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $channel_sites [$site getWidth]
    }
}

# partitions in the corners
# Mirrored copies keep their core pins on the die edge and their link pins on the spine side, in the
# half of the edge nearer the die centre.
foreach partition $partitions {
    lassign [dict get $partition_orientations [$partition getName]] row side orientation
    set x [expr {$side eq "west" ? $edge_channel : $die_width - $edge_channel - $partition_width}]
    set y [expr {$row eq "south" ? $edge_channel : $die_height - $edge_channel - $partition_height}]
    place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation
    $partition setPlacementStatus FIRM
}

# span of a partition's link pins, the pins whose nets reach no top port
proc link_span {partition} {
    set low inf
    set high -inf
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [microns [$box yMin]])}]
        set high [expr {max($high, [microns [$box yMax]])}]
    }
    list $low $high
}

# partition whose up-link feeds an SRAM's address, found through the address fan-in
proc source_partition {sram} {
    set frontier [lmap iterm [$sram getITerms] {
        expr {[string match addr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] getName] eq $::partition_master} {
                    return $driver
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    error "no partition feeds the address of [$sram getName]"
}

# lookup SRAMs beside the link pins
# Each SRAM stands against its partition's side of the spine, just beyond the span of the link pins
# on the side away from the die centre, with its pin edge turned to the middle of the spine.
foreach sram [instances_of $macro_master] {
    set partition [source_partition $sram]
    lassign [dict get $partition_orientations [$partition getName]] row side orientation
    lassign [link_span $partition] span_low span_high
    set sram_width [microns [[$sram getMaster] getWidth]]
    set sram_height [microns [[$sram getMaster] getHeight]]
    if {$side eq "west"} {
        set x $spine_left
        set orientation MY
    } else {
        set x [expr {$spine_right - $sram_width}]
        set orientation R0
    }
    if {$row eq "north"} {
        set y [snap [expr {$span_high + $macro_gap}] $row_height]
    } else {
        set y [snap [expr {$span_low - $macro_gap - $sram_height}] $row_height]
    }
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
    $sram setPlacementStatus FIRM
}

# keep-outs around the macros, and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# core ports level with their partition pins
# Each core port lies on the die edge at the height of the partition pin that its net reaches, so the
# wire crosses the edge channel straight.
suppress_message PPL 70
foreach bterm [$block getBTerms] {
    if {![string match $core_port_pattern [$bterm getName]]} continue
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "core port [$bterm getName] reaches no partition pin"
    }
    set box [$target getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {[microns [$box xMin]] < $die_width / 2 ? 0 : $die_width}]
    place_pin -pin_name [$bterm getName] -layer $core_pin_layer -location [list $x $y] -force_to_die_boundary
}

# through-bus, ring, clocks and scan on the spine's north and south edges
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}
# An M5 pin above the end of an M5 strap leaves the router no way down to it, so the pins skip
# the straps' places and their spacing.
proc clear_of_spine_straps {x} {
    set reach [expr {$::spine_strap_width / 2 + $::spine_strap_clearance}]
    foreach first [list $::spine_strap_offset [expr {$::spine_strap_offset + $::spine_strap_width + $::spine_strap_spacing}]] {
        set phase [expr {fmod($x - $first, $::spine_strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $::spine_strap_pitch}]
        }
        if {$phase < $reach || $::spine_strap_pitch - $phase < $reach} {
            return 0
        }
    }
    return 1
}
foreach {edge patterns} [list north $north_port_patterns south $south_port_patterns] {
    set names [ports_matching $patterns]
    set x [expr {($spine_left + $spine_right - 1.15 * [llength $names] * $edge_pin_step) / 2}]
    if {$x < $spine_left} {
        error "[llength $names] $edge ports do not fit across the spine"
    }
    set y [expr {$edge eq "north" ? $die_height : 0}]
    foreach name $names {
        while {![clear_of_spine_straps $x]} {
            set x [expr {$x + $edge_pin_step}]
        }
        place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $edge_pin_step}]
    }
    if {$x > $spine_right} {
        error "[llength $names] $edge ports do not fit across the spine between its straps"
    }
}

# scan flip-flops
set swapped [swap_scan_flops $scan_enable_port]

# through-bus stages, north, centre and south
# A stage is found by tracing registers through their data pins from the through-bus ports: the data
# stages forward from fill_in, the credit stages forward from fill_credit_in. Each stage gets a band
# of the spine as an inclusive region, which other cells may share.
proc registers_fed_by {nets} {
    set found {}
    set frontier $nets
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set found [$inst getId] $inst
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}
proc outputs_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}
proc port_nets {patterns} {
    lmap name [ports_matching $patterns] { [$::block findBTerm $name] getNet }
}
set middle [expr {$die_height / 2}]
set bands [list \
    [list [expr {$spine_top - $fill_stage_band}] $spine_top] \
    [list [expr {$middle - $fill_stage_band / 2}] [expr {$middle + $fill_stage_band / 2}]] \
    [list $spine_bottom [expr {$spine_bottom + $fill_stage_band}]]]
set data_stage [registers_fed_by [port_nets {fill_in_*}]]
set credit_stage [registers_fed_by [port_nets {fill_credit_in*}]]
set stage_counts {}
for {set stage 0} {$stage < 3} {incr stage} {
    set region [odb::dbRegion_create $block fill_stage$stage]
    $region setRegionType INCLUSIVE
    lassign [lindex $bands $stage] low high
    odb::dbBox_create $region [dbu $spine_left] [dbu $low] [dbu $spine_right] [dbu $high]
    set group [odb::dbGroup_create $region fill_stage$stage]
    foreach inst $data_stage {
        $group addInst $inst
    }
    odb::dbGroup_create $region fill_credit$stage
    lappend stage_counts [llength $data_stage]
    set data_stage [registers_fed_by [outputs_of $data_stage]]
}
foreach stage {0 1 2} {
    set group [$block findGroup fill_credit[expr {2 - $stage}]]
    foreach inst $credit_stage {
        $group addInst $inst
    }
    set credit_stage [registers_fed_by [outputs_of $credit_stage]]
}

# figures
set macros [instances_of $macro_master]
set report [open [report_file floorplan.rpt] w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "aspect %.4f" [expr {$die_height / $die_width}]]
puts $report [format "spine_um %.3f %.3f %.3f %.3f" $spine_left $spine_bottom $spine_right $spine_top]
puts $report [format "spine_width_um %.3f" $spine_width]
puts $report [format "channel_rows_um %.3f %.3f %.3f %.3f" $channel_left [expr {$channel_left + $channel_sites * $site_width}] \
    $channel_right [expr {$channel_right + $channel_sites * $site_width}]]
foreach inst [concat $partitions $macros] {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set boxes [lmap partition $partitions { $partition getBBox }]
set lows [lsort -real [lmap box $boxes { microns [$box yMin] }]]
set highs [lsort -real [lmap box $boxes { microns [$box yMax] }]]
set lefts [lsort -real [lmap box $boxes { microns [$box xMin] }]]
set rights [lsort -real [lmap box $boxes { microns [$box xMax] }]]
puts $report [format "channel_edge_um %.3f %.3f %.3f %.3f" [lindex $lefts 0] [expr {$die_width - [lindex $rights end]}] \
    [lindex $lows 0] [expr {$die_height - [lindex $highs end]}]]
puts $report [format "channel_middle_um %.3f" [expr {[lindex $lows 2] - [lindex $highs 1]}]]
puts $report "scan_flops $swapped"
puts $report "fill_stage_registers $stage_counts"
close $report

save_stage
