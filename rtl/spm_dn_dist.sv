module spm_dn_dist
  import spm_pkg::*;
#(
  parameter int NUM_BANKS = BANKS_DEFAULT,
  parameter int BANK_W = $clog2(NUM_BANKS),
  parameter int AW = BANK_W + ROW_W,
  parameter int DN_W = TOKEN_W + AW + STRB_W + WORD_W
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 dn_valid,
  input  logic [DN_W-1:0]      dn_data,
  output logic                 dn_credit,
  input  logic [TOKEN_W-1:0]   dn_wmark,

  input  logic [NUM_BANKS-1:0] bank_room,
  output logic [NUM_BANKS-1:0] dist_valid,
  output logic [TOKEN_W-1:0]   dist_token,
  output logic [ROW_W-1:0]     dist_row,
  output logic [STRB_W-1:0]    dist_strb,
  output logic [WORD_W-1:0]    dist_wdata,
  output logic                 load_valid,
  output logic [TOKEN_W-1:0]   load_token,

  output logic [TOKEN_W-1:0]   wmark,
  output logic                 path_valid,
  output logic [TOKEN_W-1:0]   path_token
);

  localparam int DEPTH = DN_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                              in_valid_q;
  logic [DN_W-1:0]                   in_data_q;
  logic [TOKEN_W-1:0]                wmark_q;
  logic [DEPTH-1:0][DN_W-1:0]        buffer_q;
  logic [POINTER_W-1:0]              read_pointer_q;
  logic [POINTER_W-1:0]              write_pointer_q;
  logic [COUNT_W-1:0]                count_q;
  logic [NUM_BANKS-1:0]              dist_valid_q;
  logic [TOKEN_W-1:0]                dist_token_q;
  logic [ROW_W-1:0]                  dist_row_q;
  logic [STRB_W-1:0]                 dist_strb_q;
  logic [WORD_W-1:0]                 dist_wdata_q;
  logic                              credit_q;

  logic            buffer_empty;
  logic            source_valid;
  logic [DN_W-1:0] buffer_head;
  logic [DN_W-1:0] source_data;
  logic [BANK_W-1:0] source_bank;
  logic            take;
  logic            buffer_push;
  logic            buffer_pop;

  // down-link input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= dn_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= dn_data;
    wmark_q <= dn_wmark;
  end

  // input buffer, bypassed when empty
  assign buffer_empty = count_q == '0;
  assign source_valid = buffer_empty ? in_valid_q : 1'b1;
  always_comb begin
    buffer_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer_q == POINTER_W'(e)) begin
        buffer_head = buffer_q[e];
      end
    end
  end

  assign source_data = buffer_empty ? in_data_q : buffer_head;
  assign source_bank = source_data[STRB_W + WORD_W +: BANK_W];
  assign take = source_valid & bank_room[source_bank];
  assign buffer_pop = take & !buffer_empty;
  assign buffer_push = in_valid_q & !(take & buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (buffer_pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      if (buffer_push) begin
        write_pointer_q <= (write_pointer_q == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_W'(buffer_push) - COUNT_W'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_q[write_pointer_q] <= in_data_q;
    end
  end

  // distribution register, one write a cycle in token order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid_q <= '0;
      credit_q <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        dist_valid_q[b] <= take & (source_bank == BANK_W'(b));
      end
      credit_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      dist_token_q <= source_data[DN_W-1 -: TOKEN_W];
      dist_row_q <= source_data[STRB_W + WORD_W + BANK_W +: ROW_W];
      dist_strb_q <= source_data[WORD_W +: STRB_W];
      dist_wdata_q <= source_data[WORD_W-1:0];
    end
  end

  assign dist_valid = dist_valid_q;
  assign dist_token = dist_token_q;
  assign dist_row = dist_row_q;
  assign dist_strb = dist_strb_q;
  assign dist_wdata = dist_wdata_q;
  assign dn_credit = credit_q;

  // write entering the distribution register, for the pending table's rule-2 mark
  assign load_valid = take;
  assign load_token = source_data[DN_W-1 -: TOKEN_W];

  // oldest write still on the way to a bank queue
  assign wmark = wmark_q;
  assign path_valid = (|dist_valid_q) | source_valid;
  assign path_token = (|dist_valid_q) ? dist_token_q : source_data[DN_W-1 -: TOKEN_W];

endmodule
