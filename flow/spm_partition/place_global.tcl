source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/spm_partition/settings.tcl

read_db $::env(IN_DB)
load_libraries slow
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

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
