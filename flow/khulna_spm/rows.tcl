# Rows of the top: the spine's, named ROW_, which hold the logic, and those of the two edge
# channels, named CHANNEL_WEST_ and CHANNEL_EAST_, which hold the core port buffers.
proc spine_rows {} {
    lmap row [[ord::get_db_block] getRows] {expr {[string match ROW_* [$row getName]] ? $row : [continue]}}
}

proc channel_rows {side} {
    set prefix CHANNEL_[string toupper $side]_
    lmap row [[ord::get_db_block] getRows] {expr {[string match ${prefix}* [$row getName]] ? $row : [continue]}}
}

# {left bottom right top} in um of a list of rows
proc rows_box {rows} {
    if {![llength $rows]} {
        error "no rows to bound"
    }
    set left inf
    set bottom inf
    set right -inf
    set top -inf
    foreach row $rows {
        set box [$row getBBox]
        set left [expr {min($left, [microns [$box xMin]])}]
        set bottom [expr {min($bottom, [microns [$box yMin]])}]
        set right [expr {max($right, [microns [$box xMax]])}]
        set top [expr {max($top, [microns [$box yMax]])}]
    }
    list $left $bottom $right $top
}

# Runs a script with the channel rows lifted, for the flow's procedures that take every row of the
# block for the logic's (the spare squares), and draws them again unchanged after.
proc with_spine_rows_only {script} {
    set block [ord::get_db_block]
    set lifted {}
    foreach row [concat [channel_rows west] [channel_rows east]] {
        lassign [$row getOrigin] x y
        lappend lifted [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] \
            [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
    }
    set failed [catch {uplevel 1 $script} result options]
    foreach row $lifted {
        lassign $row name site x y orient direction count spacing
        odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
    }
    return -options $options $result
}
