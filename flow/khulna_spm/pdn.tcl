source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops any drop analysis of the grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails feed M5 straps in the spine alone, because the partitions own M1 to M5 below them. M6 to M9
# run over the whole die and carry the partitions' current as well as the top's. M8 and M9 carry no
# signals at this level, so their straps are wide. M5 and M7 are pitched to hold the spine's own
# drop near 1.5%, within the top's 2% share.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cuts from M6 up to M8 are spread to the deck's 45 nm spacing, which the default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
# cuts between M8 and M9 are spread too, or the merged layout fails on their wires
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# A partition brings its supply up as M5 straps, which the top's M6 straps cross and join.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# lookup SRAMs
# An SRAM gets M5 straps of its own over its M4 supply pins. Its grid keeps out the spine's straps
# over half the rows' keep-out only, so that the rail next to an SRAM still meets a strap.
define_pdn_grid -name srams -macro -cells $macro_master -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# M5 only inside the spine
# Temporary M5 obstructions west and east of the spine keep the straps out of the channels.
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_left [$die xMax]
set spine_right [$die xMin]
foreach row [$block getRows] {
    set spine_left [expr {min($spine_left, [[$row getBBox] xMin])}]
    set spine_right [expr {max($spine_right, [[$row getBBox] xMax])}]
}
set m5 [[ord::get_db_tech] findLayer M5]
set fences [list \
    [odb::dbObstruction_create $block $m5 [$die xMin] [$die yMin] $spine_left [$die yMax]] \
    [odb::dbObstruction_create $block $m5 $spine_right [$die yMin] [$die xMax] [$die yMax]]]
pdngen -failed_via_report [report_file pdn_failed_vias.rpt]
foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

save_stage
