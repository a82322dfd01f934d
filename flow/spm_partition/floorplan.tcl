source flow/common/setup.tcl
source flow/spm_partition/settings.tcl

read_physical_views
load_libraries slow
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

# core from the routed area
# Scan, spares, the clock tree and repair grow the synthesized cells by the factor that the last
# routed build measured, so the core is sized for the cells as routed.
set block [ord::get_db_block]
set synth_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set synth_area [expr {$synth_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set routed_area [expr {($synth_area - $macro_area) * $cell_growth + $macro_area}]
set core_width [expr {$width_step * round(sqrt($routed_area / $core_utilization / $core_aspect) / $width_step)}]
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

# banks
# Short columns come in pairs whose pin edges face a channel. Each column splits its banks between
# the two edges, the larger share north, so that one band free of banks runs across the whole core
# for horizontal wires. The banks keep their own orientation, so their M4 supply bars cross every
# M5 strap.
set macro_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set pair_span [expr {$core_width / ($split_columns / 2.0)}]
set base [expr {[llength $banks] / $split_columns}]
set extra [expr {[llength $banks] % $split_columns}]

# Columns that hold a bank less stand at the core's edges. A short column's empty slot then opens
# onto its channel and the core edge, where a short inner column left a pocket behind the next
# column's banks, which the placer filled with their write-data logic and whose wires ran round
# the banks (runs/partition-outline.rst).
set by_centre [lsort -real -index 1 [lmap column [lsearch -all [lrepeat $split_columns x] x] {
    list $column [expr {abs($column - ($split_columns - 1) / 2.0)}]
}]]
set tall_columns [lmap pair [lrange $by_centre 0 [expr {$extra - 1}]] {lindex $pair 0}]

# Each bank moves inwards until its pins lie on M4 tracks, because the router finds no way into a
# pin that is off its track.
set tracks [[$block findTrackGrid [[$block getTech] findLayer $pin_layer_horizontal]] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]

# M5 strap edges, as the power grid will draw them
set strap_edges {}
set strap_step [expr {$strap_width + $strap_spacing}]
for {set centre [expr {$core_left + $strap_offset}]} {$centre < $core_right} {set centre [expr {$centre + $strap_pitch}]} {
    foreach middle [list $centre [expr {$centre + $strap_step}]] {
        lappend strap_edges [list [expr {$middle - $strap_width / 2}] [expr {$middle + $strap_width / 2}]]
    }
}

# A strap that crosses a bank next to its pin edge puts a via on the first supply bar, 31 nm from
# the wire that enters the pin (M4.S.2). Each bank slides along its row, away from the core edge
# behind it, until no strap lies within the clearance inside its pin edge.
proc pin_edge_clear {x facing} {
    upvar strap_edges strap_edges macro_width macro_width pin_edge_clearance clearance
    if {$facing eq "west"} {
        set low $x
        set high [expr {$x + $clearance}]
    } else {
        set low [expr {$x + $macro_width - $clearance}]
        set high [expr {$x + $macro_width}]
    }
    foreach edges $strap_edges {
        lassign $edges left right
        if {$left < $high && $right > $low} {
            return 0
        }
    }
    return 1
}

# The columns of neighbouring pairs stand back to back one halo apart, because banks 0.02 um
# apart left M4 spacing faults along their edges.
set next 0
set column_depths {}
for {set column 0} {$column < $split_columns} {incr column} {
    set stack [expr {$base + ($column in $tall_columns)}]
    set north_count [expr {($stack + 1) / 2}]
    set pair_left [expr {$core_left + ($column / 2) * $pair_span}]
    set pair_right [expr {$pair_left + $pair_span}]
    if {$column % 2 == 0} {
        set x [expr {$column > 0 ? $pair_left + $macro_halo / 2 : $pair_left}]
        set x [expr {$site_width * ceil($x / $site_width - 1e-6)}]
        set facing east
        set step $site_width
        set orients {R180 MY}
    } else {
        set x [expr {$column < $split_columns - 1 ? $pair_right - $macro_halo / 2 - $macro_width : $pair_right - $macro_width}]
        set x [expr {$site_width * floor($x / $site_width + 1e-6)}]
        set facing west
        set step [expr {-$site_width}]
        set orients {MX R0}
    }
    while {![pin_edge_clear $x $facing]} {
        set x [expr {$x + $step}]
    }

    # Stacked banks stand two halos apart, so that the pin next to the neighbour's edge keeps
    # room for the wire that enters it.
    set north_edge [dbu $core_top]
    set south_edge [dbu $core_bottom]
    for {set level 0} {$level < $stack} {incr level} {
        set bank [lindex $banks $next]
        incr next
        set north [expr {$level < $north_count}]
        set orient [lindex $orients [expr {!$north}]]
        set gap [dbu [expr {($north ? $level : $level - $north_count) > 0 ? $stack_gap : 0.0}]]
        set y [expr {$north ? $north_edge - $gap - [dbu $macro_height] : $south_edge + $gap}]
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
puts $report [format "expected_routed_area_um2 %.1f" $routed_area]
puts $report [format "expected_utilization %.4f" [expr {$routed_area / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$core_height / $core_width}]]
puts $report [format "centre_band_um %.3f" $band_height]
foreach bank $banks {
    lassign [$bank getLocation] x y
    puts $report [format "macro %s %s %.3f %.3f" [$bank getName] [$bank getOrient] [microns $x] [microns $y]]
}
close $report

save_stage
