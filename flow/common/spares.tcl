# Adds one group of spare cells at a point: gates with their inputs on a tie cell, and scan
# flip-flops on the clock and scan enable nets, which the chains take in later. The gates and the
# tie are dont_touch. The flip-flops are left free, because the tree builder refuses fixed sinks.
proc add_spare_group {prefix x y members tie_master clock_net enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set location [list [dbu $x] [dbu $y]]

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    set zero [odb::dbNet_create $block ${prefix}_zero]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $zero
        }
    }
    set added [list $tie]

    set index 0
    foreach {master_name count} $members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no spare master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_[incr index]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $zero
                }
            }
            if {[$inst findITerm SE] ne "NULL"} {
                [$inst findITerm CLK] disconnect
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] disconnect
                [$inst findITerm SE] connect $enable_net
                [$inst findITerm SI] disconnect
            }
            lappend added $inst
        }
    }

    foreach inst $added {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {[$inst findITerm SE] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }

    # A group that stands in a region joins the region's first group, but for members wider than half
    # the region. The legalizer keeps every cell outside a region's groups out of it, inclusive or
    # not, and would push the group aside.
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax] &&
                [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]} {
                foreach group [lrange [$region getGroups] 0 0] {
                    foreach inst $added {
                        if {2 * [[$inst getMaster] getWidth] <= [$box getDX]} {
                            $group addInst $inst
                        }
                    }
                }
                return $added
            }
        }
    }
    return $added
}

# area of a list of instances in um2
proc instance_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# boxes of instances in um
proc instance_boxes {insts} {
    lmap inst $insts {
        set box [$inst getBBox]
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
    }
}

# Point of a tile nearest its centre that lies at least margin inside the tile and outside every box
# grown by halo, or empty where the boxes cover the tile. The tile is cut along the edges of the grown
# boxes, and the point keeps the margin, or half the width of a narrower free strip, from the cuts,
# so that legalization spreads the group around it rather than across the tile edge.
proc free_point {tile boxes halo margin} {
    lassign $tile left bottom right top
    set left [expr {$left + $margin}]
    set bottom [expr {$bottom + $margin}]
    set right [expr {$right - $margin}]
    set top [expr {$top - $margin}]
    if {$left >= $right || $bottom >= $top} {
        return {}
    }
    set centre_x [expr {($left + $right) / 2.0}]
    set centre_y [expr {($bottom + $top) / 2.0}]

    set grown {}
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        set cut [list [expr {max($left, $box_left - $halo)}] [expr {max($bottom, $box_bottom - $halo)}] \
                     [expr {min($right, $box_right + $halo)}] [expr {min($top, $box_top + $halo)}]]
        if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
            lappend grown $cut
        }
    }
    set xs [lsort -real -unique [concat $left $right [lmap cut $grown {lindex $cut 0}] [lmap cut $grown {lindex $cut 2}]]]
    set ys [lsort -real -unique [concat $bottom $top [lmap cut $grown {lindex $cut 1}] [lmap cut $grown {lindex $cut 3}]]]

    set best {}
    set best_distance inf
    foreach x_low [lrange $xs 0 end-1] x_high [lrange $xs 1 end] {
        foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
            set middle_x [expr {($x_low + $x_high) / 2.0}]
            set middle_y [expr {($y_low + $y_high) / 2.0}]
            set blocked 0
            foreach cut $grown {
                lassign $cut cut_left cut_bottom cut_right cut_top
                if {$middle_x > $cut_left && $middle_x < $cut_right && $middle_y > $cut_bottom && $middle_y < $cut_top} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            set keep_x [expr {min($margin, ($x_high - $x_low) / 2.0)}]
            set keep_y [expr {min($margin, ($y_high - $y_low) / 2.0)}]
            set x [expr {min(max($centre_x, $x_low + $keep_x), $x_high - $keep_x)}]
            set y [expr {min(max($centre_y, $y_low + $keep_y), $y_high - $keep_y)}]
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# {tile index x y} for each square of the grid that has room outside the boxes
# The grid starts at the lower left corner of the rows or of the die (grid rows or die), and each
# square is cut to the bounding box of the rows. Where the free rows through the point are narrower
# than strip, the group gets a region of its own on them, half a square tall, because legalization
# would spread it across the square's edge into the wider rows beside. Flip-flops wider than half
# such a strip stay outside the region, beside it.
proc spare_tiles {grid tile_size boxes halo margin strip} {
    set block [ord::get_db_block]
    set row_left inf
    set row_bottom inf
    set row_right -inf
    set row_top -inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_left [expr {min($row_left, [microns [$box xMin]])}]
        set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
        set row_right [expr {max($row_right, [microns [$box xMax]])}]
        set row_top [expr {max($row_top, [microns [$box yMax]])}]
    }
    if {$grid eq "die"} {
        set die [$block getDieArea]
        set origin_x [microns [$die xMin]]
        set origin_y [microns [$die yMin]]
    } else {
        set origin_x $row_left
        set origin_y $row_bottom
    }

    set points {}
    set first_column [expr {int(floor(($row_left - $origin_x) / $tile_size))}]
    set first_level [expr {int(floor(($row_bottom - $origin_y) / $tile_size))}]
    for {set column $first_column} {$origin_x + $column * $tile_size < $row_right} {incr column} {
        for {set level $first_level} {$origin_y + $level * $tile_size < $row_top} {incr level} {
            set x [expr {$origin_x + $column * $tile_size}]
            set y [expr {$origin_y + $level * $tile_size}]
            set tile [list [expr {max($x, $row_left)}] [expr {max($y, $row_bottom)}] \
                          [expr {min($x + $tile_size, $row_right)}] [expr {min($y + $tile_size, $row_top)}]]
            set point [free_point $tile $boxes $halo $margin]
            if {![llength $point]} continue
            lassign $point point_x point_y
            set index [llength $points]
            lappend points [list tile $index $point_x $point_y]

            lassign $tile low tile_bottom high tile_top
            foreach box $boxes {
                lassign $box box_left box_bottom box_right box_top
                if {$point_y <= $box_bottom - $halo || $point_y >= $box_top + $halo} continue
                if {$box_right + $halo <= $point_x} {
                    set low [expr {max($low, $box_right + $halo)}]
                } elseif {$box_left - $halo >= $point_x} {
                    set high [expr {min($high, $box_left - $halo)}]
                }
            }
            if {$high - $low >= $strip} continue
            set region [odb::dbRegion_create $block spare_tile_$index]
            $region setRegionType INCLUSIVE
            odb::dbBox_create $region [dbu $low] [dbu [expr {max($tile_bottom, $point_y - $tile_size / 4)}]] \
                [dbu $high] [dbu [expr {min($tile_top, $point_y + $tile_size / 4)}]]
            odb::dbGroup_create $region spare_tile_$index
        }
    }
    return $points
}

# {kind index x y} at the centre of the cells that match the pattern, one point for each owner
# (the instance path above the matching cell)
proc spare_points_near {pattern kind} {
    set owners {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        regexp {^(.*?)\.[^.]+$} [$inst getName] -> owner
        lassign [$inst getLocation] x y
        dict lappend owners $owner [list [microns $x] [microns $y]]
    }
    set points {}
    dict for {owner places} $owners {
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        lappend points [list $kind [llength $points] $x $y]
    }
    return $points
}

# Adds a group at each point, with the members repeated so that all groups together come near
# the share of the cell area. Spare flip-flops take the scan enable from their nearest scan
# flip-flop, so that they join the enable tree at a leaf rather than loading its root.
proc add_spare_groups {points members tie_master share report} {
    set block [ord::get_db_block]
    set logic [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
    set cell_area [instance_area $logic]
    set base_area 0.0
    foreach {master_name count} $members {
        set master [[ord::get_db] findMaster $master_name]
        set base_area [expr {$base_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set copies [expr {max(1, round($share * $cell_area / ([llength $points] * $base_area)))}]
    set scaled [concat {*}[lmap {master_name count} $members {list $master_name [expr {$count * $copies}]}]]

    set clock_net [[$block findBTerm clk] getNet]
    set scan_flops [lmap inst $logic {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set spares {}
    foreach point $points {
        lassign $point kind index x y
        set nearest [lindex [lsort -real -index 0 [lmap inst $scan_flops {
            lassign [$inst getLocation] flop_x flop_y
            list [expr {abs([microns $flop_x] - $x) + abs([microns $flop_y] - $y)}] $inst
        }]] 0 1]
        set enable_net [[$nearest findITerm SE] getNet]
        lappend spares {*}[add_spare_group spare_${kind}_$index $x $y $scaled $tie_master $clock_net $enable_net]
    }

    set out [open $report w]
    puts $out "groups [llength $points] copies $copies cells [llength $spares]"
    puts $out [format "spare_area_um2 %.2f cell_area_um2 %.2f share %.4f" \
        [instance_area $spares] $cell_area [expr {[instance_area $spares] / $cell_area}]]
    foreach point $points {
        puts $out [format "group %s %d %.2f %.2f" {*}$point]
    }
    close $out
    return $spares
}

# clock port behind a net through buffers and inverters, empty behind any other cell
proc buffered_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Moves every spare flip-flop whose clock leaf clocks no working register or block onto the leaf of
# the nearest working register on the same clock, and removes the buffers that are left without load.
# The tree builder gives spare flip-flops that stand apart from the logic leaves of their own.
proc spares_to_working_leaves {report} {
    set block [ord::get_db_block]
    set spares {}
    set working {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } else {
            lassign [$inst getLocation] x y
            lappend working [list $x $y [$clock getNet]]
        }
    }
    set roots {}
    foreach item $working {
        set net [lindex $item 2]
        if {![dict exists $roots $net]} {
            dict set roots $net [buffered_clock_root $net]
        }
    }

    set moved {}
    set emptied {}
    foreach spare $spares {
        set clock [$spare findITerm CLK]
        set net [$clock getNet]
        set clocks_logic 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]] &&
                ([[$inst getMaster] isBlock] || ([$inst findITerm D] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"))} {
                set clocks_logic 1
                break
            }
        }
        if {$clocks_logic} continue
        set root [buffered_clock_root $net]
        lassign [$spare getLocation] spare_x spare_y
        set target NULL
        set best inf
        foreach item $working {
            lassign $item x y leaf
            if {[dict get $roots $leaf] ne $root || $root eq ""} continue
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$distance < $best} {
                set best $distance
                set target $leaf
            }
        }
        if {$target eq "NULL"} {
            error "no working clock leaf on [$net getName] for [$spare getName]"
        }
        $clock disconnect
        $clock connect $target
        lappend moved [format "%s %s -> %s %.2f um" [$spare getName] [$net getName] [$target getName] [microns $best]]
        dict set emptied [$net getName] $net
    }

    # unloaded buffers, up the tree
    set removed {}
    set names [dict keys $emptied]
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$buffer getMaster] getName]]} continue
        set input [[$buffer findITerm A] getNet]
        lappend removed "[$buffer getName] [$net getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }

    set out [open $report w]
    puts $out "moved [llength $moved] removed [llength $removed]"
    foreach line $moved {
        puts $out "move $line"
    }
    foreach line $removed {
        puts $out "remove $line"
    }
    close $out
}
