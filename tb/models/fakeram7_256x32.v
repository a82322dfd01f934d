module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] noise;

  initial noise = {(BITS/32){32'h9e3779b9}};

  // a cycle without ce_in leaves rd_out undefined: four-state simulators see X,
  // two-state ones a changing pattern, so a design that reuses it fails either way
  always @(posedge clk) begin
    noise <= {noise[BITS-2:0], noise[BITS-1] ^ noise[BITS-3] ^ noise[BITS-4] ^ noise[0]};
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= noise ^ {BITS{1'bx}};
    end
  end
endmodule
