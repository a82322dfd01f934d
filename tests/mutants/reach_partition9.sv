module reach_partition9 (
  input          clk,
  (* signal = "u_part0.u_pending.retire_two" *)
  input          retire_two,
  (* signal = "u_part0.u_pending.returned" *)
  input  [15:0]  returned,
  (* signal = "u_part0.u_pending.third" *)
  input  [3:0]   third,
  (* signal = "u_part0.u_pending.ret_token_q" *)
  input  [11:0]  ret_token,
  (* signal = "u_part0.u_pending.head_token_q" *)
  input  [11:0]  pending_token,
  (* signal = "u_part0.queue_valid" *)
  input  [15:0]  queue_valid,
  (* signal = "u_part0.queue_token" *)
  input  [191:0] queue_token,
  (* signal = "u_part0.dist_valid" *)
  input  [15:0]  dist_valid,
  (* signal = "u_part0.dist_token" *)
  input  [11:0]  dist_token,
  output         condition,
  output         occurs
);

  function automatic older(input [11:0] a, input [11:0] b);
    reg [11:0] distance;
    begin
      distance = b - a;
      older = (distance != 12'd0) && !distance[11];
    end
  endfunction

  // The mutant sets bit 8 of the third head candidate's token when that entry learns its token in
  // the cycle in which two entries retire. The head token then reads 256 newer for one cycle.
  wire token_differs = retire_two & returned[third] & !ret_token[8];

  reg token_differed;

  always @(posedge clk) begin
    token_differed <= token_differs;
  end

  // forwarded heads whose wait changes with the head token
  reg [15:0] wait_changes;
  reg [11:0] head_token;
  integer b;

  always @* begin
    for (b = 0; b < 16; b = b + 1) begin
      head_token = queue_valid[b] ? queue_token[b*12 +: 12] : dist_token;
      wait_changes[b] = (queue_valid[b] | dist_valid[b])
                      & (older(pending_token, head_token) != older(pending_token + 12'd256, head_token));
    end
  end

  assign condition = token_differed & (|wait_changes);

  assign occurs = token_differed;

endmodule
