# Hangs the scan enable of every spare flip-flop on the enable net of the nearest working scan
# flip-flop, once the enable tree stands. Spares that took the enable port's own net would
# otherwise load its root from all over the die, where no repair sees them, since the enable is
# held by case analysis.
proc spare_enables_to_leaves {port report} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set working {}
    set spares {}
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } elseif {[$enable getNet] ne $root} {
            lassign [$inst getLocation] x y
            lappend working [list $x $y [$enable getNet]]
        }
    }
    if {![llength $working]} {
        error "no scan flip-flop takes its enable from a buffer of the enable tree"
    }
    set out [open $report w]
    set moved 0
    foreach spare $spares {
        lassign [$spare getLocation] spare_x spare_y
        set best inf
        set target NULL
        foreach item $working {
            lassign $item x y net
            set gap [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$gap < $best} {
                set best $gap
                set target $net
            }
        }
        set enable [$spare findITerm SE]
        if {[$enable getNet] eq $target} continue
        $enable disconnect
        $enable connect $target
        incr moved
        puts $out [format "%s SE on %s, %.1f um away" [$spare getName] [$target getName] [microns $best]]
    }
    puts $out "moved $moved of [llength $spares]"
    close $out
}
