source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
source $::env(PLATFORM_DIR)/setRC.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails feed M5 straps in the spine and the edge channels, because the partitions own M1 to M5 below
# them. M6 runs over the spine and channels. M7, the top's highest layer, runs over the whole die,
# carries the partitions' current as well as the top's and holds the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $spine_strap_width -spacing $spine_strap_spacing \
    -pitch $spine_strap_pitch -offset $spine_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cuts between M6 and M7 are spread to the deck's 45 nm spacing, which the default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# partitions
# A partition brings its supply up as M5 straps and publishes each as pieces one M6 pitch long,
# centred on the strap's middle, because the drop analysis feeds a block pin at the middle of each
# of its shapes. The partitions' own M6 pairs cross the middle of every piece, so that each piece
# gets full vias and the block's current enters the top along the whole strap. The core grid's M6
# stays off the partitions.
set master [[ord::get_db] findMaster $partition_master]
set strap_low inf
set strap_high -inf
foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        set strap_low [expr {min($strap_low, [microns [$box yMin]])}]
        set strap_high [expr {max($strap_high, [microns [$box yMax]])}]
    }
}
# Mirrored copies share one offset, which holds only while the straps are centred in the block.
if {abs($strap_low + $strap_high - [microns [$master getHeight]]) > 0.01} {
    error "$partition_master supply straps are not centred in the block"
}
set m6_width 0.288
set m6_spacing 0.096
set m6_offset [expr {fmod(($strap_low + $strap_high - $m6_width - $m6_spacing) / 2, $partition_m6_pitch)}]
# The halo keeps the spine's M6 ends off the M7 strap beside a partition, where their vias would
# stand closer to the partition's own than V6 allows.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
    -halo [list $partition_halo 0 $partition_halo 0]
add_pdn_stripe -grid partitions -layer M6 -width $m6_width -spacing $m6_spacing -pitch $partition_m6_pitch \
    -offset [format %.3f $m6_offset]
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# lookup SRAMs
# An SRAM gets M5 straps of its own over its M4 supply pins. Its grid keeps out the spine's straps
# over half the rows' keep-out only, so that the rail next to an SRAM still meets a strap.
define_pdn_grid -name srams -macro -cells $macro_master -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# M5 only inside the spine and the channel rows
# Temporary M5 obstructions over the partitions and their halos keep the straps off them. Each edge
# channel's rows must hold one whole VDD and VSS pair of the strap pattern, which feeds their rails.
source flow/khulna_spm/rows.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_left [lindex [rows_box [spine_rows]] 0]
set spine_right [lindex [rows_box [spine_rows]] 2]
lassign [list [lindex [rows_box [channel_rows west]] 0] [lindex [rows_box [channel_rows west]] 2]] west_left west_right
lassign [list [lindex [rows_box [channel_rows east]] 0] [lindex [rows_box [channel_rows east]] 2]] east_left east_right
proc strap_pairs_within {left right} {
    set pair_width [expr {2 * $::spine_strap_width + $::spine_strap_spacing}]
    set count 0
    for {set x $::spine_strap_offset} {$x + $pair_width <= $right} {set x [expr {$x + $::spine_strap_pitch}]} {
        if {$x >= $left} {
            incr count
        }
    }
    return $count
}
foreach {side left right} [list west $west_left $west_right east $east_left $east_right] {
    if {[strap_pairs_within $left $right] != 1} {
        error "the $side channel rows ($left to $right um) hold [strap_pairs_within $left $right] M5 strap pairs, not one"
    }
}
set m5 [[ord::get_db_tech] findLayer M5]
set fences [list \
    [odb::dbObstruction_create $block $m5 [dbu $west_right] [$die yMin] [dbu $spine_left] [$die yMax]] \
    [odb::dbObstruction_create $block $m5 [dbu $spine_right] [$die yMin] [dbu $east_left] [$die yMax]]]
pdngen -failed_via_report [report_file pdn_failed_vias.rpt]
foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

save_stage
