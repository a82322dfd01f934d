# view of a block at one corner, from the level's library list
proc block_view {master corner} {
    foreach lib $::env(LIB_FILES_[string toupper $corner]) {
        if {[string match "*/${master}_*.lib" $lib]} {
            return $lib
        }
    }
    error "no $corner view of $master among the libraries"
}

# text of one pin group of a Liberty file
proc liberty_pin_text {lib pin} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin)" $text]
    }
    if {$start < 0} {
        error "$lib has no pin $pin"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    return [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
}

# insertion delay that a block's view gives behind its clock pin (max_clock_tree_path), in ps,
# at the clock's transition at that pin
# A routed view gives the delay as a table over the input transition, a placed one as a scalar.
proc view_clock_latency {master corner pin {transition 0.0}} {
    set lib [block_view $master $corner]
    set text [liberty_pin_text $lib $pin]
    set latency 0.0
    foreach {all group} [regexp -all -inline {timing_type : max_clock_tree_path;(.*?)\}\s*\}} $text] {
        foreach {all template values} [regexp -all -inline {\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $group] {
            set latency [expr {max($latency, [table_value $lib $template [split $values ,] $transition])}]
        }
    }
    return $latency
}

# one-dimensional Liberty table read at one index value, between its points
proc table_value {lib template values at} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "$lib has no index for $template"
    }
    set index [split $index ,]
    set last [expr {[llength $index] - 1}]
    for {set point 0} {$point < $last - 1 && $at > [lindex $index [expr {$point + 1}]]} {incr point} {}
    lassign [lrange $index $point [expr {$point + 1}]] x0 x1
    lassign [lrange $values $point [expr {$point + 1}]] y0 y1
    set at [expr {min(max($at, [lindex $index 0]), [lindex $index end])}]
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc view_pin_capacitance {master corner pin} {
    set text [liberty_pin_text [block_view $master $corner] $pin]
    if {![regexp {\n\s*capacitance : ([-0-9.eE]+);} $text -> value]} {
        error "no capacitance on $pin of $master"
    }
    return $value
}

# clock arrival at a pin, midway between early and late, at one scene
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Nets of a clock's ungated tree, from its port down through buffers and inverters, as
# {net driver depth}, the driver being the port at depth 0
proc tree_nets {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set found [list [list $net $bterm 0]]
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net depth
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [list [$output getNet] $output [expr {$depth + 1}]]
                        lappend next [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nets of the tree that drive register clock pins
proc leaf_nets {tree} {
    lmap item $tree {
        lassign $item net driver depth
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
                incr registers
            }
        }
        expr {$registers && $depth > 0 ? $item : [continue]}
    }
}

# Hangs input on the net among nets that brings pin nearest the mean register arrival, and returns
# {net depth offset}. The nets whose drivers stand nearest are tried, each against the mean of the
# moment, since the new load moves it.
proc hang_on_tree {input pin nets scene count} {
    set place [iterm_center $input]
    set ranked [lsort -integer -index 0 [lmap item $nets {
        list [distance $place [iterm_center [lindex $item 1]]] {*}$item
    }]]
    set best ""
    foreach item [lrange $ranked 0 [expr {$count - 1}]] {
        lassign $item gap net driver depth
        $input connect $net
        estimate_parasitics -placement
        set offset [expr {[clock_arrival $pin $scene] - [mean_clock_arrival clk $scene]}]
        if {$best eq "" || abs($offset) < abs([lindex $best 2])} {
            set best [list $net $depth $offset]
        }
        $input disconnect
    }
    $input connect [lindex $best 0]
    estimate_parasitics -placement
    return $best
}

# A partition view written before the partition had its clock tree gives its whole clock net as the
# load of the clock pin (5.6 pF), which no cell can drive, and the tree builder then delays every
# register by over 1 ns to balance it. Until the view has a tree, the stages read a run-time copy in
# which that pin has the load of a tree's root buffer, so that the top's tree drives and balances it
# as it will the real one. The copies go to folder, and the corners whose
# views were copied are returned.
proc interim_block_views {folder} {
    set changed {}
    foreach corner {slow fast typ} {
        set variable LIB_FILES_[string toupper $corner]
        if {![info exists ::env($variable)]} continue
        set view [block_view $::partition_master $corner]
        if {[view_pin_capacitance $::partition_master $corner clk] <= $::ideal_clock_pin_load} continue
        file mkdir $folder
        set file [open $view]
        set text [read $file]
        close $file
        set original [liberty_pin_text $view clk]
        set start [string first $original $text]
        set pin $original
        regsub -all {(capacitance : )[-0-9.eE]+;} $pin "\\1$::partition_clock_pin_load;" pin
        regsub -all {(capacitance_range \()[^)]*\)} $pin "\\1$::partition_clock_pin_load, $::partition_clock_pin_load)" pin
        set copy [file join $folder [file tail $view]]
        set file [open $copy w]
        puts -nonewline $file [string replace $text $start [expr {$start + [string length $original] - 1}] $pin]
        close $file
        set ::env($variable) [lmap lib $::env($variable) { expr {$lib eq $view ? $copy : $lib} }]
        lappend changed $corner
    }
    return $changed
}
