module reach_pending_passed (
  (* signal = "u_part3.u_pending.passed" *)
  input  [15:0] passed,
  (* signal = "u_part3.u_pending.valid_q" *)
  input  [15:0] valid,
  (* signal = "u_part3.u_pending.known_q" *)
  input  [15:0] known,
  output        condition,
  output        occurs
);

  assign condition = (passed & ~(valid & known)) != 16'd0;

  assign occurs = passed != 16'd0;

endmodule
