`timescale 1ns / 1ps

module tb_reset_khulna_spm;

  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_CHECK_CYCLES = 32;

  // cycles from the first edge that samples a reset low until its outputs are driven
  localparam int FABRIC_ACTS = 6;
  localparam int FILL_ACTS = 2;
  localparam int RING_ACTS = 4;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic fill_rst_n = 0;

  logic [15:0]  core_req_ready;
  logic [15:0]  core_rsp_valid;
  logic [15:0]  fill_credit_out;
  logic         fill_out_valid;
  logic         ring_out_valid;
  logic [1023:0] core_rsp_rdata;
  logic [511:0] fill_out_data;
  logic [63:0]  fill_out_side;
  logic [47:0]  ring_out_data;
  logic [10:0]  scan_out;

  // clk at 814 ps, ring_clk at 20 ns with an unrelated phase
  always #0.407 clk = ~clk;
  initial begin
    #3.3;
    forever #10 ring_clk = ~ring_clk;
  end

  khulna_spm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .fill_rst_n      (fill_rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .core_req_valid  ('0),
    .core_req_ready  (core_req_ready),
    .core_req_write  ('0),
    .core_req_addr   ('0),
    .core_req_wdata  ('0),
    .core_req_strb   ('0),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_rdata  (core_rsp_rdata),
    .fill_in_valid   (1'b0),
    .fill_in_data    ('0),
    .fill_in_side    ('0),
    .fill_credit_out (fill_credit_out),
    .fill_out_valid  (fill_out_valid),
    .fill_out_data   (fill_out_data),
    .fill_out_side   (fill_out_side),
    .fill_credit_in  ('0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // edges that sampled each reset low
  int fabric_low = 0;
  int fill_low = 0;
  int ring_low = 0;

  always @(posedge clk) begin
    if (!rst_n)
      fabric_low++;
    if (!fill_rst_n)
      fill_low++;
  end

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_low++;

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

  // every control output, from the cycle in which its reset acts, in every clk cycle
  always @(negedge clk) begin
    if (fabric_low >= FABRIC_ACTS) begin
      check("core_req_ready", $isunknown(core_req_ready), $sformatf("%b", core_req_ready));
      check("core_rsp_valid", $isunknown(core_rsp_valid), $sformatf("%b", core_rsp_valid));
    end
    if (fill_low >= FILL_ACTS) begin
      check("fill_out_valid", $isunknown(fill_out_valid), $sformatf("%b", fill_out_valid));
      check("fill_credit_out", $isunknown(fill_credit_out), $sformatf("%b", fill_credit_out));
    end
    if (ring_low >= RING_ACTS)
      check("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
  end

  function automatic int unknown_bits(logic [1023:0] value);
    int count = 0;
    foreach (value[bit_index])
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  // The fabric and ring resets change between edges and the fill reset at a falling edge. The
  // resets are asserted together and each is released after its own count of cycles.
  task automatic apply_resets();
    rst_n = 0;
    ring_rst_n = 0;
    @(negedge clk) fill_rst_n = 0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1;
        @(negedge clk) fill_rst_n = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #2.5 ring_rst_n = 1;
      end
    join
    repeat (RING_CHECK_CYCLES) @(posedge ring_clk);
  endtask

  // a reset from power-up, and a second one while running
  initial begin
    $timeformat(-9, 3, " ns", 12);
    apply_resets();
    @(posedge clk);
    #0.2 apply_resets();

    $display("data outputs with unknown bits at the end: core_rsp_rdata %0d, fill_out_data %0d",
             unknown_bits(1024'(core_rsp_rdata)), unknown_bits(1024'(fill_out_data)));
    $display("data outputs with unknown bits at the end: fill_out_side %0d, ring_out_data %0d, scan_out %0d",
             unknown_bits(1024'(fill_out_side)), unknown_bits(1024'(ring_out_data)), unknown_bits(1024'(scan_out)));
    $display("reset: %0d samples of control outputs, %0d unknown", checked, unknown);
    if (checked == 0 || unknown > 0)
      $fatal(1, "reset: control outputs unknown after reset");
    $display("reset: 1 passed, 0 failed");
    $finish;
  end

endmodule
