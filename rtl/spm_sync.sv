module spm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;

  always_ff @(posedge clk) begin
    first_q <= d;
    second_q <= first_q;
  end

  assign q = second_q;

endmodule
