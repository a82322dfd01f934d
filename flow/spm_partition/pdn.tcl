source flow/common/setup.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M5 straps become the pins through which the top feeds the partition from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# banks
# The SRAM supply pins are M4 bars across the macro, joined by the M5 straps that cross them, or
# that lie along them where the banks are turned.
define_pdn_grid -name banks -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# supply pins in pieces
# The top's drop analysis feeds a block pin at the middle of each of its shapes, so a whole strap
# would take its current in at the block's middle row. Each strap is published as pieces of
# pin_piece, centred on the strap's middle, and the top's M6 pairs cross the middle of every piece.
# The two end pieces take what is left over.
set block [ord::get_db_block]
set step [dbu $pin_piece]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set pieces {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            set count [expr {int(floor(([$box yMax] - [$box yMin]) / 2.0 / $step - 0.5))}]
            set cuts [list [$box yMin]]
            for {set k [expr {-$count}]} {$k < $count} {incr k} {
                lappend cuts [expr {$middle + round(($k + 0.5) * $step)}]
            }
            lappend cuts [$box yMax]
            foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
                lappend pieces [list [$box getTechLayer] [$box xMin] $low [$box xMax] $high]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach piece $pieces {
        odb::dbBox_create $bpin {*}$piece
    }
}

check_power_grid -net VDD -error_file [report_file pdn_vdd_errors.rpt]
check_power_grid -net VSS -error_file [report_file pdn_vss_errors.rpt]

save_stage
