set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_name $::env(FLAT_REPORT)
file mkdir [file dirname $report_name]
set report [open $report_name w]

proc fail {message} {
    puts $::report "fault $message"
    puts $::report "result fail"
    close $::report
    puts stderr "flat timing $::mode $::corner: $message"
    exit 1
}

foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF) \
                  $::env(FLAT_SDC)] {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# libraries and netlists
# The partition is linked from its routed netlist. Its timing view is not among the libraries.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# black boxes
# Cells without Liberty are allowed only where nothing connects to them, as with the taps.
set boxes {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[get_property $inst liberty_cell] ni {"" NULL}} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_nets -quiet -of_objects $pin] ne ""} {
            lappend boxes [get_full_name $inst]
            break
        }
    }
}
if {[llength $boxes]} {
    fail "[llength $boxes] unlinked instances: [lrange $boxes 0 9]"
}

# parasitics
set partitions [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *]
if {![llength $partitions]} {
    fail "no instance of $::env(FLAT_PARTITION)"
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail "$::env(FLAT_TOP_SPEF) not read: $message"
}
foreach inst $partitions {
    if {[catch {read_spef -path [get_full_name $inst] $::env(FLAT_PARTITION_SPEF)} message]} {
        fail "$::env(FLAT_PARTITION_SPEF) not read for [get_full_name $inst]: $message"
    }
}

# annotation
# Drivers of nets without loads (spare cells, unused SRAM outputs) have no wires and stay
# unannotated. Any other unannotated driver means a SPEF that does not match its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $name
    }
}
if {![regexp {Found (\d+) partially} $annotation -> partial]} {
    fail "no annotation figures"
}
if {[llength $missing] || $partial} {
    fail "[llength $missing] loaded drivers without parasitics, $partial in part: [lrange $missing 0 9]"
}

# constraints
# The port budgets refer to the mean register arrival, which now counts the partitions' registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# summary
set figures {}
foreach side {max min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "no timed paths on the $side side"
    }
    with_output_to_variable ends {
        report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    lappend figures $worst [total_negative_slack -$side] [regexp -all {VIOLATED} $ends]
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set open_ends [lmap line [split $unconstrained \n] {
    expr {[regexp {^\s+(\S+)\s*$} $line -> name] ? $name : [continue]}
}]
lassign $figures setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
puts $report [format "flat %s %s setup_wns %.2f setup_tns %.2f setup_failing %d hold_wns %.2f hold_tns %.2f hold_failing %d unconstrained %d" \
    $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [llength $open_ends]]
set reference [lindex [at_mean_arrival clk] end]
puts $report [format "clk mean_arrival %.1f reference %s" [mean_clock_arrival clk] [get_full_name $reference]]
puts $report "partitions [lmap inst $partitions { get_full_name $inst }] sdc $::env(FLAT_SDC)"

# worst paths and open ends
puts $report ""
foreach side {max min} {
    with_output_to_variable paths {
        report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
            -fields {fanout cap slew}
    }
    puts $report $paths
}
puts $report $unconstrained

if {$setup_wns < 0 || $hold_wns < 0 || [llength $open_ends]} {
    puts $report "result fail"
    close $report
    puts stderr [format "flat timing %s %s: setup %.2f ps, hold %.2f ps, %d unconstrained ends" $mode $corner \
        $setup_wns $hold_wns [llength $open_ends]]
    exit 1
}
puts $report "result pass"
close $report
