source flow/common/setup.tcl
source flow/khulna_spm/settings.tcl
source flow/khulna_spm/clocks.tcl
source flow/khulna_spm/checks.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
read_db $::env(IN_DB)
set interim_views [interim_block_views [file join [file dirname $::env(IN_DB)] interim_views]]
load_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set folder $::env(ABSTRACT_DIR)
file mkdir $folder

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $folder $::env(LEVEL)_$corner.spef]
write_spef $spef
read_spef $spef
write_sdc [file join $folder $::env(LEVEL)_$corner.sdc]
report_timing_figures views_$corner
report_clock_figures views_$corner {} [lmap view $interim_views { expr {$view eq $corner ? $view : [continue]} }]
