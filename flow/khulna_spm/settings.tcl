# floorplan
set die_aspect 1.1
set edge_channel 4.86
set middle_channel 9.72
set partition_master spm_partition
set partition_orientations {u_part0 {north west R0} u_part1 {north east MY} u_part2 {south west MX} u_part3 {south east R180}}
set partition_halo 1.08
set spine_margin_y 2.16
set row_height 0.27
set site_width 0.054
set site_name asap7sc7p5t
set macro_master fakeram7_256x32
set macro_halo 1.08
set macro_gap 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# M6 pitch over the partitions, equal to the length of the partition's supply pin pieces
set partition_m6_pitch 5.4
# powers in W for the drop analysis: a partition's on the workload at TT in the release 1.1 sign-off,
# and a 256x32 SRAM's as the specification takes it
set partition_power 0.1401
set macro_power 0.002

# pins
set core_port_pattern core_*
set core_pin_layer M4
set edge_pin_layer M5
set edge_pin_step 0.096
set spine_strap_clearance 0.12
set north_port_patterns {fill_credit_out* fill_in_valid fill_in_data* fill_in_side*}
set south_port_patterns {ring_in_* ring_out_* clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out* fill_rst_n
                         fill_out_valid fill_out_data* fill_out_side* fill_credit_in*}

# through-bus stages
set fill_stage_band 30.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set inner_strip 20.0
set link_layers M5-M6
set bundle_layers M5-M7
set bundle_length 100.0

# scan
set scan_enable_port scan_en
set clk_chains {8 9}
set ring_chain 10
set scan_band 2.16
set synchronizer_first_stage {*first_q*}

# placement
set place_density 0.55
set spare_tile 30.0
set spare_grid die
set spare_margin 1.0
set spare_strip 4.0
set spare_share 0.03
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flop_reach 30.0
# The spine's 66 squares of 30 um take a group each, so a group holds no three-input gate, to keep
# the spares near 3% of the routed cells.
set spare_members {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    INVx2_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
}
set status_register_pattern {*u_status*}

# clock tree
set clock_rc_layer M5
set clock_max_skew 30.0
set sram_clock_buffer BUFx8_ASAP7_75t_R
set tap_tries 10
# Port registers, and the partitions' registers through their views' latency, must lie within
# this window of the mean register arrival.
set port_register_window 40.7
# clock gates of port registers further than this from the mean are hung anew, up to gate_rounds
set port_register_target 30.0
set gate_rounds 6
# The core inputs reach a partition's pins through the edge channel and the port buffer, 35 ps
# more than their budget, while its core outputs keep about 85 ps at SS. This cell in front of each
# partition's clock pin clocks the partition's registers about 20 ps later at SS.
set partition_clock_lag_cell BUFx2_ASAP7_75t_SL
set ideal_clock_pin_load 100.0
set partition_clock_pin_load 5.0
set hold_margin 10.0
# setup slack that the repair on routed wires aims for
set repair_setup_margin 10.0

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# core port buffers
# SLVT, because the core inputs into the partitions' valid pins are the top's tightest paths and the
# nets on both sides of a port buffer are kept from repair
set port_buffer_cell BUFx2_ASAP7_75t_SL
# Each core port gets a buffer in a band of rows along its edge channel, from this far off the die
# edge to the partition's halo. Only the port buffers and the channel's spare groups stand there.
set channel_row_margin 0.216
# A channel's square of 30 um holds about 100 um2 of rows and a small group.
set channel_spare_members {
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R 1
    INVx2_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
}

# power grid
# M5 straps of the spine and of each edge channel, as VDD and VSS pairs
set spine_strap_width 0.12
set spine_strap_spacing 0.072
set spine_strap_pitch 5.4
set spine_strap_offset 0.3
