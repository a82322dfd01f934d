module spm_lookup
  import spm_pkg::*;
#(
  parameter int NUM_BANKS = BANKS_DEFAULT,
  parameter int SOURCE = 0,
  localparam int BANK_W = $clog2(NUM_BANKS),
  localparam int AW = BANK_W + ROW_W,
  localparam int UP_W = WORD_W + STRB_W + AW + TAG_W
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 up_valid,
  input  logic [UP_W-1:0]      up_data,
  output logic                 up_credit,

  input  logic                 hold,
  input  logic                 sram_write,
  input  logic                 sram_read,
  input  logic [ROW_W-1:0]     sram_index,
  input  logic [SUB_W-1:0]     sram_wdata,
  output logic [SUB_W-1:0]     sram_rdata,

  output logic                 head_valid,
  output logic [PARTS-1:0]     head_dest,
  output logic [UP_W-1:0]      head_data,
  input  logic                 stamp,

  output logic                 idle
);

  localparam int BUFFER_DEPTH = UP_CREDITS;
  localparam int BUFFER_PTR_W = $clog2(BUFFER_DEPTH);
  localparam int BUFFER_COUNT_W = $clog2(BUFFER_DEPTH + 1);
  localparam int ENTRY_DEPTH = 3;
  localparam int ENTRY_COUNT_W = 2;
  localparam int ROW_LSB = WORD_W + STRB_W + BANK_W;

  // up-link input register
  logic            in_valid;
  logic [UP_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= up_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= up_data;
  end

  // read stage and entry queue state
  logic                                read_valid;
  logic [UP_W-1:0]                     read_data;
  logic [ENTRY_COUNT_W-1:0]            entry_count;
  logic [ENTRY_DEPTH-1:0][UP_W-1:0]    entry_data;
  logic [ENTRY_DEPTH-1:0][PARTS-1:0]   entry_dest;

  // input buffer
  logic [BUFFER_DEPTH-1:0][UP_W-1:0] buffer_data;
  logic [BUFFER_PTR_W-1:0]           buffer_read;
  logic [BUFFER_PTR_W-1:0]           buffer_write;
  logic [BUFFER_COUNT_W-1:0]         buffer_count;
  logic                              buffer_empty;
  logic                              issue;
  logic [UP_W-1:0]                   issue_data;
  logic [UP_W-1:0]                   buffer_head;
  logic                              entry_room;

  // a read is issued only while the read stage and the entry queue together hold two or fewer,
  // so the read data always finds a free entry one cycle later without waiting for a stamp
  assign issue = (in_valid || !buffer_empty) && entry_room && !hold;

  always_comb begin
    buffer_head = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (buffer_read == BUFFER_PTR_W'(e)) begin
        buffer_head = buffer_data[e];
      end
    end
  end

  assign issue_data = buffer_empty ? in_data : buffer_head;

  always_ff @(posedge clk) begin
    if (in_valid && !(issue && buffer_empty)) begin
      buffer_data[buffer_write] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
      buffer_empty <= 1'b1;
    end else begin
      logic push;
      logic pop;
      logic [BUFFER_COUNT_W-1:0] count_next;
      push = in_valid && !(issue && buffer_empty);
      pop = issue && !buffer_empty;
      count_next = buffer_count + BUFFER_COUNT_W'(push) - BUFFER_COUNT_W'(pop);
      if (push) begin
        buffer_write <= (buffer_write == BUFFER_PTR_W'(BUFFER_DEPTH - 1)) ? '0 : buffer_write + BUFFER_PTR_W'(1);
      end
      if (pop) begin
        buffer_read <= (buffer_read == BUFFER_PTR_W'(BUFFER_DEPTH - 1)) ? '0 : buffer_read + BUFFER_PTR_W'(1);
      end
      buffer_count <= count_next;
      buffer_empty <= count_next == '0;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_credit <= 1'b0;
    end else begin
      up_credit <= issue;
    end
  end

  // subscriber sram replica
  logic                 sram_enable;
  logic [ROW_W-1:0]     sram_address;
  logic [SUB_W-1:0]     sram_out;

  assign sram_enable = issue || sram_write || sram_read;

  // hold is high in every cycle of a ring access and no lookup is issued then
  assign sram_address = hold ? sram_index : issue_data[ROW_LSB +: ROW_W];

  spm_sub_sram u_sram (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write),
    .addr_in (sram_address),
    .wd_in   (sram_wdata),
    .rd_out  (sram_out)
  );

  assign sram_rdata = sram_out;

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= issue_data;
  end

  // entry queue
  // the source's own bit of the mask is dropped here
  logic [PARTS-1:0] read_dest;

  assign read_dest = sram_out[PARTS-1:0] & ~PARTS'(1 << SOURCE);

  logic [ENTRY_COUNT_W-1:0] entry_base;

  assign entry_base = entry_count - ENTRY_COUNT_W'(stamp);

  for (genvar j = 0; j < ENTRY_DEPTH; j++) begin : g_entry
    logic [UP_W-1:0]  shift_data;
    logic [PARTS-1:0] shift_dest;

    if (j < ENTRY_DEPTH - 1) begin : g_shift
      assign shift_data = entry_data[j + 1];
      assign shift_dest = entry_dest[j + 1];
    end else begin : g_last
      assign shift_data = entry_data[j];
      assign shift_dest = entry_dest[j];
    end

    always_ff @(posedge clk) begin
      if (read_valid && ENTRY_COUNT_W'(j) == entry_base) begin
        entry_data[j] <= read_data;
        entry_dest[j] <= read_dest;
      end else if (stamp) begin
        entry_data[j] <= shift_data;
        entry_dest[j] <= shift_dest;
      end
    end
  end

  // room for a read in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      entry_room <= 1'b1;
    end else begin
      entry_count <= entry_base + ENTRY_COUNT_W'(read_valid);
      entry_room <= 3'(entry_base) + 3'(read_valid) + 3'(issue) <= 3'd2;
    end
  end

  assign head_valid = entry_count != '0;
  assign head_dest = entry_dest[0];
  assign head_data = entry_data[0];

  assign idle = !read_valid && entry_count == '0;

endmodule
