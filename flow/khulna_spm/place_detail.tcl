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

# utilization of the spine, the only rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open [report_file place_area.rpt] w]
puts $report [format "cells %d" [llength $cells]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "spine_utilization %.4f" [expr {$cell_area / $row_area}]]
close $report

# static drop of the top's own cells
# The partitions' views carry no power, so this is the spine's share alone, fed by the default bumps.
# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.63
set report [open [report_file place_ir.rpt] w]
foreach net {VDD VSS} {
    set voltages [report_file place_ir_$net.csv]
    analyze_power_grid -net $net -voltage_file $voltages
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
