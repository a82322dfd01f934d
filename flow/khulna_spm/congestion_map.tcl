# OpenROAD draws this picture from a placed stage's DEF (IN_DEF) into OUT_PNG.
source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl

read_physical_views
read_liberty [lindex $::env(LIB_FILES_SLOW) 0]
read_def $::env(IN_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.25
# the picture needs only where the crowding lies, so the route stops after ten rounds
global_route -allow_congestion -congestion_iterations 10 -verbose

# the spine, with a margin that shows the partitions' inner edges
set block [ord::get_db_block]
source flow/khulna_spm/rows.tcl
lassign [rows_box [spine_rows]] spine_left spine_bottom spine_right spine_top
set margin 6.0
set area [list [expr {$spine_left - $margin}] 0 [expr {$spine_right + $margin}] [microns [[$block getDieArea] yMax]]]

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option {"Heat Maps/Routing Congestion" true}
save_image {*}$options -area $area -resolution 0.25 $::env(OUT_PNG)
