source flow/common/setup.tcl

# One corner a session, because with several loaded every view takes the slow corner's
# clock-to-output. The SDC has no driving cells, which the model would count into every arc.
set corner $::env(CORNER)
set name $::env(LEVEL)
set views $::env(ABSTRACT_DIR)
file mkdir $views

read_db $::env(IN_DB)
load_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# The timer takes the extracted wires only through the SPEF. Extraction stops on an open or a
# short, so no view is written from a faulty layout.
set spef [file join $views ${name}_$corner.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_model -library_name ${name}_$corner [file join $views ${name}_$corner.lib]
report_clock_latency > [report_file views_latency_$corner.rpt]

# one LEF, netlist and SDC serve every corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
    write_verilog [file join $views $name.v]
    write_sdc [file join $views $name.sdc]
}
