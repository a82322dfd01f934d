# OpenROAD draws this picture from a placed or routed stage's DEF (IN_DEF) into OUT_PNG.
source flow/common/setup.tcl
source flow/spm_partition/settings.tcl

read_physical_views
read_liberty [lindex $::env(LIB_FILES_SLOW) 0]
read_def $::env(IN_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
# the picture needs only where the crowding lies, so the route stops after five rounds
global_route -allow_congestion -congestion_iterations 5 -verbose

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
lappend options -display_option {"Heat Maps/Routing Congestion" true}
set die [[ord::get_db_block] getDieArea]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}]
save_image {*}$options -resolution [expr {[microns [$die dx]] / $width}] $::env(OUT_PNG)
