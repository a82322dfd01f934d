module spm_uplink
  import spm_pkg::*;
#(
  parameter int UP_W = 87
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            push_valid,
  input  logic [UP_W-1:0] push_data,
  output logic            full,

  output logic            up_valid,
  output logic [UP_W-1:0] up_data,
  input  logic            up_credit
);

  localparam int POINTER_W = $clog2(UPLINK_DEPTH);
  localparam int CREDIT_W = $clog2(UP_CREDITS + 1);

  logic [UPLINK_DEPTH-1:0][UP_W-1:0] queue_q;
  logic [POINTER_W-1:0]              read_pointer_q;
  logic [POINTER_W-1:0]              write_pointer_q;
  logic [UPLINK_DEPTH-1:0]           valid_q;
  logic [CREDIT_W-1:0]               credits_q;
  logic                              credit_q;
  logic                              up_valid_q;
  logic [UP_W-1:0]                   up_data_q;

  logic send;

  assign send = valid_q[read_pointer_q] & (credits_q != '0);

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      valid_q <= '0;
    end else begin
      if (send) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push_valid) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      for (int e = 0; e < UPLINK_DEPTH; e++) begin
        if (push_valid && write_pointer_q == POINTER_W'(e)) begin
          valid_q[e] <= 1'b1;
        end else if (send && read_pointer_q == POINTER_W'(e)) begin
          valid_q[e] <= 1'b0;
        end
      end
    end
  end

  // the free entry at the write pointer is loaded every cycle
  always_ff @(posedge clk) begin
    if (!full) begin
      queue_q[write_pointer_q] <= push_data;
    end
  end

  assign full = &valid_q;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= CREDIT_W'(UP_CREDITS);
    end else begin
      credit_q <= up_credit;
      credits_q <= credits_q + CREDIT_W'(credit_q) - CREDIT_W'(send);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid_q <= 1'b0;
    end else begin
      up_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      up_data_q <= queue_q[read_pointer_q];
    end
  end

  assign up_valid = up_valid_q;
  assign up_data = up_data_q;

endmodule
