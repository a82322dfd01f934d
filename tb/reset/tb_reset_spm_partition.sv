`timescale 1ns / 1ps

module tb_reset_spm_partition;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  // cycles from the first edge that samples rst_n low until the outputs are driven
  localparam int RESET_ACTS = 6;

  logic clk = 0;
  logic rst_n = 0;

  logic [3:0]   core_req_ready;
  logic [3:0]   core_rsp_valid;
  logic         up_valid;
  logic         dn_credit;
  logic [255:0] core_rsp_rdata;
  logic [87:0]  up_data;
  logic [1:0]   scan_out;

  always #0.407 clk = ~clk;

  spm_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .core_req_valid ('0),
    .core_req_ready (core_req_ready),
    .core_req_write ('0),
    .core_req_addr  ('0),
    .core_req_wdata ('0),
    .core_req_strb  ('0),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_rdata (core_rsp_rdata),
    .up_valid       (up_valid),
    .up_data        (up_data),
    .up_credit      (1'b0),
    .dn_valid       (1'b0),
    .dn_data        ('0),
    .dn_credit      (dn_credit),
    .dn_wmark       ('0),
    .ret_valid      (1'b0),
    .ret_token      ('0),
    .ret_tag        ('0)
  );

  int reset_low = 0;
  always @(posedge clk)
    if (!rst_n)
      reset_low++;

  int checked = 0;
  int unknown = 0;

  task automatic check(string name, bit is_unknown, string value);
    checked++;
    if (is_unknown) begin
      unknown++;
      if (unknown <= 20)
        $display("%t: %s is %s", $realtime, name, value);
    end
  endtask

  // every control output, from the cycle in which the reset acts, in every cycle
  always @(negedge clk) begin
    if (reset_low >= RESET_ACTS) begin
      check("core_req_ready", $isunknown(core_req_ready), $sformatf("%b", core_req_ready));
      check("core_rsp_valid", $isunknown(core_rsp_valid), $sformatf("%b", core_rsp_valid));
      check("up_valid", $isunknown(up_valid), $sformatf("%b", up_valid));
      check("dn_credit", $isunknown(dn_credit), $sformatf("%b", dn_credit));
    end
  end

  function automatic int unknown_bits(logic [255:0] value);
    int count = 0;
    foreach (value[bit_index])
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  // rst_n comes registered from the top, so it changes at a falling edge here
  task automatic apply_reset();
    @(negedge clk) rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1;
    repeat (CHECK_CYCLES) @(posedge clk);
  endtask

  // a reset from power-up, and a second one while running
  initial begin
    $timeformat(-9, 3, " ns", 12);
    apply_reset();
    apply_reset();

    $display("data outputs with unknown bits at the end: core_rsp_rdata %0d, up_data %0d, scan_out %0d",
             unknown_bits(256'(core_rsp_rdata)), unknown_bits(256'(up_data)), unknown_bits(256'(scan_out)));
    $display("reset: %0d samples of control outputs, %0d unknown", checked, unknown);
    if (checked == 0 || unknown > 0)
      $fatal(1, "reset: control outputs unknown after reset");
    $display("reset: 1 passed, 0 failed");
    $finish;
  end

endmodule
