module spm_partition
  import spm_pkg::*;
#(
  parameter int NUM_BANKS = BANKS_DEFAULT,
  localparam int BANK_W = $clog2(NUM_BANKS),
  localparam int AW = BANK_W + ROW_W,
  localparam int UP_W = WORD_W + STRB_W + AW + TAG_W,
  localparam int DN_W = TOKEN_W + AW + STRB_W + WORD_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  // scan is stitched after placement, so these are not read here
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     scan_en,
  input  logic [PART_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_CHAINS-1:0]   scan_out,

  input  logic [CORES-1:0]         core_req_valid,
  output logic [CORES-1:0]         core_req_ready,
  input  logic [CORES-1:0]         core_req_write,
  input  logic [CORES*AW-1:0]      core_req_addr,
  input  logic [CORES*WORD_W-1:0]  core_req_wdata,
  input  logic [CORES*STRB_W-1:0]  core_req_strb,
  output logic [CORES-1:0]         core_rsp_valid,
  output logic [CORES*WORD_W-1:0]  core_rsp_rdata,

  output logic                     up_valid,
  output logic [UP_W-1:0]          up_data,
  input  logic                     up_credit,

  input  logic                     dn_valid,
  input  logic [DN_W-1:0]          dn_data,
  output logic                     dn_credit,
  input  logic [TOKEN_W-1:0]       dn_wmark,

  input  logic                     ret_valid,
  input  logic [TOKEN_W-1:0]       ret_token,
  input  logic [TAG_W-1:0]         ret_tag
);

  logic reset_n_q;

  logic [CORES-1:0]                     head_valid;
  logic [CORES-1:0]                     head_write;
  logic [CORES-1:0][AW-1:0]             head_addr;
  logic [CORES-1:0][WORD_W-1:0]         head_wdata;
  logic [CORES-1:0][STRB_W-1:0]         head_strb;
  logic [CORES-1:0]                     head_pop;
  logic [CORES-1:0]                     rsp_valid;
  logic [CORES-1:0][WORD_W-1:0]         rsp_rdata;

  logic                                 store_blocked;
  logic                                 store_push;
  logic [AW-1:0]                        store_addr;
  logic [STRB_W-1:0]                    store_strb;
  logic [WORD_W-1:0]                    store_wdata;
  logic [TAG_W-1:0]                     store_tag;
  logic                                 pending_full;
  logic                                 uplink_full;

  logic [NUM_BANKS-1:0]                 bank_core_ok;
  logic [NUM_BANKS-1:0]                 bank_valid;
  logic [NUM_BANKS-1:0]                 bank_write;
  logic [NUM_BANKS-1:0][ROW_W-1:0]      bank_row;
  logic [NUM_BANKS-1:0]                 bank_store;
  logic [ROW_W-1:0]                     store_row;
  logic [CORES-1:0]                     next_store;
  logic [NUM_BANKS-1:0][WORD_W-1:0]     bank_rdata;

  logic [NUM_BANKS-1:0]                 dist_valid;
  logic [TOKEN_W-1:0]                   dist_token;
  logic [ROW_W-1:0]                     dist_row;
  logic [STRB_W-1:0]                    dist_strb;
  logic [WORD_W-1:0]                    dist_wdata;
  logic [NUM_BANKS-1:0]                 bank_room;

  logic [TOKEN_W-1:0]                   wmark;
  logic                                 path_valid;
  logic [TOKEN_W-1:0]                   path_token;
  logic [NUM_BANKS-1:0]                 queue_valid;
  logic [NUM_BANKS-1:0][TOKEN_W-1:0]    queue_token;
  logic [NUM_BANKS-1:0][ROW_W-1:0]      merge_row;
  logic [NUM_BANKS-1:0][STRB_W-1:0]     merge_strb;
  logic                                 load_valid;
  logic [TOKEN_W-1:0]                   load_token;
  logic [NUM_BANKS-1:0]                 queue_push;
  logic [NUM_BANKS-1:0]                 queue_pop;
  logic [NUM_BANKS-1:0][QUEUE_COUNT_W-1:0] queue_count_next;
  logic [NUM_BANKS-1:0]                 merge_wait;
  logic                                 pending_head_known;
  logic [TOKEN_W-1:0]                   pending_head_token;
  logic [NUM_BANKS-1:0]                 pending_head_bank;

  // reset register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core ports
  for (genvar c = 0; c < CORES; c++) begin : g_port
    spm_core_port #(
      .AW (AW)
    ) u_port (
      .clk            (clk),
      .rst_n          (reset_n_q),
      .core_req_valid (core_req_valid[c]),
      .core_req_ready (core_req_ready[c]),
      .core_req_write (core_req_write[c]),
      .core_req_addr  (core_req_addr[c*AW +: AW]),
      .core_req_wdata (core_req_wdata[c*WORD_W +: WORD_W]),
      .core_req_strb  (core_req_strb[c*STRB_W +: STRB_W]),
      .core_rsp_valid (core_rsp_valid[c]),
      .core_rsp_rdata (core_rsp_rdata[c*WORD_W +: WORD_W]),
      .head_valid     (head_valid[c]),
      .head_write     (head_write[c]),
      .head_addr      (head_addr[c]),
      .head_wdata     (head_wdata[c]),
      .head_strb      (head_strb[c]),
      .head_pop       (head_pop[c]),
      .next_store     (next_store[c]),
      .rsp_valid      (rsp_valid[c]),
      .rsp_rdata      (rsp_rdata[c])
    );
  end

  // crossbar
  assign store_blocked = pending_full | uplink_full;

  spm_port_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .head_valid    (head_valid),
    .head_write    (head_write),
    .head_addr     (head_addr),
    .head_wdata    (head_wdata),
    .head_strb     (head_strb),
    .head_pop      (head_pop),
    .next_store    (next_store),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .store_blocked (store_blocked),
    .store_push    (store_push),
    .store_addr    (store_addr),
    .store_strb    (store_strb),
    .store_wdata   (store_wdata),
    .bank_core_ok  (bank_core_ok),
    .bank_valid    (bank_valid),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_store    (bank_store),
    .store_row     (store_row),
    .bank_rdata    (bank_rdata)
  );

  // banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    spm_bank u_bank (
      .clk                (clk),
      .rst_n              (reset_n_q),
      .core_ok            (bank_core_ok[b]),
      .core_valid         (bank_valid[b]),
      .core_write         (bank_write[b]),
      .core_row           (bank_row[b]),
      .store_target       (bank_store[b]),
      .store_row          (store_row),
      .core_strb          (store_strb),
      .core_wdata         (store_wdata),
      .rdata              (bank_rdata[b]),
      .dist_valid         (dist_valid[b]),
      .dist_token         (dist_token),
      .dist_row           (dist_row),
      .dist_strb          (dist_strb),
      .dist_wdata         (dist_wdata),
      .dist_room          (bank_room[b]),
      .merge_row          (merge_row[b]),
      .pending_strb       (merge_strb[b]),
      .queue_push         (queue_push[b]),
      .queue_pop          (queue_pop[b]),
      .queue_count_next   (queue_count_next[b]),
      .merge_wait         (merge_wait[b]),
      .pending_head_known (pending_head_known),
      .pending_head_token (pending_head_token),
      .pending_head_here  (pending_head_bank[b]),
      .queue_valid        (queue_valid[b]),
      .queue_token        (queue_token[b])
    );
  end

  // pending table
  spm_pending #(
    .NUM_BANKS (NUM_BANKS)
  ) u_pending (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .push_valid  (store_push),
    .push_bank   (store_addr[BANK_W-1:0]),
    .push_row    (store_addr[AW-1:BANK_W]),
    .push_strb   (store_strb),
    .push_tag    (store_tag),
    .full        (pending_full),
    .ret_valid   (ret_valid),
    .ret_token   (ret_token),
    .ret_tag     (ret_tag),
    .wmark       (wmark),
    .path_valid  (path_valid),
    .path_token  (path_token),
    .queue_valid (queue_valid),
    .queue_token (queue_token),
    .merge_row   (merge_row),
    .merge_strb  (merge_strb),
    .load_valid  (load_valid),
    .load_token  (load_token),
    .dist_valid  (|dist_valid),
    .queue_push  (queue_push),
    .queue_pop   (queue_pop),
    .queue_count_next (queue_count_next),
    .merge_wait  (merge_wait),
    .head_known  (pending_head_known),
    .head_token  (pending_head_token),
    .head_bank   (pending_head_bank)
  );

  // up-link
  spm_uplink #(
    .UP_W (UP_W)
  ) u_uplink (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .push_valid (store_push),
    .push_data  ({store_tag, store_addr, store_strb, store_wdata}),
    .full       (uplink_full),
    .up_valid   (up_valid),
    .up_data    (up_data),
    .up_credit  (up_credit)
  );

  // down-link
  spm_dn_dist #(
    .NUM_BANKS (NUM_BANKS)
  ) u_dn_dist (
    .clk        (clk),
    .rst_n      (reset_n_q),
    .dn_valid   (dn_valid),
    .dn_data    (dn_data),
    .dn_credit  (dn_credit),
    .dn_wmark   (dn_wmark),
    .bank_room  (bank_room),
    .dist_valid (dist_valid),
    .dist_token (dist_token),
    .dist_row   (dist_row),
    .dist_strb  (dist_strb),
    .dist_wdata (dist_wdata),
    .load_valid (load_valid),
    .load_token (load_token),
    .wmark      (wmark),
    .path_valid (path_valid),
    .path_token (path_token)
  );

endmodule
