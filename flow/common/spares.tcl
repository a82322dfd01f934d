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

# point of a tile nearest its centre that lies in the core and outside every box grown by margin;
# empty where the boxes cover the tile
proc free_point {tile core boxes margin} {
    lassign $tile left bottom right top
    lassign $core core_left core_bottom core_right core_top
    set centre_x [expr {($left + $right) / 2.0}]
    set centre_y [expr {($bottom + $top) / 2.0}]
    set best {}
    set best_distance inf
    set steps 8
    for {set i 0} {$i <= $steps} {incr i} {
        for {set j 0} {$j <= $steps} {incr j} {
            set x [expr {$left + ($right - $left) * $i / double($steps)}]
            set y [expr {$bottom + ($top - $bottom) * $j / double($steps)}]
            if {$x < $core_left + $margin || $x > $core_right - $margin} continue
            if {$y < $core_bottom + $margin || $y > $core_top - $margin} continue
            set blocked 0
            foreach box $boxes {
                lassign $box box_left box_bottom box_right box_top
                if {$x > $box_left - $margin && $x < $box_right + $margin &&
                    $y > $box_bottom - $margin && $y < $box_top + $margin} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# {tile index x y} for each tile of the core grid that has room outside the macros
proc spare_tiles {tile_size macros halo} {
    set block [ord::get_db_block]
    set core_box [$block getCoreArea]
    set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {microns $value}]
    lassign $core core_left core_bottom core_right core_top
    set boxes [lmap macro $macros {
        set box [$macro getBBox]
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
    }]
    set points {}
    for {set x $core_left} {$x < $core_right} {set x [expr {$x + $tile_size}]} {
        for {set y $core_bottom} {$y < $core_top} {set y [expr {$y + $tile_size}]} {
            set tile [list $x $y [expr {min($x + $tile_size, $core_right)}] [expr {min($y + $tile_size, $core_top)}]]
            set point [free_point $tile $core $boxes $halo]
            if {[llength $point]} {
                lappend points [list tile [llength $points] {*}$point]
            }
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
