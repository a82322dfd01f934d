module spm_pending
  import spm_pkg::*;
#(
  parameter int NUM_BANKS = BANKS_DEFAULT,
  parameter int BANK_W = $clog2(NUM_BANKS)
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               push_valid,
  input  logic [BANK_W-1:0]                  push_bank,
  input  logic [ROW_W-1:0]                   push_row,
  input  logic [STRB_W-1:0]                  push_strb,
  output logic [TAG_W-1:0]                   push_tag,
  output logic                               full,

  input  logic                               ret_valid,
  input  logic [TOKEN_W-1:0]                 ret_token,
  input  logic [TAG_W-1:0]                   ret_tag,

  input  logic [TOKEN_W-1:0]                 wmark,
  input  logic                               path_valid,
  input  logic [TOKEN_W-1:0]                 path_token,
  input  logic [NUM_BANKS-1:0]               queue_valid,
  input  logic [NUM_BANKS-1:0][TOKEN_W-1:0]  queue_token,

  input  logic [NUM_BANKS-1:0][ROW_W-1:0]    merge_row,
  output logic [NUM_BANKS-1:0][STRB_W-1:0]   merge_strb,
  input  logic                               load_valid,
  input  logic [TOKEN_W-1:0]                 load_token,
  input  logic                               dist_valid,
  input  logic [NUM_BANKS-1:0]               queue_push,
  input  logic [NUM_BANKS-1:0]               queue_pop,
  input  logic [NUM_BANKS-1:0][QUEUE_COUNT_W-1:0] queue_count_next,
  output logic [NUM_BANKS-1:0]               merge_wait,
  output logic                               head_known,
  output logic [TOKEN_W-1:0]                 head_token,
  output logic [NUM_BANKS-1:0]               head_bank
);

  logic [PENDING_DEPTH-1:0]              valid_q;
  logic [PENDING_DEPTH-1:0]              known_q;
  logic [PENDING_DEPTH-1:0][BANK_W-1:0]  bank_q;
  logic [PENDING_DEPTH-1:0][ROW_W-1:0]   row_q;
  logic [PENDING_DEPTH-1:0][STRB_W-1:0]  strb_q;
  logic [PENDING_DEPTH-1:0][TOKEN_W-1:0] token_q;
  logic [TAG_W-1:0]                      head_q;
  logic [TAG_W-1:0]                      tail_q;
  logic                                  ret_valid_q;
  logic [TOKEN_W-1:0]                    ret_token_q;
  logic [TAG_W-1:0]                      ret_tag_q;

  logic [PENDING_DEPTH-1:0]              ready_q;
  logic [PENDING_DEPTH-1:0]              passed;
  logic [PENDING_DEPTH-1:0]              older_held;
  logic [PENDING_DEPTH-1:0]              tail_select;
  logic [PENDING_DEPTH-1:0]              returned;
  logic [PENDING_DEPTH-1:0]              retiring;
  logic [PENDING_DEPTH-1:0]              known_next;
  logic [TAG_W-1:0]                      third;
  logic [2:0]                            candidate_known;
  logic [2:0][TOKEN_W-1:0]               candidate_token;
  logic                                  head_known_q;
  logic [TOKEN_W-1:0]                    head_token_q;
  logic [NUM_BANKS-1:0]                  head_bank_q;
  logic [BANK_W-1:0]                     head_bank_next;
  logic [PENDING_DEPTH-1:0][TOKEN_W-1:0] token_next;
  logic [PENDING_DEPTH-1:0]              older_next;
  logic [PENDING_DEPTH-1:0]              older_dist_q;
  logic [PENDING_DEPTH-1:0][QUEUE_COUNT_W-1:0] queued_older_q;
  logic [PENDING_DEPTH-1:0]              head_newer;
  logic [PENDING_DEPTH-1:0]              bank_push;
  logic [PENDING_DEPTH-1:0]              bank_pop;
  logic [PENDING_DEPTH-1:0]              head_newer_exact;
  logic [PENDING_DEPTH-1:0]              dist_newer_exact;
  logic [TAG_W-1:0] second;
  logic             retire_one;
  logic             retire_two;
  logic [1:0]       retire_count;

  // token return input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_token_q <= ret_token;
    ret_tag_q <= ret_tag;
  end

  // retire rule, kept per entry
  // once true the condition stays true, because every forwarded write that arrives
  // later is newer than the watermark, so it is registered and the head retires a cycle later
  always_comb begin
    logic [TOKEN_W-1:0] token;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      token = token_q[e];
      older_held[e] = (path_valid & token_older(path_token, token))
                    | (queue_valid[bank_q[e]] & token_older(queue_token[bank_q[e]], token));
      passed[e] = valid_q[e] & known_q[e] & token_older(token, wmark) & !older_held[e];
    end
  end

  // an entry leaves only when no forwarded write older than it is held in the down-link
  // path or in its bank's queue, whose oldest writes are the path and queue heads
  // the reset register is unknown for the first cycles of a simulation, so only a known high counts
  retire_after_older_writes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (retire_one -> !older_held[head_q]) && (retire_two -> !older_held[second]));

  assign second = head_q + 1'b1;
  assign retire_one = ready_q[head_q];
  assign retire_two = ready_q[head_q] & ready_q[second];
  assign retire_count = {retire_two, retire_one & !retire_two};

  // table pointers and flags
  // known and ready clear at retirement, so a push sets only the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      valid_q <= '0;
      known_q <= '0;
      ready_q <= '0;
    end else begin
      head_q <= head_q + TAG_W'(retire_count);
      if (push_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      valid_q <= (valid_q & ~retiring) | (push_valid ? tail_select : '0);
      known_q <= known_next;
      ready_q <= (ready_q | passed) & ~retiring;
    end
  end

  always_comb begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      tail_select[e] = tail_q == TAG_W'(e);
      returned[e] = ret_valid_q & (ret_tag_q == TAG_W'(e));
      retiring[e] = (retire_one & (head_q == TAG_W'(e))) | (retire_two & (second == TAG_W'(e)));
    end
  end

  assign known_next = (known_q | returned) & ~retiring;

  // entry fields at the tail are written whenever the table has room
  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (!full && tail_select[e]) begin
        bank_q[e] <= push_bank;
        row_q[e] <= push_row;
        strb_q[e] <= push_strb;
      end
      if (returned[e]) begin
        token_q[e] <= ret_token_q;
      end
    end
  end

  // head entry registered for the merge
  // the three possible next heads are read in parallel and the retire decision selects one
  assign third = head_q + TAG_W'(2);

  always_comb begin
    logic [TAG_W-1:0] index [3];
    index[0] = head_q;
    index[1] = second;
    index[2] = third;
    for (int k = 0; k < 3; k++) begin
      candidate_known[k] = known_q[index[k]] | returned[index[k]];
      candidate_token[k] = returned[index[k]] ? ret_token_q : token_q[index[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_known_q <= 1'b0;
    end else begin
      head_known_q <= retire_two ? candidate_known[2] : (retire_one ? candidate_known[1] : candidate_known[0]);
    end
  end

  always_ff @(posedge clk) begin
    head_token_q <= retire_two ? candidate_token[2] : (retire_one ? candidate_token[1] : candidate_token[0]);
  end

  // bank of the head entry, one bit a bank, registered with the head token, so that each bank reads
  // one flip-flop; a bank gives a forwarded write that the head waits for priority over its cores
  assign head_bank_next = retire_two ? bank_q[third] : (retire_one ? bank_q[second] : bank_q[head_q]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_bank_q[b] <= head_bank_next == BANK_W'(b);
    end
  end

  always_comb begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      token_next[e] = returned[e] ? ret_token_q : token_q[e];
    end
  end

  // rule-2 mark of the write entering the distribution register
  // The mark holds the entries with a known token older than the write, on the table as it stands
  // after this cycle's retirements and token return, which is the table that the write meets there.
  always_comb begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      older_next[e] = valid_q[e] & !retiring[e] & known_next[e] & token_older(token_next[e], load_token);
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      older_dist_q <= older_next;
    end
  end

  // forwarded writes in the entry's bank queue that are older than the entry
  // The queue is in token order, so its head is newer than the entry exactly when none is. A write
  // that joins the queue is older than every entry that its mark leaves out, including those without
  // a token, and a new entry is newer than every write already in its bank's queue.
  always_comb begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      bank_push[e] = queue_push[bank_q[e]];
      bank_pop[e] = queue_pop[bank_q[e]];
      head_newer[e] = queued_older_q[e] == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (push_valid && !full && tail_select[e]) begin
        queued_older_q[e] <= queue_count_next[push_bank];
      end else begin
        queued_older_q[e] <= queued_older_q[e]
                           - QUEUE_COUNT_W'(bank_pop[e] & !head_newer[e])
                           + QUEUE_COUNT_W'(bank_push[e] & !older_dist_q[e]);
      end
    end
  end

  // the mark and the counts rely on tokens returning in store order, and ahead of any newer write
  return_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ret_valid_q -> (ret_tag_q == head_q) || known_q[ret_tag_q - 1'b1]);

  return_before_newer_writes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ret_valid_q -> !(dist_valid && token_older(ret_token_q, path_token))
                && !(|(queue_valid & older_than_queue(ret_token_q))));

  function automatic logic [NUM_BANKS-1:0] older_than_queue(input logic [TOKEN_W-1:0] token);
    for (int b = 0; b < NUM_BANKS; b++) begin
      older_than_queue[b] = token_older(token, queue_token[b]);
    end
  endfunction

  assign push_tag = tail_q;
  // live entries are contiguous, so the table is full only when every entry is live
  assign full = &valid_q;

  // byte strobes of pending stores per bank and row, and the rule-2 wait
  // a queued head is newer than the entry when no older write is queued, a bypass write uses its mark
  always_comb begin
    logic older;
    for (int b = 0; b < NUM_BANKS; b++) begin
      merge_strb[b] = '0;
      merge_wait[b] = 1'b0;
      for (int e = 0; e < PENDING_DEPTH; e++) begin
        older = queue_valid[b] ? head_newer[e] : older_dist_q[e];
        if (valid_q[e] && bank_q[e] == BANK_W'(b) && row_q[e] == merge_row[b]) begin
          merge_strb[b] = merge_strb[b] | strb_q[e];
          merge_wait[b] = merge_wait[b] | older;
        end
      end
    end
  end

  // the counts and the mark agree with the tokens
  always_comb begin
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      head_newer_exact[e] = !valid_q[e] || !queue_valid[bank_q[e]]
                         || (head_newer[e] == (known_q[e] & token_older(token_q[e], queue_token[bank_q[e]])));
      dist_newer_exact[e] = !valid_q[e] || !dist_valid
                         || (older_dist_q[e] == (known_q[e] & token_older(token_q[e], path_token)));
    end
  end

  older_marks_exact: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (&head_newer_exact) && (&dist_newer_exact));

  assign head_known = head_known_q;
  assign head_token = head_token_q;
  assign head_bank = head_bank_q;

endmodule
