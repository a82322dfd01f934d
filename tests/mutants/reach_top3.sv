module reach_top3 (
  (* signal = "u_part1.g_bank[14].u_bank.head_valid" *)
  input         head_valid,
  (* signal = "u_part1.g_bank[14].u_bank.head_token" *)
  input  [11:0] head_token,
  (* signal = "u_part1.g_bank[14].u_bank.pending_head_known" *)
  input         pending_known,
  (* signal = "u_part1.g_bank[14].u_bank.pending_head_token" *)
  input  [11:0] pending_token,
  output        condition,
  output        occurs
);

  wire [11:0] distance = head_token - pending_token;

  // bit 10 stuck at 0 in the nonzero test changes the wait only at a distance of exactly 1,024
  assign condition = head_valid & pending_known & (distance == 12'd1024);

  assign occurs = head_valid & pending_known & (distance == 12'd1);

endmodule
