module spm_status
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [6:0]           window_occupancy,
  input  logic                 window_full,
  input  logic [PARTS-1:0]     fifo_full,
  input  logic                 drain_waited,

  input  logic                 load,
  input  logic                 clear,
  input  logic [STATUS_W-1:0]  clear_mask,
  output logic [STATUS_W-1:0]  capture
);

  localparam int FULL_SEEN_LSB = 16;
  localparam int DRAIN_SEEN_BIT = 20;

  // sticky flags
  logic [PARTS-1:0] full_seen;
  logic             drain_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_seen <= '0;
      drain_seen <= 1'b0;
    end else begin
      full_seen <= (full_seen & ~({PARTS{clear}} & clear_mask[FULL_SEEN_LSB +: PARTS])) | fifo_full;
      drain_seen <= (drain_seen && !(clear && clear_mask[DRAIN_SEEN_BIT])) || drain_waited;
    end
  end

  // status word
  // a sticky flag reads 1 already in the cycle its condition first holds, so a word that
  // shows a FIFO full now also shows it has been full
  logic [STATUS_W-1:0] word;

  always_comb begin
    word = '0;
    word[6:0] = window_occupancy;
    word[7] = window_full;
    word[11:8] = fifo_full;
    word[FULL_SEEN_LSB +: PARTS] = full_seen | fifo_full;
    word[DRAIN_SEEN_BIT] = drain_seen | drain_waited;
  end

  // read capture
  always_ff @(posedge clk) begin
    if (load) begin
      capture <= word;
    end
  end

endmodule
