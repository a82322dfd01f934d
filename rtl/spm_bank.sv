module spm_bank
  import spm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  output logic               core_ok,
  input  logic               core_valid,
  input  logic               core_write,
  input  logic [ROW_W-1:0]   core_row,
  input  logic               store_target,
  input  logic [ROW_W-1:0]   store_row,
  input  logic [STRB_W-1:0]  core_strb,
  input  logic [WORD_W-1:0]  core_wdata,
  output logic [WORD_W-1:0]  rdata,

  input  logic               dist_valid,
  input  logic [TOKEN_W-1:0] dist_token,
  input  logic [ROW_W-1:0]   dist_row,
  input  logic [STRB_W-1:0]  dist_strb,
  input  logic [WORD_W-1:0]  dist_wdata,
  output logic               dist_room,

  output logic [ROW_W-1:0]   merge_row,
  input  logic [STRB_W-1:0]  pending_strb,
  output logic               queue_push,
  output logic               queue_pop,
  output logic [QUEUE_COUNT_W-1:0] queue_count_next,
  input  logic               merge_wait,
  input  logic               pending_head_known,
  input  logic [TOKEN_W-1:0] pending_head_token,
  input  logic               pending_head_here,
  output logic               queue_valid,
  output logic [TOKEN_W-1:0] queue_token
);

  logic [FWD_DEPTH-1:0][TOKEN_W-1:0] queue_token_q;
  logic [FWD_DEPTH-1:0][ROW_W-1:0]   queue_row_q;
  logic [FWD_DEPTH-1:0][STRB_W-1:0]  queue_strb_q;
  logic [FWD_DEPTH-1:0][WORD_W-1:0]  queue_wdata_q;
  logic [FWD_DEPTH-1:0]              read_select_q;
  logic [FWD_DEPTH-1:0]              write_select_q;
  logic [FWD_DEPTH-1:0]              level_q;
  logic [TOKEN_W-1:0]                queue_head_token_q;
  logic [ROW_W-1:0]                  queue_head_row_q;
  logic [4:0]                        wait_count_q;
  logic                              core_ok_q;
  logic                              rmw_q;
  logic [ROW_W-1:0]                  rmw_row_q;
  logic [STRB_W-1:0]                 rmw_strb_q;
  logic [WORD_W-1:0]                 rmw_wdata_q;

  logic [TOKEN_W-1:0] queue_next_token;
  logic [ROW_W-1:0]   queue_next_row;
  logic [STRB_W-1:0]  queue_head_strb;
  logic [WORD_W-1:0]  queue_head_wdata;
  logic               head_valid;
  logic [ROW_W-1:0]   head_row;
  logic [STRB_W-1:0]  head_strb;
  logic [WORD_W-1:0]  head_wdata;
  logic               head_wait;
  logic               queue_before_pending;
  logic               dist_before_pending;
  logic               head_before_pending;
  logic [STRB_W-1:0]  merge_strb;
  logic               merge_none;
  logic               merge_full;
  logic               bank_free;
  logic               forward_apply;
  logic               forward_access;
  logic [FWD_DEPTH-1:0] level_next;
  logic               core_partial;
  logic               rmw_next;
  logic               forward_priority;
  logic               store_here;

  logic               sram_ce;
  logic               sram_we;
  logic [ROW_W-1:0]   sram_addr;
  logic [WORD_W-1:0]  sram_wdata;
  logic [WORD_W-1:0]  sram_rdata;
  logic [WORD_W-1:0]  access_wdata;
  logic [WORD_W-1:0]  rmw_merged;

  // forwarded head, queue or bypass
  // one-hot queue pointers keep the head select shallow ahead of the merge
  always_comb begin
    queue_head_strb = '0;
    queue_head_wdata = '0;
    queue_next_token = '0;
    queue_next_row = '0;
    for (int e = 0; e < FWD_DEPTH; e++) begin
      queue_head_strb = queue_head_strb | ({STRB_W{read_select_q[e]}} & queue_strb_q[e]);
      queue_head_wdata = queue_head_wdata | ({WORD_W{read_select_q[e]}} & queue_wdata_q[e]);
      queue_next_token = queue_next_token | ({TOKEN_W{read_select_q[(e + FWD_DEPTH - 1) % FWD_DEPTH]}} & queue_token_q[e]);
      queue_next_row = queue_next_row | ({ROW_W{read_select_q[(e + FWD_DEPTH - 1) % FWD_DEPTH]}} & queue_row_q[e]);
    end
  end

  // token and row of the queue head are kept in registers a cycle ahead, so the pending
  // match and the token compares start from flip-flops
  always_ff @(posedge clk) begin
    if (queue_pop && level_q[1]) begin
      queue_head_token_q <= queue_next_token;
      queue_head_row_q <= queue_next_row;
    end else if (queue_pop || !level_q[0]) begin
      queue_head_token_q <= dist_token;
      queue_head_row_q <= dist_row;
    end
  end

  assign head_valid = level_q[0] | dist_valid;
  assign head_row = level_q[0] ? queue_head_row_q : dist_row;
  assign head_strb = level_q[0] ? queue_head_strb : dist_strb;
  assign head_wdata = level_q[0] ? queue_head_wdata : dist_wdata;

  // merge against the pending table
  // the write waits only for an older pending store of this bank and row, whose strobes would mask it
  assign merge_row = head_row;
  assign head_wait = merge_wait;
  assign merge_strb = head_strb & ~pending_strb;
  assign merge_none = merge_strb == '0;
  assign merge_full = &merge_strb;

  // a forwarded write takes the bank only when no core was granted
  // a write whose strobes are all masked still waits for a free bank cycle but skips
  // the macro, which keeps the pending match out of the queue update
  assign bank_free = !rmw_q & !core_valid;
  assign forward_apply = head_valid & !head_wait & bank_free;
  assign forward_access = forward_apply & !merge_none;
  assign queue_pop = forward_apply & level_q[0];
  assign queue_push = dist_valid & (level_q[0] | !forward_apply);

  // forwarded queue
  always_comb begin
    level_next = level_q;
    if (queue_push && !queue_pop) begin
      level_next = {level_q[FWD_DEPTH-2:0], 1'b1};
    end else if (queue_pop && !queue_push) begin
      level_next = {1'b0, level_q[FWD_DEPTH-1:1]};
    end
  end

  always_comb begin
    queue_count_next = '0;
    for (int e = 0; e < FWD_DEPTH; e++) begin
      queue_count_next = queue_count_next + QUEUE_COUNT_W'(level_next[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= FWD_DEPTH'(1);
      write_select_q <= FWD_DEPTH'(1);
      level_q <= '0;
    end else begin
      if (queue_pop) begin
        read_select_q <= {read_select_q[FWD_DEPTH-2:0], read_select_q[FWD_DEPTH-1]};
      end
      if (queue_push) begin
        write_select_q <= {write_select_q[FWD_DEPTH-2:0], write_select_q[FWD_DEPTH-1]};
      end
      level_q <= level_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FWD_DEPTH; e++) begin
      if (queue_push && write_select_q[e]) begin
        queue_token_q[e] <= dist_token;
        queue_row_q[e] <= dist_row;
        queue_strb_q[e] <= dist_strb;
        queue_wdata_q[e] <= dist_wdata;
      end
    end
  end

  // the distributor sends only when the queue can take the write
  assign dist_room = !level_q[FWD_DEPTH-1] & !(level_q[FWD_DEPTH-2] & dist_valid);

  assign queue_valid = level_q[0];
  assign queue_token = queue_head_token_q;

  // hold-off count of the forwarded head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= '0;
    end else if (!head_valid || forward_apply) begin
      wait_count_q <= '0;
    end else if (wait_count_q != 5'(HOLD_OFF_CYCLES)) begin
      wait_count_q <= wait_count_q + 1'b1;
    end
  end

  // core access decided one cycle ahead
  // Cores also wait while the pending head in this bank waits for the forwarded head. Otherwise a
  // chain of pending stores sits out the hold-off once for every queued write, and a known token
  // can age past the range of the serial compare.
  assign core_partial = core_valid & core_write & !(&core_strb);
  assign rmw_next = !rmw_q & (core_partial | (forward_access & !merge_full));
  // both compares start from flip-flops and the head select follows them, which keeps the select's
  // fanout out of the serial compare on the way to the core-accept register
  assign queue_before_pending = token_older(queue_head_token_q, pending_head_token);
  assign dist_before_pending = token_older(dist_token, pending_head_token);
  assign head_before_pending = level_q[0] ? queue_before_pending : dist_before_pending;

  assign forward_priority = level_q[FWD_DEPTH-1]
                          | (level_q[FWD_DEPTH-2] & dist_valid)
                          | (head_valid & !forward_apply & (wait_count_q >= 5'(HOLD_OFF_CYCLES - 1)))
                          | (head_valid & !forward_apply & pending_head_known & pending_head_here
                             & head_before_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ok_q <= 1'b0;
      rmw_q <= 1'b0;
    end else begin
      core_ok_q <= !rmw_next & !forward_priority;
      rmw_q <= rmw_next;
    end
  end

  assign core_ok = core_ok_q;

  // the store candidate can take this bank
  // it is then granted, or a load of another core is, so no forwarded write runs in this cycle
  assign store_here = store_target & core_ok_q;

  // captured in every cycle outside a write-back, so neither the merge result nor the grant is an enable
  always_ff @(posedge clk) begin
    if (!rmw_q) begin
      if (store_here) begin
        rmw_row_q <= store_row;
        rmw_strb_q <= core_strb;
        rmw_wdata_q <= core_wdata;
      end else begin
        rmw_row_q <= head_row;
        rmw_strb_q <= merge_strb;
        rmw_wdata_q <= head_wdata;
      end
    end
  end

  // sram port
  always_comb begin
    for (int i = 0; i < STRB_W; i++) begin
      rmw_merged[i*8 +: 8] = rmw_strb_q[i] ? rmw_wdata_q[i*8 +: 8] : sram_rdata[i*8 +: 8];
    end
  end

  assign access_wdata = store_here ? core_wdata : head_wdata;
  assign sram_wdata = rmw_q ? rmw_merged : access_wdata;
  assign sram_ce = rmw_q | core_valid | forward_access;
  assign sram_we = rmw_q | (core_valid ? (core_write & (&core_strb)) : merge_full);
  assign sram_addr = rmw_q ? rmw_row_q : (core_valid ? core_row : head_row);

  spm_bank_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  assign rdata = sram_rdata;

endmodule
