# Replaces plain flip-flops by scan flip-flops of the same drive and Vt, with the scan enable on SE.
# SDFH has only QN, like the DFFHQN cells that synthesis maps to, so no data path changes polarity.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan eq "NULL"} {
            error "no scan flip-flop for $name"
        }
        # the masters differ in their pins, so the instance is made anew under its own name
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        $inst setLocation {*}$location
        $inst setOrient $orient
        $inst setPlacementStatus $status
        incr swapped
    }
    return $swapped
}

# Orders the scan flip-flops of one region by location and stitches them from the scan-in port's net
# to the scan-out port. The chain runs west in the region's northern half and back east in its
# southern half, in serpentine columns, so that it starts and ends near the east edge.
proc stitch_chain {flops scan_in scan_out column_width avoid_last} {
    set block [ord::get_db_block]
    if {![llength $flops]} {
        error "chain from $scan_in has no flip-flops"
    }
    set ys [lsort -real [lmap inst $flops {lindex [$inst getLocation] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set step [dbu $column_width]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $step}]
        if {$y >= $middle} {
            set leg 0
            set column [expr {-$column}]
        } else {
            set leg 1
        }
        set along [expr {($column % 2) ? -$y : $y}]
        lappend keyed [list $leg $column $along [$inst getName] $inst]
    }
    set order [lmap item [lsort -index 0 -integer [lsort -index 1 -integer \
        [lsort -index 2 -integer [lsort -index 3 $keyed]]]] {lindex $item 4}]

    # a chain must not end on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    if {[string match $avoid_last [[lindex $order $last] getName]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![string match $avoid_last [[lindex $order $index] getName]]} break
        }
        if {$index < 0} {
            error "chain to $scan_out holds synchronizer stages only"
        }
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
    }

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

    # the RTL ties the scan output low: drop that driver
    set out_term [$block findBTerm $scan_out]
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
        $out_term disconnect
        remove_dead_drivers $tied
    }
    $out_term connect $net
    return $order
}

# Removes a net that nothing reads, its driver, and so on back through the driver's inputs.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Splits the scan flip-flops into chains by height, the first chain northmost, and stitches each.
proc stitch_scan_chains {chains scan_in scan_out avoid_last report} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list [lindex [$inst getLocation] 1] $inst]
        }
    }
    set flops [lmap pair [lsort -integer -decreasing -index 0 $flops] {lindex $pair 1}]
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
    set out [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set order [stitch_chain $members "$scan_in\[$chain\]" "$scan_out\[$chain\]" 10.0 $avoid_last]
        puts $out "chain $chain length [llength $order] inverted [expr {[llength $order] % 2}]\
            first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    }
    close $out
}
