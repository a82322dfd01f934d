module spm_sub_sram
  import spm_pkg::*;
(
  input  logic               clk,
  input  logic               ce_in,
  input  logic               we_in,
  input  logic [ROW_W-1:0]   addr_in,
  input  logic [SUB_W-1:0]   wd_in,
  output logic [SUB_W-1:0]   rd_out
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
