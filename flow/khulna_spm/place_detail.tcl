source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file place_check.rpt]

# The regions that kept the fill stages and their spares together go once they are placed, because
# the cells that later repairs add join no region, and the legalizer and sign-off then find them
# in one.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max > [report_file place_timing.rpt]
report_tns >> [report_file place_timing.rpt]
report_worst_slack -min >> [report_file place_timing.rpt]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > [report_file place_ends.rpt]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format summary > [report_file place_pairs.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} > [report_file place_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_electrical.rpt]

# utilization of the spine's rows, and of the channel rows apart
source flow/khulna_spm/rows.tcl
proc row_area {rows} {
    set area 0.0
    foreach row $rows {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}
proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}
proc inside_rows {inst rows} {
    lassign [$inst getLocation] x y
    foreach row $rows {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set channel [concat [channel_rows west] [channel_rows east]]
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
set spine_cells {}
set channel_cells {}
foreach inst $cells {
    if {[inside_rows $inst $channel]} {
        lappend channel_cells $inst
    } else {
        lappend spine_cells $inst
    }
}
set report [open [report_file place_area.rpt] w]
puts $report [format "cells %d" [llength $cells]]
puts $report [format "cell_area_um2 %.1f" [cells_area $spine_cells]]
puts $report [format "row_area_um2 %.1f" [row_area [spine_rows]]]
puts $report [format "spine_utilization %.4f" [expr {[cells_area $spine_cells] / [row_area [spine_rows]]}]]
puts $report [format "channel_cells %d" [llength $channel_cells]]
puts $report [format "channel_cell_area_um2 %.1f" [cells_area $channel_cells]]
puts $report [format "channel_row_area_um2 %.1f" [row_area $channel]]
puts $report [format "channel_utilization %.4f" [expr {[cells_area $channel_cells] / [row_area $channel]}]]
close $report

# static drop, fed at the top's M7 supply pins
# The partitions' views carry no power, so each partition draws the power of its sign-off and each
# lookup SRAM the power that the specification takes for it. The spine's cells draw the timer's.
foreach inst [instances_of $partition_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
}
foreach inst [instances_of $macro_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
}
set supply 0.63
set report [open [report_file place_ir.rpt] w]
foreach net {VDD VSS} {
    set voltages [report_file place_ir_$net.csv]
    analyze_drop_at_pins $net $voltages
    set file [open $voltages]
    gets $file
    set worst 0.0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    puts $report [format "%s worst_drop_mv %.2f drop_pct %.2f" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
}
close $report

# congestion of a first global route
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.25
global_route -allow_congestion -congestion_report_file [report_file place_congestion.rpt]

save_stage
write_verilog [file rootname $::env(OUT_DB)].v
