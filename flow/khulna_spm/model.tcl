source flow/common/setup.tcl

# One corner a session, because with several loaded every view takes the slow corner's
# clock-to-output. The SDC has no driving cells, which the model would count into every arc.
set corner $::env(CORNER)
set name $::env(LEVEL)
set views $::env(ABSTRACT_DIR)

read_db $::env(IN_DB)
load_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef [file join $views ${name}_$corner.spef]
write_timing_model -library_name ${name}_$corner [file join $views ${name}_$corner.lib]

# one LEF serves every corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
}
