source flow/common/setup.tcl

read_db $::env(IN_DB)
load_libraries $::env(CORNER)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(ABSTRACT_SDC)

estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) \
    [file join $::env(ABSTRACT_DIR) $::env(LEVEL)_$::env(CORNER).lib]

# one LEF serves every corner
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) $::env(LEVEL).lef]
}
