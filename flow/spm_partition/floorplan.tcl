source flow/common/setup.tcl
source flow/spm_partition/settings.tcl

read_physical_views
load_libraries slow
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

# core from the synthesized area
set block [ord::get_db_block]
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width [expr {$width_step * round(sqrt($synth_area / $core_utilization / $core_aspect) / $width_step)}]
set core_height [expr {$height_step * round($core_width * $core_aspect / $height_step)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# banks along the north and south edges, the first half north
set banks [instances_of $macro_master]
set per_edge [expr {[llength $banks] / 2}]
set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

if {$macro_arrangement eq "columns"} {
    # Columns come in pairs whose pin edges face each other across a channel that holds the
    # bank controllers, and each column stacks its banks from the edge inwards.
    set stack [expr {$per_edge / $macro_columns}]
    set macro_width [microns [[[lindex $banks 0] getMaster] getWidth]]
    set macro_height [microns [[[lindex $banks 0] getMaster] getHeight]]
    set pair_span [expr {$core_width / ($macro_columns / 2.0)}]
    foreach {edge orient_east orient_west} {north R180 MX south MY R0} {
        set first [expr {$edge eq "north" ? 0 : $per_edge}]
        for {set slot 0} {$slot < $per_edge} {incr slot} {
            set bank [lindex $banks [expr {$first + $slot}]]
            set column [expr {$slot / $stack}]
            set level [expr {$slot % $stack}]
            set pair_left [expr {$core_left + ($column / 2) * $pair_span}]
            if {$column % 2 == 0} {
                set x $pair_left
                set orient $orient_east
            } else {
                set x [expr {$pair_left + $pair_span - $macro_width}]
                set orient $orient_west
            }
            set x [expr {$site_width * floor($x / $site_width + 1e-6)}]
            if {$edge eq "north"} {
                set y [expr {$core_top - ($level + 1) * $macro_height}]
            } else {
                set y [expr {$core_bottom + $level * $macro_height}]
            }
            place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
        }
    }
    set edge_depth [expr {$stack * $macro_height}]
} elseif {$macro_arrangement eq "split_columns"} {
    # Short columns come in pairs whose pin edges face a channel. Each column splits its banks
    # between the two edges, the larger share north, so that one band free of banks runs across
    # the whole core for horizontal wires. The banks keep their own orientation, so their M4
    # supply bars cross every M5 strap.
    set macro_width [microns [[[lindex $banks 0] getMaster] getWidth]]
    set macro_height [microns [[[lindex $banks 0] getMaster] getHeight]]
    set pair_span [expr {$core_width / ($split_columns / 2.0)}]
    set base [expr {[llength $banks] / $split_columns}]
    set extra [expr {[llength $banks] % $split_columns}]

    # Each bank moves inwards until its pins lie on M4 tracks, because the router finds no way
    # into a pin that is off its track.
    set tracks [[$block findTrackGrid [[$block getTech] findLayer $pin_layer_horizontal]] getGridY]
    set track_origin [lindex $tracks 0]
    set track_pitch [expr {[lindex $tracks 1] - $track_origin}]

    # The east pair's west column stands one halo from the column behind it, because banks
    # 0.02 um apart left M4 spacing faults along their edges. Moving the west pair's east column
    # the same way narrowed the west channel and left shorts at its mouth.
    set core_centre [expr {($core_left + $core_right) / 2.0}]

    set next 0
    set column_depths {}
    for {set column 0} {$column < $split_columns} {incr column} {
        set stack [expr {$base + ($column < $extra)}]
        set north_count [expr {($stack + 1) / 2}]
        set pair_left [expr {$core_left + ($column / 2) * $pair_span}]
        set pair_right [expr {$pair_left + $pair_span}]
        if {$column % 2 == 0} {
            set x $pair_left
            if {$pair_left > $core_centre} {
                set x [expr {$x + $macro_halo}]
            }
            set x [expr {$site_width * ceil($x / $site_width - 1e-6)}]
            set orients {R180 MY}
        } else {
            set x [expr {$pair_right - $macro_width}]
            set x [expr {$site_width * floor($x / $site_width + 1e-6)}]
            set orients {MX R0}
        }
        set north_edge [dbu $core_top]
        set south_edge [dbu $core_bottom]
        for {set level 0} {$level < $stack} {incr level} {
            set bank [lindex $banks $next]
            incr next
            set north [expr {$level < $north_count}]
            set orient [lindex $orients [expr {!$north}]]
            set y [expr {$north ? $north_edge - [dbu $macro_height] : $south_edge}]
            place_macro -macro_name [$bank getName] -location [list $x [microns $y]] -orientation $orient -exact
            set pin [[$bank findITerm rd_out\[0\]] getBBox]
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set offset [expr {($centre - $track_origin) % $track_pitch}]
            set y [expr {$north ? $y - $offset : $y + ($track_pitch - $offset) % $track_pitch}]
            $bank setPlacementStatus PLACED
            place_macro -macro_name [$bank getName] -location [list $x [microns $y]] -orientation $orient -exact
            if {$north} {
                set north_edge $y
            } else {
                set south_edge [expr {$y + [dbu $macro_height]}]
            }
        }
        lappend column_depths [list [microns [expr {$south_edge - [dbu $core_bottom]}]] \
            [microns [expr {[dbu $core_top] - $north_edge}]]]
    }
    lassign [lindex $column_depths 0] west_south west_north
    lassign [lindex $column_depths end] east_south east_north
    set south_depth [tcl::mathfunc::max {*}[lmap depths $column_depths {lindex $depths 0}]]
    set north_depth [tcl::mathfunc::max {*}[lmap depths $column_depths {lindex $depths 1}]]
} else {
    # Banks are turned so that their pin edges run east to west, in rows from the west edge.
    # Rows pair off from the edge, the second facing the first across a channel, and a last
    # row on its own faces the centre band. The turned banks block only horizontal wires inside
    # their rows, while vertical wires cross them on M5. Each bank moves east by under one bar
    # pitch so that its supply bars, now upright, lie under the M5 straps. The router reaches none
    # of the turned banks' pins (DRT-0073), so this arrangement goes no further than global route.
    set macro_width [microns [[[lindex $banks 0] getMaster] getHeight]]
    set macro_height [microns [[[lindex $banks 0] getMaster] getWidth]]
    set rows [expr {($per_edge + $macros_per_row - 1) / $macros_per_row}]
    foreach {edge orient_inward orient_outward} {north R90 R270 south R270 R90} {
        set first [expr {$edge eq "north" ? 0 : $per_edge}]
        for {set slot 0} {$slot < $per_edge} {incr slot} {
            set bank [lindex $banks [expr {$first + $slot}]]
            set row [expr {$slot / $macros_per_row}]
            set index [expr {$slot % $macros_per_row}]
            set orient [expr {$row % 2 ? $orient_outward : $orient_inward}]
            set x [dbu [expr {$core_left + $index * ($macro_width + $macro_gap)}]]
            set bar [dbu [expr {$orient eq "R90" ? 0.036 : 0.372}]]
            set phase [expr {([dbu [expr {$core_left + $strap_offset}]] - $bar - $x) % [dbu $bar_pitch]}]
            set x [microns [expr {$x + $phase}]]
            set depth [expr {$row * $macro_height + (($row + 1) / 2) * $macro_channel}]
            if {$edge eq "north"} {
                set y [expr {$core_top - $depth - $macro_height}]
            } else {
                set y [expr {$core_bottom + $depth}]
            }
            place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
        }
    }
    set edge_depth [expr {$rows * $macro_height + ($rows / 2) * $macro_channel}]
}
if {$macro_arrangement ne "split_columns"} {
    lassign [lrepeat 6 $edge_depth] west_south west_north east_south east_north south_depth north_depth
}
foreach bank $banks {
    $bank setPlacementStatus FIRM
}

# rows, keep-outs around the banks, and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Core ports take the west edge between the banks, core 0 northmost. Links, clock, reset and
# scan take the east edge in the southern half of the band there, which faces the die centre.
set band_bottom [expr {$core_bottom + $west_south + 2 * $macro_halo}]
set band_top [expr {$core_top - $west_north - 2 * $macro_halo}]
set band_step [expr {($band_top - $band_bottom) / $cores_per_partition}]
set core_groups [lrepeat $cores_per_partition {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $core_port_pattern $name]} continue
    regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
    set width [llength [get_ports -quiet "${base}\[*\]"]]
    set core [expr {$width > 1 ? $bit / ($width / $cores_per_partition) : 0}]
    lset core_groups $core [concat [lindex $core_groups $core] [list $name]]
}
for {set core 0} {$core < $cores_per_partition} {incr core} {
    set top [expr {$band_top - $core * $band_step}]
    set_io_pin_constraint -pin_names [lindex $core_groups $core] \
        -region left:[format %.3f [expr {$top - $band_step}]]-[format %.3f $top]
}
set link_pins {}
foreach pattern $link_port_patterns {
    foreach port [get_ports -quiet $pattern] {
        lappend link_pins [get_full_name $port]
    }
}
set link_bottom [expr {$core_bottom + $east_south + 2 * $macro_halo}]
set link_top [expr {min(($core_bottom + $core_top) / 2.0, $core_top - $east_north - 2 * $macro_halo)}]
set_io_pin_constraint -pin_names $link_pins \
    -region right:[format %.3f $link_bottom]-[format %.3f $link_top]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

# figures
set macro_area [expr {[llength $banks] * $macro_width * $macro_height}]
set band_height [expr {$core_height - $north_depth - $south_depth}]
set report [open [report_file floorplan.rpt] w]
puts $report [format "synthesized_area_um2 %.1f" $synth_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {$synth_area / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$core_height / $core_width}]]
puts $report [format "centre_band_um %.3f" $band_height]
foreach bank $banks {
    lassign [$bank getLocation] x y
    puts $report [format "macro %s %s %.3f %.3f" [$bank getName] [$bank getOrient] [microns $x] [microns $y]]
}
close $report

save_stage
