module spm_xbar
  import spm_pkg::*;
#(
  parameter int NUM_BANKS = BANKS_DEFAULT,
  localparam int AW = $clog2(NUM_BANKS) + ROW_W,
  localparam int UP_W = WORD_W + STRB_W + AW + TAG_W,
  localparam int DN_W = TOKEN_W + AW + STRB_W + WORD_W
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [PARTS-1:0]                head_valid,
  input  logic [PARTS-1:0][UP_W-1:0]      head_data,
  input  logic [PARTS-1:0][PARTS-1:0]     head_dest,
  input  logic [PARTS-1:0]                stamp,
  input  logic [PARTS-1:0][TOKEN_W-1:0]   stamp_token,
  input  logic [TOKEN_W-1:0]              next_token,

  output logic [PARTS-1:0]                dest_space,
  output logic [PARTS-1:0]                fifo_full,

  output logic [PARTS-1:0]                dn_valid,
  output logic [PARTS-1:0][DN_W-1:0]      dn_data,
  output logic [PARTS-1:0][TOKEN_W-1:0]   dn_wmark,
  input  logic [PARTS-1:0]                dn_credit
);

  localparam int PTR_W = $clog2(DEST_DEPTH);
  localparam int COUNT_W = $clog2(DEST_DEPTH + 1);
  localparam int CREDIT_W = $clog2(DN_CREDITS + 1);
  localparam int BODY_W = UP_W - TAG_W;

  // destination select
  logic [PARTS-1:0]            push;
  logic [PARTS-1:0][DN_W-1:0]  push_data;

  always_comb begin
    for (int q = 0; q < PARTS; q++) begin
      push[q] = 1'b0;
      push_data[q] = '0;
      for (int i = 0; i < PARTS; i++) begin
        if (stamp[i] && head_dest[i][q]) begin
          push[q] = 1'b1;
          push_data[q] = push_data[q] | {stamp_token[i], head_data[i][BODY_W-1:0]};
        end
      end
    end
  end

  // destination fifos
  logic [PARTS-1:0][DEST_DEPTH-1:0][DN_W-1:0] fifo_data;
  logic [PARTS-1:0][PTR_W-1:0]                write_pointer;
  logic [PARTS-1:0][PTR_W-1:0]                read_pointer;
  logic [PARTS-1:0][COUNT_W-1:0]              fifo_count;
  logic [PARTS-1:0][CREDIT_W-1:0]             credits;
  logic [PARTS-1:0]                           credit_in;
  logic [PARTS-1:0]                           pop;

  always_comb begin
    for (int q = 0; q < PARTS; q++) begin
      pop[q] = (fifo_count[q] != '0) && (credits[q] != '0);
    end
  end

  // the free slot at the write pointer is loaded whenever a head could push to it, and push only
  // moves the pointer, so the late stamp decision does not reach the write enables
  logic [PARTS-1:0] push_possible;

  always_comb begin
    for (int q = 0; q < PARTS; q++) begin
      push_possible[q] = 1'b0;
      for (int i = 0; i < PARTS; i++) begin
        if (head_valid[i] && head_dest[i][q]) begin
          push_possible[q] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PARTS; q++) begin
      if (push_possible[q] && dest_space[q]) begin
        fifo_data[q][write_pointer[q]] <= push_data[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      dest_space <= '1;
      fifo_full <= '0;
    end else begin
      // the full flag comes from the count compares, so the late push skips the adder
      for (int q = 0; q < PARTS; q++) begin
        logic full_next;
        full_next = !pop[q] && (fifo_count[q] == COUNT_W'(DEST_DEPTH)
                                || (push[q] && fifo_count[q] == COUNT_W'(DEST_DEPTH - 1)));
        fifo_count[q] <= fifo_count[q] + COUNT_W'(push[q]) - COUNT_W'(pop[q]);
        dest_space[q] <= !full_next;
        fifo_full[q] <= full_next;
        if (push[q]) begin
          write_pointer[q] <= write_pointer[q] + PTR_W'(1);
        end
        if (pop[q]) begin
          read_pointer[q] <= read_pointer[q] + PTR_W'(1);
        end
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      credits <= {PARTS{CREDIT_W'(DN_CREDITS)}};
    end else begin
      credit_in <= dn_credit;
      for (int q = 0; q < PARTS; q++) begin
        credits[q] <= credits[q] + CREDIT_W'(credit_in[q]) - CREDIT_W'(pop[q]);
      end
    end
  end

  // watermark
  logic [PARTS-1:0][TOKEN_W-1:0] wmark_next;

  // a write stamped this cycle is never older than next_token, so it is left out
  always_comb begin
    for (int q = 0; q < PARTS; q++) begin
      logic [TOKEN_W-1:0] head;
      logic [TOKEN_W-1:0] second;
      head = fifo_data[q][read_pointer[q]][DN_W-1 -: TOKEN_W];
      second = fifo_data[q][read_pointer[q] + PTR_W'(1)][DN_W-1 -: TOKEN_W];
      if (fifo_count[q] == '0 || (pop[q] && fifo_count[q] == COUNT_W'(1))) begin
        wmark_next[q] = next_token;
      end else if (pop[q]) begin
        wmark_next[q] = second;
      end else begin
        wmark_next[q] = head;
      end
    end
  end

  // down-link output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= '0;
      dn_wmark <= '0;
    end else begin
      dn_valid <= pop;
      dn_wmark <= wmark_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PARTS; q++) begin
      if (pop[q]) begin
        dn_data[q] <= fifo_data[q][read_pointer[q]];
      end
    end
  end

endmodule
