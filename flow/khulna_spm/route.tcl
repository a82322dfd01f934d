source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl
source flow/khulna_spm/clocks.tcl
source flow/khulna_spm/checks.tcl

read_db $::env(IN_DB)
set interim_views [interim_block_views [file join [file dirname $::env(OUT_DB)] interim_views]]
load_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/khulna_spm/rows.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spine_left [dbu [lindex [rows_box [spine_rows]] 0]]
set spine_right [dbu [lindex [rows_box [spine_rows]] 2]]

# M6 and M7 over the partitions
# The top owns M6 and M7 over a partition only in its inner strip along the spine. The rest is
# blocked for routing, and finish removes these obstructions again once the wires stand.
set strip [dbu $inner_strip]
foreach inst [instances_of $partition_master] {
    set box [$inst getBBox]
    if {[$box xMax] <= $spine_left} {
        set bounds [list [$box xMin] [$box yMin] [expr {[$box xMax] - $strip}] [$box yMax]]
    } else {
        set bounds [list [expr {[$box xMin] + $strip}] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer {M6 M7} {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$bounds
    }
}

# link and bundle layers
# The links of each partition leave its pins on M6 into the spine, with M5 for their turns there.
# Long north-south nets run as bundles on M7 over the spine and the inner strips, or on M5 inside the
# spine, with M6 for their jogs.
set clock_nets {}
foreach item [tree_nets clk] {
    dict set clock_nets [[lindex $item 0] getName] 1
}
# The nets on either side of a core port buffer cross the edge channel on their own.
set links {}
set bundles {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
    set port_buffer_net 0
    foreach iterm [$net getITerms] {
        if {[string match core_port_buffer* [[$iterm getInst] getName]]} {
            set port_buffer_net 1
        }
    }
    if {$port_buffer_net} continue
    set partition_pins 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
            incr partition_pins
        } else {
            incr others
        }
    }
    if {[llength [$net getBTerms]]} {
        if {$partition_pins} continue
        set others 1
    }
    if {$partition_pins && $others} {
        lappend links [$net getName]
        continue
    }
    set low inf
    set high -inf
    foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    if {$high - $low > [dbu $bundle_length]} {
        lappend bundles [$net getName]
    }
}
hold_nets_to_layers $link_layers [get_nets $links]
hold_nets_to_layers $bundle_layers [get_nets $bundles]

# global route
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_report_file [report_file route_congestion.rpt] -allow_congestion

# repair on global routes
# The SDC is read again once the global routes give the wires, because its port budgets count from
# the register nearest the mean clock arrival, which it picks with the parasitics loaded when it is
# read.
set_dont_touch [get_nets -of_objects [get_pins core_port_buffer*/*]]
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_timing_figures route_before_repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file route_check.rpt]
global_route -congestion_report_file [report_file route_congestion.rpt] -allow_congestion

# ASAP7 has no antenna rules, so this check has nothing to repair
set antennas [check_antennas -report_file [report_file route_antennas.rpt]]

estimate_parasitics -global_routing
report_timing_figures route
set report [open [report_file route_nets.rpt] w]
puts $report "links [llength $links] layers $link_layers"
puts $report "bundles [llength $bundles] layers $bundle_layers"
puts $report "antenna_violations $antennas"
close $report

save_stage
write_guides [file rootname $::env(OUT_DB)].guide
