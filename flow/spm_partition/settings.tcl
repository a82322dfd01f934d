# floorplan
# Routed standard-cell area over synthesized, 9,973 over 7,614 um2 in the routed build of
# commit 09df935.
# The width moves in steps of 0.432 um and the height in steps of 2.16 um, so the aim of 63.4%
# takes the steps that keep the die within its 35,000 um2 with room on either side; the next wider
# ones read 62.9% and 35,273 um2.
set core_utilization 0.634
set cell_growth 1.31
set core_aspect 1.4
set core_margin_x 0.864
set core_margin_y 1.08
set width_step 0.432
set height_step 2.16
set site_name asap7sc7p5t
set macro_master fakeram_256x64
set split_columns 6
set macro_halo 1.08
set stack_gap 2.16
set pin_edge_clearance 0.3
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# M5 straps come in VDD and VSS pairs 0.384 um apart, at four times the SRAM's 0.768 um supply
# bar pitch.
set strap_width 0.12
set strap_spacing 0.264
set strap_pitch 3.072
set strap_offset 1.212
# length of the supply pin pieces, equal to the top's M6 pitch over the partitions
set pin_piece 5.4

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 1
set core_port_pattern core_*
set link_port_patterns {up_* dn_* ret_* clk rst_n scan_*}
set cores_per_partition 4

# routing
set signal_layers M2-M5
set top_routing_layer M5

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 2
set synchronizer_first_stage {*first_q*}

# placement
set place_density 0.68
# strip beside the link pins that holds the link's port registers
set link_register_ports {up_* dn_* ret_*}
set link_register_strip 6.0
set link_register_margin 2.0

# core inputs
# The top adds OCV on its clock tree and the port buffer to the core inputs' paths, so their setup
# repair aims at an arrival this much later than the budget of the SDC.
set core_setup_margin 40.0
set core_input_ports {core_req_valid* core_req_write* core_req_addr* core_req_wdata* core_req_strb*}
set dist_register_pattern {u_dn_dist.dist_*}
set dist_register_box 14.0
set bank_data_pin {wd_in[0]}
set spare_tile 30.0
set spare_grid rows
set spare_margin 1.0
set spare_strip 4.0
set spare_share 0.03
set grant_logic_pattern {*u_bank.core_ok_q*}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_members {
    SDFHx1_ASAP7_75t_L 4
    NAND2x1_ASAP7_75t_R 4
    NOR2x1_ASAP7_75t_R 4
    NAND3x1_ASAP7_75t_R 2
    NOR3x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 2
    OAI21x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2
    AO22x1_ASAP7_75t_R 2
    OA22x2_ASAP7_75t_R 2
    MAJx2_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 2
    OR2x2_ASAP7_75t_R 2
    XOR2x2_ASAP7_75t_R 2
    INVx2_ASAP7_75t_R 4
    BUFx2_ASAP7_75t_R 2
}
