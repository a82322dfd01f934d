`timescale 1ns / 1ps

module tb_scan_spm_partition;

  localparam int CHAINS = 2;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  spm_partition dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_req_valid ('0),
    .core_req_write ('0),
    .core_req_addr  ('0),
    .core_req_wdata ('0),
    .core_req_strb  ('0),
    .up_credit      (1'b0),
    .dn_valid       (1'b0),
    .dn_data        ('0),
    .dn_wmark       ('0),
    .ret_valid      (1'b0),
    .ret_token      ('0),
    .ret_tag        ('0)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
