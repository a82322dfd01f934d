module reach_top90 (
  input          clk,
  (* signal = "u_part3.u_pending.retire_one" *)
  input          retire_one,
  (* signal = "u_part3.u_pending.retire_two" *)
  input          retire_two,
  (* signal = "u_part3.u_pending.ret_valid_q" *)
  input          ret_valid,
  (* signal = "u_part3.u_pending.ret_tag_q" *)
  input  [3:0]   ret_tag,
  (* signal = "u_part3.u_pending.known_q" *)
  input  [15:0]  known,
  (* signal = "u_part3.u_pending.second" *)
  input  [3:0]   second,
  (* signal = "u_part3.u_pending.head_token_q" *)
  input  [11:0]  pending_token,
  (* signal = "u_part3.queue_valid" *)
  input  [15:0]  queue_valid,
  (* signal = "u_part3.queue_token" *)
  input  [191:0] queue_token,
  (* signal = "u_part3.dist_valid" *)
  input  [15:0]  dist_valid,
  (* signal = "u_part3.dist_token" *)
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

  // The mutant reads the returned flag of entry second ^ 8 for the known flag of the second head
  // candidate, which the head takes when one entry retires. The token select is not changed.
  wire flag_differs = retire_one & !retire_two & ret_valid & !known[second]
                    & ((ret_tag == second) | (ret_tag == (second ^ 4'd8)));

  reg flag_differed;

  always @(posedge clk) begin
    flag_differed <= flag_differs;
  end

  // forwarded heads whose wait follows the known flag
  reg [15:0] head_waits;
  integer b;

  always @* begin
    for (b = 0; b < 16; b = b + 1) begin
      head_waits[b] = (queue_valid[b] | dist_valid[b])
                    & older(pending_token, queue_valid[b] ? queue_token[b*12 +: 12] : dist_token);
    end
  end

  assign condition = flag_differed & (|head_waits);

  assign occurs = flag_differed;

endmodule
