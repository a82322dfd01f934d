# Spare cells are found by their connections: a gate whose every input, or a flip-flop whose data
# input, hangs on the output of a tie cell.
proc tie_nets {block} {
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set ties [[$iterm getNet] getName] 1
            }
        }
    }
    return $ties
}

proc find_spares {block} {
    set ties [tie_nets $block]
    set spares {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set data [$inst findITerm D]
        if {$data ne "NULL"} {
            set inputs [list $data]
        } else {
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
        if {![llength $inputs] || [string match TIELO* [[$inst getMaster] getName]]} continue
        set tied 1
        foreach iterm $inputs {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $ties [$net getName]]} {
                set tied 0
                break
            }
        }
        if {$tied} {
            lappend spares $inst
        }
    }
    return $spares
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# centre of a list of instances
proc centroid {insts} {
    set xs [lmap inst $insts {lindex [centre $inst] 0}]
    set ys [lmap inst $insts {lindex [centre $inst] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Instance names keep the escapes of the netlist (g_bank\[0\]...), so they are matched without them.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# the one instance whose plain name matches a regular expression, or an error
proc one_inst {block pattern} {
    set found [lmap inst [$block getInsts] {expr {[regexp $pattern [plain_name $inst]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

# Spares form groups, one for each tie cell. A change takes its cells from the group nearest to
# the logic it serves, and the group's place is the centre of its cells.
proc spare_groups {spares} {
    set groups {}
    foreach inst $spares {
        set data [$inst findITerm D]
        set tied [expr {$data ne "NULL" ? $data : [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]}]
        dict lappend groups [[$tied getNet] getName] $inst
    }
    return $groups
}

proc distance {point other} {
    expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}
}

# the group nearest to a point that still has a spare of the cell
proc nearest_group {cell point} {
    set best ""
    set best_distance inf
    dict for {tie members} $::groups {
        set free [lmap inst $members {
            expr {[[$inst getMaster] getName] eq $cell && ![dict exists $::used [$inst getName]] ? $inst : [continue]}
        }]
        if {![llength $free]} continue
        set gap [distance [centroid $members] $point]
        if {$gap < $best_distance} {
            set best $tie
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no spare $cell left"
    }
    return [dict get $::groups $best]
}

proc group_of {inst} {
    dict for {tie members} $::groups {
        if {$inst in $members} {
            return $members
        }
    }
    error "[$inst getName] is in no spare group"
}

# nearest unused spare of a cell to a point, within the given cells
proc take_spare {cell point cells} {
    set best ""
    set best_distance inf
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne $cell || [dict exists $::used [$inst getName]]} continue
        set gap [distance [centre $inst] $point]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no spare $cell among the cells given"
    }
    dict set ::used [$best getName] {}
    return $best
}

# Moves a pin to a net, and the nets on both sides are routed again. Spares and their tie nets are
# kept from repair, which also refuses these edits, so the mark is lifted for the edit alone.
proc join_pin {inst pin net change} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set marked {}
    foreach object [concat [list $inst $net] [expr {$old eq "NULL" ? {} : [list $old]}]] {
        lappend marked $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] {}
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object kept} $marked {
        $object setDoNotTouch $kept
    }
    dict set ::touched [$net getName] {}
    dict lappend ::joins [$inst getName] "$pin=[$net getName]"
    dict set ::changes [$inst getName] $change
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# wires of every touched net go, so that the router joins them anew
proc clear_touched_wires {block} {
    set count 0
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# spare cells used and left, per cell, and the pins of working cells that moved to new nets
proc report_line {out block name} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $out [format "%-40s %-22s %8.3f %9.3f  %-6s %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] \
        [dict get $::changes $name] [join [dict get $::joins $name]]]
}

proc report_spares {file level} {
    set block [ord::get_db_block]
    set out [open $file w]
    set header [format "%-40s %-22s %18s  %-6s %s" instance cell "place (um)" change "pins and nets"]
    puts $out "spare cells used by B0 of $level"
    puts $out $header
    set gates 0
    set flops 0
    foreach name [lsort -dictionary [dict keys $::used]] {
        report_line $out $block $name
        if {[[$block findInst $name] findITerm D] eq "NULL"} {
            incr gates
        } else {
            incr flops
        }
    }
    puts $out "used: $gates gates, $flops flip-flops"
    puts $out ""
    puts $out "working cells with a pin moved"
    puts $out $header
    foreach name [lsort -dictionary [dict keys $::joins]] {
        if {![dict exists $::used $name]} {
            report_line $out $block $name
        }
    }
    puts $out ""
    set left {}
    foreach inst [find_spares $block] {
        dict incr left [[$inst getMaster] getName]
    }
    puts $out "still spare: [tcl::mathop::+ 0 {*}[dict values $left]] cells"
    foreach cell [lsort [dict keys $left]] {
        puts $out [format "  %-22s %5d" $cell [dict get $left $cell]]
    }
    close $out
}

# The equivalence checker pairs registers by name before it tries behaviour, and a spare flip-flop
# that now holds an RTL register keeps its spare name in the layout. The proof therefore renames it
# in its own copy of the netlist, by a sed script that this writes next to the netlist.
proc name_register {inst rtl_name} {
    dict set ::register_names [$inst getName] $rtl_name
}

proc write_register_names {file} {
    set out [open $file w]
    if {[info exists ::register_names]} {
        dict for {spare rtl_name} $::register_names {
            puts $out [format {s/^\( *[A-Za-z0-9_]* \)%s (/\1\\%s  (/} $spare [string map {$ \$} $rtl_name]]
        }
    }
    close $out
}
