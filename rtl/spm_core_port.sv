module spm_core_port
  import spm_pkg::*;
#(
  parameter int AW = 11
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              core_req_valid,
  output logic              core_req_ready,
  input  logic              core_req_write,
  input  logic [AW-1:0]     core_req_addr,
  input  logic [WORD_W-1:0] core_req_wdata,
  input  logic [STRB_W-1:0] core_req_strb,
  output logic              core_rsp_valid,
  output logic [WORD_W-1:0] core_rsp_rdata,

  output logic              head_valid,
  output logic              head_write,
  output logic [AW-1:0]     head_addr,
  output logic [WORD_W-1:0] head_wdata,
  output logic [STRB_W-1:0] head_strb,
  input  logic              head_pop,

  input  logic              rsp_valid,
  input  logic [WORD_W-1:0] rsp_rdata
);

  logic                   ready_q;
  logic [1:0]             valid_q;
  logic                   read_q;
  logic                   write_q;
  logic [1:0]             entry_write_q;
  logic [1:0][AW-1:0]     entry_addr_q;
  logic [1:0][WORD_W-1:0] entry_wdata_q;
  logic [1:0][STRB_W-1:0] entry_strb_q;
  logic                   rsp_valid_q;
  logic [WORD_W-1:0]      rsp_rdata_q;

  logic       accept;
  logic [1:0] valid_next;

  // two-entry request buffer, read in order
  assign accept = core_req_valid & ready_q;

  always_comb begin
    valid_next = valid_q;
    if (head_pop) begin
      valid_next[read_q] = 1'b0;
    end
    if (accept) begin
      valid_next[write_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= '0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      ready_q <= !(&valid_next);
      valid_q <= valid_next;
      if (head_pop) begin
        read_q <= !read_q;
      end
      if (accept) begin
        write_q <= !write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && write_q == 1'(e)) begin
        entry_write_q[e] <= core_req_write;
        entry_addr_q[e] <= core_req_addr;
        entry_wdata_q[e] <= core_req_wdata;
        entry_strb_q[e] <= core_req_strb;
      end
    end
  end

  assign core_req_ready = ready_q;
  assign head_valid = valid_q[read_q];
  assign head_write = entry_write_q[read_q];
  assign head_addr = entry_addr_q[read_q];
  assign head_wdata = entry_wdata_q[read_q];
  assign head_strb = entry_strb_q[read_q];

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_rdata_q <= rsp_rdata;
  end

  assign core_rsp_valid = rsp_valid_q;
  assign core_rsp_rdata = rsp_rdata_q;

endmodule
