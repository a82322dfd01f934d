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
  output logic              next_store,

  input  logic              rsp_valid,
  input  logic [WORD_W-1:0] rsp_rdata
);

  logic              ready_q;
  logic              head_valid_q;
  logic              head_write_q;
  logic [AW-1:0]     head_addr_q;
  logic [WORD_W-1:0] head_wdata_q;
  logic [STRB_W-1:0] head_strb_q;
  logic              skid_valid_q;
  logic              skid_write_q;
  logic [AW-1:0]     skid_addr_q;
  logic [WORD_W-1:0] skid_wdata_q;
  logic [STRB_W-1:0] skid_strb_q;
  logic              rsp_valid_q;
  logic [WORD_W-1:0] rsp_rdata_q;

  logic accept;
  logic head_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic head_write_next;

  // head register and skid, the head always in the same register
  // ready is registered, so an accepted request always finds the skid free
  assign accept = core_req_valid & ready_q;
  assign head_load = !head_valid_q | head_pop;
  assign head_valid_next = head_load ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_next = !head_pop & (skid_valid_q | (head_valid_q & accept));

  // head of the next cycle is a store, for the crossbar's registered store choice
  assign head_write_next = head_load ? (skid_valid_q ? skid_write_q : core_req_write) : head_write_q;
  assign next_store = head_valid_next & head_write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= !(head_valid_next & skid_valid_next);
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid_q) begin
        head_write_q <= skid_write_q;
        head_addr_q <= skid_addr_q;
        head_wdata_q <= skid_wdata_q;
        head_strb_q <= skid_strb_q;
      end else begin
        head_write_q <= core_req_write;
        head_addr_q <= core_req_addr;
        head_wdata_q <= core_req_wdata;
        head_strb_q <= core_req_strb;
      end
    end
    if (accept) begin
      skid_write_q <= core_req_write;
      skid_addr_q <= core_req_addr;
      skid_wdata_q <= core_req_wdata;
      skid_strb_q <= core_req_strb;
    end
  end

  assign core_req_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_write = head_write_q;
  assign head_addr = head_addr_q;
  assign head_wdata = head_wdata_q;
  assign head_strb = head_strb_q;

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
