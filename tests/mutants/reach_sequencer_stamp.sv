module reach_sequencer_stamp (
  (* signal = "stamp" *)
  input  [3:0] stamp,
  (* signal = "head_valid" *)
  input  [3:0] head_valid,
  output       condition,
  output       occurs
);

  assign condition = (stamp & ~head_valid) != 4'd0;

  assign occurs = stamp[3];

endmodule
