source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

# link port registers
# The links take most of the period outside the partition, so their registers must stand at the
# pins. Left to the placer, a third of the down-link's input register went 40 to 130 um west after
# a small change elsewhere, and the input paths missed by 42 ps at global route. The legalizer
# keeps other cells out of the strip.
set block [ord::get_db_block]
set link_registers {}
set pin_low {}
set pin_high {}
foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $link_register_ports {
        if {[string match $pattern [$bterm getName]]} {
            set matched 1
        }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    lappend pin_low [$box yMin]
    lappend pin_high [$box yMax]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [lsearch -exact $link_registers $inst] < 0} {
            lappend link_registers $inst
        }
    }
}
set core [$block getCoreArea]
set strip_right [$core xMax]
set strip_left [expr {$strip_right - [dbu $link_register_strip]}]
set strip_bottom [expr {max([$core yMin], [tcl::mathfunc::min {*}$pin_low] - [dbu $link_register_margin])}]
set strip_top [expr {min([$core yMax], [tcl::mathfunc::max {*}$pin_high] + [dbu $link_register_margin])}]
set region [odb::dbRegion_create $block link_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_left $strip_bottom $strip_right $strip_top
set group [odb::dbGroup_create $region link_registers]
foreach inst $link_registers {
    $group addInst $inst
}
puts [format "link registers: %d in a strip %.2f x %.2f um" [llength $link_registers] \
    [microns [expr {$strip_right - $strip_left}]] [microns [expr {$strip_top - $strip_bottom}]]]

# distribution register
# It feeds every bank's SRAM inputs through the bypass, so it stands at the centre of the banks'
# write-data pins. Left at the link strip it was up to 224 um from the far banks, and the bypass
# paths there moved by 60 ps between routes of the same placement. The region guides global
# placement only: kept, it held the repair's buffers out of the square, and the bypass paths lost
# 140 ps in legalization.
set pin_x {}
set pin_y {}
foreach macro [instances_of $macro_master] {
    set box [[$macro findITerm $bank_data_pin] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
set centre_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set half [dbu [expr {$dist_register_box / 2.0}]]
set region [odb::dbRegion_create $block dist_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region dist_registers]
set dist_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $dist_register_pattern [$inst getName]]} {
        $group addInst $inst
        incr dist_count
    }
}
puts [format "distribution registers: %d in a %.1f um square at %.2f %.2f um" $dist_count \
    $dist_register_box [microns $centre_x] [microns $centre_y]]

global_placement -timing_driven -density $place_density
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# spare groups
# One group goes into every tile of the grid that has room, and one beside each bank's grant
# register, where the forwarded queue's occupancy would be decoded.
set points [concat \
    [spare_tiles $spare_grid $spare_tile [instance_boxes [instances_of $macro_master]] $macro_halo $spare_margin $spare_strip] \
    [spare_points_near $grant_logic_pattern grant]]
set spares [add_spare_groups $points $spare_members $spare_tie $spare_share [report_file spares.rpt]]
global_connect

# scan chains, north first
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $synchronizer_first_stage \
    [report_file scan_chains.rpt]

save_stage
