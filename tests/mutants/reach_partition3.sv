module reach_partition3 (
  (* signal = "u_part0.g_bank[3].u_bank.head_valid" *)
  input         head_valid,
  (* signal = "u_part0.g_bank[3].u_bank.head_token" *)
  input  [11:0] head_token,
  (* signal = "u_part0.g_bank[3].u_bank.pending_head_known" *)
  input         pending_known,
  (* signal = "u_part0.g_bank[3].u_bank.pending_head_token" *)
  input  [11:0] pending_token,
  output        condition,
  output        occurs
);

  wire [11:0] distance = head_token - pending_token;

  // the mutant takes a distance of zero as older
  assign condition = head_valid & pending_known & (distance == 12'd0);

  assign occurs = head_valid & pending_known & (distance == 12'd1);

endmodule
