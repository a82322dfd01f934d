module spm_sequencer
  import spm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [PARTS-1:0]                 head_valid,
  input  logic [PARTS-1:0][PARTS-1:0]      head_dest,
  input  logic [PARTS-1:0][TAG_W-1:0]      head_tag,
  output logic [PARTS-1:0]                 stamp,
  output logic [PARTS-1:0][TOKEN_W-1:0]    stamp_token,

  input  logic [PARTS-1:0]                 dest_space,
  input  logic [PARTS-1:0][TOKEN_W-1:0]    dn_wmark,
  output logic [TOKEN_W-1:0]               next_token,

  output logic [PARTS-1:0]                 ret_valid,
  output logic [PARTS-1:0][TOKEN_W-1:0]    ret_token,
  output logic [PARTS-1:0][TAG_W-1:0]      ret_tag,

  output logic [6:0]                       window_occupancy,
  output logic                             window_full
);

  localparam int SPAN_W = 7;
  localparam int LIMIT_COUNT = 2 * PARTS;

  logic [1:0]                          priority_first;
  logic [PARTS-1:0][TOKEN_W-1:0]       token_ahead;

  // room[j]: the window has room for a j-th stamp in this cycle
  logic [PARTS-1:0] room;

  logic [PARTS-1:0] blocked;

  always_comb begin
    for (int i = 0; i < PARTS; i++) begin
      blocked[i] = |(head_dest[i] & ~dest_space);
    end
  end

  // stamp chains
  // one chain is built for every priority order and the register picks one at the end,
  // which keeps the rotation out of the chain
  logic [PARTS-1:0][PARTS-1:0]        chain_stamp;
  logic [PARTS-1:0][PARTS-1:0][1:0]   chain_rank;
  logic [PARTS-1:0][2:0]              chain_count;

  always_comb begin
    for (int first = 0; first < PARTS; first++) begin
      logic [PARTS-1:0] taken;
      logic [2:0] count;
      taken = '0;
      count = '0;
      chain_stamp[first] = '0;
      chain_rank[first] = '0;
      for (int k = 0; k < PARTS; k++) begin
        int i;
        i = (first + k) % PARTS;
        chain_rank[first][i] = count[1:0];
        chain_stamp[first][i] = head_valid[i] && !blocked[i] && !(|(head_dest[i] & taken)) && room[count[1:0]];
        if (chain_stamp[first][i]) begin
          taken = taken | head_dest[i];
          count = count + 3'd1;
        end
      end
      chain_count[first] = count;
    end
  end

  logic [2:0] stamp_count;

  always_comb begin
    stamp = chain_stamp[priority_first];
    stamp_count = chain_count[priority_first];
    for (int i = 0; i < PARTS; i++) begin
      stamp_token[i] = token_ahead[chain_rank[priority_first][i]];
    end
  end

  assign next_token = token_ahead[0];

  // token counter
  // next_token + k is kept for every rank, so a stamp needs only a select
  logic [LIMIT_COUNT-1:0][TOKEN_W-1:0] token_sum;

  always_comb begin
    for (int j = 0; j < PARTS; j++) begin
      token_sum[j] = token_ahead[j];
      token_sum[j + PARTS] = token_ahead[j] + TOKEN_W'(PARTS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PARTS; k++) begin
        token_ahead[k] <= TOKEN_W'(k);
      end
    end else begin
      for (int k = 0; k < PARTS; k++) begin
        for (int c = 0; c <= PARTS; c++) begin
          if (int'(stamp_count) == c) begin
            token_ahead[k] <= token_sum[c + k];
          end
        end
      end
    end
  end

  // rotating priority
  // a head that holds top priority keeps it until it is stamped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_first <= '0;
    end else if (!(head_valid[priority_first] && !stamp[priority_first])) begin
      priority_first <= priority_first + 2'd1;
    end
  end

  // token window
  // the spans use the registered watermarks, so pops of the last cycle count one cycle late;
  // the stamps of this cycle are added back by the room index
  logic [PARTS-1:0][SPAN_W-1:0] span;
  logic [LIMIT_COUNT-1:0]       limit_next;

  always_comb begin
    for (int q = 0; q < PARTS; q++) begin
      span[q] = SPAN_W'(next_token) - SPAN_W'(dn_wmark[q]);
    end
    for (int m = 0; m < LIMIT_COUNT; m++) begin
      limit_next[m] = 1'b1;
      for (int q = 0; q < PARTS; q++) begin
        if (span[q] > SPAN_W'(WINDOW_MAX - 1 - m)) begin
          limit_next[m] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= '1;
    end else begin
      for (int j = 0; j < PARTS; j++) begin
        room[j] <= 1'b0;
        for (int c = 0; c <= PARTS; c++) begin
          if (int'(stamp_count) == c) begin
            room[j] <= limit_next[j + c];
          end
        end
      end
    end
  end

  // token return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= stamp;
    end
  end

  always_ff @(posedge clk) begin
    ret_token <= stamp_token;
    ret_tag <= head_tag;
  end

  // window occupancy for the status register
  logic [PARTS-1:0][SPAN_W-1:0] span_q;
  logic [SPAN_W-1:0]            occupancy_next;

  always_ff @(posedge clk) begin
    span_q <= span;
  end

  always_comb begin
    occupancy_next = '0;
    for (int q = 0; q < PARTS; q++) begin
      if (span_q[q] > occupancy_next) begin
        occupancy_next = span_q[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_occupancy <= '0;
      window_full <= 1'b0;
    end else begin
      window_occupancy <= occupancy_next;
      window_full <= occupancy_next >= SPAN_W'(WINDOW_MAX);
    end
  end

endmodule
