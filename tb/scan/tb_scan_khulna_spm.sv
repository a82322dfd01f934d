`timescale 1ns / 1ps

module tb_scan_khulna_spm;

  localparam int CHAINS = 11;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // both clocks shift at 100 MHz, in phase
  always #5 clk = ~clk;

  khulna_spm dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ring_clk        (clk),
    .ring_rst_n      (1'b1),
    .fill_rst_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core_req_valid  ('0),
    .core_req_write  ('0),
    .core_req_addr   ('0),
    .core_req_wdata  ('0),
    .core_req_strb   ('0),
    .fill_in_valid   (1'b0),
    .fill_in_data    ('0),
    .fill_in_side    ('0),
    .fill_credit_in  ('0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
