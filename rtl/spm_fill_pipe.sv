module spm_fill_pipe
  import spm_pkg::*;
(
  input  logic                      clk,
  input  logic                      fill_rst_n,
  input  logic                      scan_en,

  input  logic                      fill_in_valid,
  input  logic [FILL_DATA_W-1:0]    fill_in_data,
  input  logic [FILL_SIDE_W-1:0]    fill_in_side,
  output logic [FILL_CREDIT_W-1:0]  fill_credit_out,

  output logic                      fill_out_valid,
  output logic [FILL_DATA_W-1:0]    fill_out_data,
  output logic [FILL_SIDE_W-1:0]    fill_out_side,
  input  logic [FILL_CREDIT_W-1:0]  fill_credit_in
);

  localparam int STAGES = 3;

  logic fill_reset_n;

  always_ff @(posedge clk) begin
    fill_reset_n <= fill_rst_n;
  end

  // beat stages
  logic [STAGES-1:0]                      stage_valid;
  logic [STAGES-1:0][FILL_DATA_W-1:0]     stage_data;
  logic [STAGES-1:0][FILL_SIDE_W-1:0]     stage_side;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic                     enter_valid;
    logic [FILL_DATA_W-1:0]   enter_data;
    logic [FILL_SIDE_W-1:0]   enter_side;
    logic                     data_clk;

    if (k == 0) begin : g_first
      assign enter_valid = fill_in_valid;
      assign enter_data = fill_in_data;
      assign enter_side = fill_in_side;
    end else begin : g_next
      assign enter_valid = stage_valid[k - 1];
      assign enter_data = stage_data[k - 1];
      assign enter_side = stage_side[k - 1];
    end

    always_ff @(posedge clk) begin
      if (!fill_reset_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= enter_valid;
      end
    end

    spm_clock_gate u_gate (
      .clk       (clk),
      .enable    (enter_valid),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stage_data[k] <= enter_data;
      stage_side[k] <= enter_side;
    end
  end

  assign fill_out_valid = stage_valid[STAGES-1];
  assign fill_out_data = stage_data[STAGES-1];
  assign fill_out_side = stage_side[STAGES-1];

  // credit return stages
  logic [STAGES-1:0][FILL_CREDIT_W-1:0] credit_stage;

  always_ff @(posedge clk) begin
    if (!fill_reset_n) begin
      credit_stage <= '0;
    end else begin
      credit_stage[0] <= fill_credit_in;
      for (int k = 1; k < STAGES; k++) begin
        credit_stage[k] <= credit_stage[k - 1];
      end
    end
  end

  assign fill_credit_out = credit_stage[STAGES-1];

endmodule
