(* cut = "u_part3.u_pending.passed u_part3.bank_core_ok stamp" *)
module reach_top90_order (
  (* signal = "u_part3.u_pending.ret_valid_q" *)
  input         ret_valid,
  (* signal = "u_part3.u_pending.ret_tag_q" *)
  input  [3:0]  ret_tag,
  (* signal = "u_part3.u_pending.known_q" *)
  input  [15:0] known,
  (* signal = "u_part3.u_pending.valid_q" *)
  input  [15:0] valid,
  (* signal = "u_part3.u_pending.passed" *)
  input  [15:0] passed,
  (* signal = "u_part3.u_pending.second" *)
  input  [3:0]  second,
  (* signal = "stamp" *)
  input  [3:0]  stamp,
  (* signal = "head_valid" *)
  input  [3:0]  head_valid,
  output        condition,
  output        occurs,
  output        environment
);

  // The sequencer stamps only a valid lookup head, and only a live entry with its token passes, as
  // reach_sequencer_stamp and reach_pending_passed prove. Only source 3 is constrained, which keeps
  // the other lookups out of the proof.
  assign environment = !(stamp[3] & !head_valid[3]) & ((passed & ~(valid & known)) == 16'd0);

  // a return to the entry eight beyond the second while the second has no token
  assign condition = ret_valid & (ret_tag == (second ^ 4'd8)) & !known[second];

  assign occurs = ret_valid & (ret_tag == second) & !known[second];

endmodule
