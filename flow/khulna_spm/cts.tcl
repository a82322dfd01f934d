source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/khulna_spm/settings.tcl
source flow/khulna_spm/clocks.tcl
source flow/khulna_spm/checks.tcl

read_db $::env(IN_DB)
set interim_views [interim_block_views [file join [file dirname $::env(OUT_DB)] interim_views]]
load_libraries {slow fast}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform prices clock wires at 51 ohm/um, close to M1. The trunks run on M5 and above, so the
# tree is built with M5's values.
set_wire_rc -clock -layer $clock_rc_layer

# SRAM clock pins leave the tree
# The tree builder puts the SRAMs on a macro tree of their own, clocked well apart from the registers.
# Their pins are taken off clk here and hung on the register tree once it stands. The partitions stay
# on clk: the builder balances each partition pin as a sink with the insertion delay that its view
# gives (max_clock_tree_path), so their balance follows the views as they are rebuilt.
set sram_pins [lmap inst [instances_of $macro_master] { $inst findITerm clk }]
foreach iterm $sram_pins {
    $iterm disconnect
}

build_clock_tree $clock_max_skew
report_cts -out_file [report_file cts_tree.rpt]
spares_to_working_leaves [report_file cts_spare_leaves.rpt]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs on the register tree
# Each SRAM clock pin is hung on the register leaf near it that brings it nearest the mean register
# arrival. Upper nets are left alone, because a new branch there slows every register behind it.
set balance {}
set leaves [leaf_nets [tree_nets clk]]
foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    lappend balance [list $name {*}[hang_on_tree $iterm [get_pins $name/clk] $leaves slow $tap_tries]]
}

# port budgets follow the tree
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair
# Core port nets cross the edge channel straight to the partition pins, and no rows lie near them. A
# repair buffer would stand in the spine and take such a net 150 um round, so they are left alone.
set_dont_touch [get_nets -of_objects [get_ports core_*]]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts_check.rpt]

# figures
estimate_parasitics -placement
report_timing_figures cts
report_clock_figures cts $balance $interim_views
report_enable_tree [report_file cts_scan_enable.rpt]

save_stage
