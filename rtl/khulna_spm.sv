module khulna_spm
  import spm_pkg::*;
#(
  parameter int NUM_BANKS = BANKS_DEFAULT,
  localparam int AW = $clog2(NUM_BANKS) + ROW_W,
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + TOP_CHAINS,
  localparam int CORE_COUNT = PARTS * CORES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  input  logic                               fill_rst_n,
  input  logic                               scan_en,
  // top chains are stitched after placement, so their inputs are not read here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]             scan_out,

  input  logic [CORE_COUNT-1:0]              core_req_valid,
  output logic [CORE_COUNT-1:0]              core_req_ready,
  input  logic [CORE_COUNT-1:0]              core_req_write,
  input  logic [CORE_COUNT*AW-1:0]           core_req_addr,
  input  logic [CORE_COUNT*WORD_W-1:0]       core_req_wdata,
  input  logic [CORE_COUNT*STRB_W-1:0]       core_req_strb,
  output logic [CORE_COUNT-1:0]              core_rsp_valid,
  output logic [CORE_COUNT*WORD_W-1:0]       core_rsp_rdata,

  input  logic                               fill_in_valid,
  input  logic [FILL_DATA_W-1:0]             fill_in_data,
  input  logic [FILL_SIDE_W-1:0]             fill_in_side,
  output logic [FILL_CREDIT_W-1:0]           fill_credit_out,
  output logic                               fill_out_valid,
  output logic [FILL_DATA_W-1:0]             fill_out_data,
  output logic [FILL_SIDE_W-1:0]             fill_out_side,
  input  logic [FILL_CREDIT_W-1:0]           fill_credit_in,

  input  logic                               ring_in_valid,
  input  logic [RING_W-1:0]                  ring_in_data,
  output logic                               ring_out_valid,
  output logic [RING_W-1:0]                  ring_out_data
);

  localparam int UP_W = WORD_W + STRB_W + AW + TAG_W;
  localparam int DN_W = TOKEN_W + AW + STRB_W + WORD_W;

  // fabric reset tree
  logic             reset_sync_n;
  logic             reset_tree_n;
  logic [PARTS-1:0] partition_rst_n;
  logic [PARTS-1:0] lookup_rst_n;
  logic             fabric_rst_n;

  spm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_tree_n <= reset_sync_n;
    partition_rst_n <= {PARTS{reset_tree_n}};
    lookup_rst_n <= {PARTS{reset_tree_n}};
    fabric_rst_n <= reset_tree_n;
  end

  // ring reset tree
  logic ring_reset_sync_n;
  logic ring_reset_n;

  spm_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_sync_n (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
  end

  // partitions
  logic [PARTS-1:0]                  up_valid;
  logic [PARTS-1:0][UP_W-1:0]        up_data;
  logic [PARTS-1:0]                  up_credit;
  logic [PARTS-1:0]                  dn_valid;
  logic [PARTS-1:0][DN_W-1:0]        dn_data;
  logic [PARTS-1:0]                  dn_credit;
  logic [PARTS-1:0][TOKEN_W-1:0]     dn_wmark;
  logic [PARTS-1:0]                  ret_valid;
  logic [PARTS-1:0][TOKEN_W-1:0]     ret_token;
  logic [PARTS-1:0][TAG_W-1:0]       ret_tag;

  spm_partition u_part0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .core_req_valid (core_req_valid[0*CORES +: CORES]),
    .core_req_ready (core_req_ready[0*CORES +: CORES]),
    .core_req_write (core_req_write[0*CORES +: CORES]),
    .core_req_addr  (core_req_addr[0*CORES*AW +: CORES*AW]),
    .core_req_wdata (core_req_wdata[0*CORES*WORD_W +: CORES*WORD_W]),
    .core_req_strb  (core_req_strb[0*CORES*STRB_W +: CORES*STRB_W]),
    .core_rsp_valid (core_rsp_valid[0*CORES +: CORES]),
    .core_rsp_rdata (core_rsp_rdata[0*CORES*WORD_W +: CORES*WORD_W]),
    .up_valid       (up_valid[0]),
    .up_data        (up_data[0]),
    .up_credit      (up_credit[0]),
    .dn_valid       (dn_valid[0]),
    .dn_data        (dn_data[0]),
    .dn_credit      (dn_credit[0]),
    .dn_wmark       (dn_wmark[0]),
    .ret_valid      (ret_valid[0]),
    .ret_token      (ret_token[0]),
    .ret_tag        (ret_tag[0])
  );

  spm_partition u_part1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .core_req_valid (core_req_valid[1*CORES +: CORES]),
    .core_req_ready (core_req_ready[1*CORES +: CORES]),
    .core_req_write (core_req_write[1*CORES +: CORES]),
    .core_req_addr  (core_req_addr[1*CORES*AW +: CORES*AW]),
    .core_req_wdata (core_req_wdata[1*CORES*WORD_W +: CORES*WORD_W]),
    .core_req_strb  (core_req_strb[1*CORES*STRB_W +: CORES*STRB_W]),
    .core_rsp_valid (core_rsp_valid[1*CORES +: CORES]),
    .core_rsp_rdata (core_rsp_rdata[1*CORES*WORD_W +: CORES*WORD_W]),
    .up_valid       (up_valid[1]),
    .up_data        (up_data[1]),
    .up_credit      (up_credit[1]),
    .dn_valid       (dn_valid[1]),
    .dn_data        (dn_data[1]),
    .dn_credit      (dn_credit[1]),
    .dn_wmark       (dn_wmark[1]),
    .ret_valid      (ret_valid[1]),
    .ret_token      (ret_token[1]),
    .ret_tag        (ret_tag[1])
  );

  spm_partition u_part2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .core_req_valid (core_req_valid[2*CORES +: CORES]),
    .core_req_ready (core_req_ready[2*CORES +: CORES]),
    .core_req_write (core_req_write[2*CORES +: CORES]),
    .core_req_addr  (core_req_addr[2*CORES*AW +: CORES*AW]),
    .core_req_wdata (core_req_wdata[2*CORES*WORD_W +: CORES*WORD_W]),
    .core_req_strb  (core_req_strb[2*CORES*STRB_W +: CORES*STRB_W]),
    .core_rsp_valid (core_rsp_valid[2*CORES +: CORES]),
    .core_rsp_rdata (core_rsp_rdata[2*CORES*WORD_W +: CORES*WORD_W]),
    .up_valid       (up_valid[2]),
    .up_data        (up_data[2]),
    .up_credit      (up_credit[2]),
    .dn_valid       (dn_valid[2]),
    .dn_data        (dn_data[2]),
    .dn_credit      (dn_credit[2]),
    .dn_wmark       (dn_wmark[2]),
    .ret_valid      (ret_valid[2]),
    .ret_token      (ret_token[2]),
    .ret_tag        (ret_tag[2])
  );

  spm_partition u_part3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .core_req_valid (core_req_valid[3*CORES +: CORES]),
    .core_req_ready (core_req_ready[3*CORES +: CORES]),
    .core_req_write (core_req_write[3*CORES +: CORES]),
    .core_req_addr  (core_req_addr[3*CORES*AW +: CORES*AW]),
    .core_req_wdata (core_req_wdata[3*CORES*WORD_W +: CORES*WORD_W]),
    .core_req_strb  (core_req_strb[3*CORES*STRB_W +: CORES*STRB_W]),
    .core_rsp_valid (core_rsp_valid[3*CORES +: CORES]),
    .core_rsp_rdata (core_rsp_rdata[3*CORES*WORD_W +: CORES*WORD_W]),
    .up_valid       (up_valid[3]),
    .up_data        (up_data[3]),
    .up_credit      (up_credit[3]),
    .dn_valid       (dn_valid[3]),
    .dn_data        (dn_data[3]),
    .dn_credit      (dn_credit[3]),
    .dn_wmark       (dn_wmark[3]),
    .ret_valid      (ret_valid[3]),
    .ret_token      (ret_token[3]),
    .ret_tag        (ret_tag[3])
  );

  // top scan chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // lookup units
  logic [PARTS-1:0]                  lookup_hold;
  logic [PARTS-1:0]                  lookup_idle;
  logic                              sram_write;
  logic                              sram_read;
  logic [ROW_W-1:0]                  sram_index;
  logic [SUB_W-1:0]                  sram_wdata;
  logic [SUB_W-1:0]                  sram_rdata;
  logic [PARTS-1:0]                  head_valid;
  logic [PARTS-1:0][PARTS-1:0]       head_dest;
  logic [PARTS-1:0][UP_W-1:0]        head_data;
  logic [PARTS-1:0][TAG_W-1:0]       head_tag;
  logic [PARTS-1:0]                  stamp;

  for (genvar p = 0; p < PARTS; p++) begin : g_lookup
    // verilator lint_off UNUSEDSIGNAL
    logic [SUB_W-1:0] replica_rdata;
    // verilator lint_on UNUSEDSIGNAL

    spm_lookup #(.NUM_BANKS(NUM_BANKS), .SOURCE(p)) u_lookup (
      .clk        (clk),
      .rst_n      (lookup_rst_n[p]),
      .up_valid   (up_valid[p]),
      .up_data    (up_data[p]),
      .up_credit  (up_credit[p]),
      .hold       (lookup_hold[p]),
      .sram_write (sram_write),
      .sram_read  (sram_read && p == 0),
      .sram_index (sram_index),
      .sram_wdata (sram_wdata),
      .sram_rdata (replica_rdata),
      .head_valid (head_valid[p]),
      .head_dest  (head_dest[p]),
      .head_data  (head_data[p]),
      .stamp      (stamp[p]),
      .idle       (lookup_idle[p])
    );

    assign head_tag[p] = head_data[p][UP_W-1 -: TAG_W];

    // ring reads use replica 0 only
    if (p == 0) begin : g_ring_replica
      assign sram_rdata = replica_rdata;
    end
  end

  // sequencer and crossbar
  logic [PARTS-1:0][TOKEN_W-1:0]     stamp_token;
  logic [PARTS-1:0]                  dest_space;
  logic [TOKEN_W-1:0]                next_token;
  logic [PARTS-1:0]                  fifo_full;
  logic [6:0]                        window_occupancy;
  logic                              window_full;

  spm_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .head_valid       (head_valid),
    .head_dest        (head_dest),
    .head_tag         (head_tag),
    .stamp            (stamp),
    .stamp_token      (stamp_token),
    .dest_space       (dest_space),
    .dn_wmark         (dn_wmark),
    .next_token       (next_token),
    .ret_valid        (ret_valid),
    .ret_token        (ret_token),
    .ret_tag          (ret_tag),
    .window_occupancy (window_occupancy),
    .window_full      (window_full)
  );

  spm_xbar #(.NUM_BANKS(NUM_BANKS)) u_xbar (
    .clk         (clk),
    .rst_n       (fabric_rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_dest   (head_dest),
    .stamp       (stamp),
    .stamp_token (stamp_token),
    .next_token  (next_token),
    .dest_space  (dest_space),
    .fifo_full   (fifo_full),
    .dn_valid    (dn_valid),
    .dn_data     (dn_data),
    .dn_wmark    (dn_wmark),
    .dn_credit   (dn_credit)
  );

  // register ring and status
  logic                 drain_waited;
  logic                 status_load;
  logic                 status_clear;
  logic [STATUS_W-1:0]  status_clear_mask;
  logic [STATUS_W-1:0]  status_capture;

  spm_ring u_ring (
    .clk               (clk),
    .rst_n             (fabric_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .lookup_hold       (lookup_hold),
    .lookup_idle       (lookup_idle),
    .sram_write        (sram_write),
    .sram_read         (sram_read),
    .sram_index        (sram_index),
    .sram_wdata        (sram_wdata),
    .sram_rdata        (sram_rdata),
    .drain_waited      (drain_waited),
    .status_load       (status_load),
    .status_clear      (status_clear),
    .status_clear_mask (status_clear_mask),
    .status_capture    (status_capture)
  );

  spm_status u_status (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .window_occupancy (window_occupancy),
    .window_full      (window_full),
    .fifo_full        (fifo_full),
    .drain_waited     (drain_waited),
    .load             (status_load),
    .clear            (status_clear),
    .clear_mask       (status_clear_mask),
    .capture          (status_capture)
  );

  // through-bus
  spm_fill_pipe u_fill_pipe (
    .clk             (clk),
    .fill_rst_n      (fill_rst_n),
    .scan_en         (scan_en),
    .fill_in_valid   (fill_in_valid),
    .fill_in_data    (fill_in_data),
    .fill_in_side    (fill_in_side),
    .fill_credit_out (fill_credit_out),
    .fill_out_valid  (fill_out_valid),
    .fill_out_data   (fill_out_data),
    .fill_out_side   (fill_out_side),
    .fill_credit_in  (fill_credit_in)
  );

endmodule
