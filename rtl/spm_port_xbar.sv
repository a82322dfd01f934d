module spm_port_xbar
  import spm_pkg::*;
#(
  parameter int NUM_BANKS = BANKS_DEFAULT,
  parameter int BANK_W = $clog2(NUM_BANKS),
  parameter int AW = BANK_W + ROW_W
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [CORES-1:0]                    head_valid,
  input  logic [CORES-1:0]                    head_write,
  input  logic [CORES-1:0][AW-1:0]            head_addr,
  input  logic [CORES-1:0][WORD_W-1:0]        head_wdata,
  input  logic [CORES-1:0][STRB_W-1:0]        head_strb,
  output logic [CORES-1:0]                    head_pop,
  input  logic [CORES-1:0]                    next_store,

  output logic [CORES-1:0]                    rsp_valid,
  output logic [CORES-1:0][WORD_W-1:0]        rsp_rdata,

  input  logic                                store_blocked,
  output logic                                store_push,
  output logic [AW-1:0]                       store_addr,
  output logic [STRB_W-1:0]                   store_strb,
  output logic [WORD_W-1:0]                   store_wdata,

  input  logic [NUM_BANKS-1:0]                bank_core_ok,
  output logic [NUM_BANKS-1:0]                bank_valid,
  output logic [NUM_BANKS-1:0]                bank_write,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]     bank_row,
  output logic [NUM_BANKS-1:0]                bank_store,
  output logic [ROW_W-1:0]                    store_row,
  input  logic [NUM_BANKS-1:0][WORD_W-1:0]    bank_rdata
);

  localparam int CORE_W = $clog2(CORES);

  logic [CORE_W-1:0]                store_last_q;
  logic [CORES-1:0]                 store_select_q;
  logic [CORE_W-1:0]                store_last_next;
  logic [CORES-1:0]                 store_select_next;
  logic [NUM_BANKS-1:0][CORE_W-1:0] bank_last_q;
  logic [CORES-1:0][NUM_BANKS-1:0]  request;
  logic [CORES-1:0][NUM_BANKS-1:0]  grant;
  logic [NUM_BANKS-1:0][CORE_W-1:0] grant_index;
  logic [CORES-1:0]                 rsp_pending_q;
  logic [CORES-1:0]                 rsp_load_q;
  logic [CORES-1:0][BANK_W-1:0]     rsp_bank_q;

  // one store candidate per cycle, round robin over cores
  // the choice is made a cycle ahead from the ports' next heads, so the store data
  // and strobes leave the centre without waiting for the arbitration
  always_comb begin
    logic [CORE_W-1:0] index;
    logic found;
    store_last_next = store_last_q;
    for (int c = 0; c < CORES; c++) begin
      if (store_push && store_select_q[c]) begin
        store_last_next = CORE_W'(c);
      end
    end
    store_select_next = '0;
    found = 1'b0;
    for (int k = 1; k <= CORES; k++) begin
      index = store_last_next + CORE_W'(k);
      if (!found && next_store[index]) begin
        store_select_next[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_last_q <= '0;
      store_select_q <= '0;
    end else begin
      store_last_q <= store_last_next;
      store_select_q <= store_select_next;
    end
  end

  // bank requests
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request[c][b] = head_valid[c]
                      & (head_addr[c][BANK_W-1:0] == BANK_W'(b))
                      & (!head_write[c] | (store_select_q[c] & !store_blocked))
                      & bank_core_ok[b];
      end
    end
  end

  // round robin per bank
  always_comb begin
    logic [CORE_W-1:0] index;
    logic found;
    grant = '0;
    grant_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      found = 1'b0;
      for (int k = 1; k <= CORES; k++) begin
        index = bank_last_q[b] + CORE_W'(k);
        if (!found && request[index][b]) begin
          grant[index][b] = 1'b1;
          grant_index[b] = index;
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      head_pop[c] = |grant[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_last_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_valid[b]) begin
          bank_last_q[b] <= grant_index[b];
        end
      end
    end
  end

  // request to each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_valid[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_row[b] = '0;
      for (int c = 0; c < CORES; c++) begin
        bank_valid[b] = bank_valid[b] | grant[c][b];
        bank_write[b] = bank_write[b] | (grant[c][b] & head_write[c]);
        bank_row[b] = bank_row[b] | ({ROW_W{grant[c][b]}} & head_addr[c][AW-1:BANK_W]);
      end
    end
  end

  // store candidate to the banks, the pending table and the up-link queue
  always_comb begin
    store_push = 1'b0;
    store_addr = '0;
    store_strb = '0;
    store_wdata = '0;
    for (int c = 0; c < CORES; c++) begin
      store_push = store_push | (head_pop[c] & head_write[c]);
      store_addr = store_addr | ({AW{store_select_q[c]}} & head_addr[c]);
      store_strb = store_strb | ({STRB_W{store_select_q[c]}} & head_strb[c]);
      store_wdata = store_wdata | ({WORD_W{store_select_q[c]}} & head_wdata[c]);
    end
  end

  // the bank adds its own core_ok, so the target carries no arbitration
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_store[b] = (|store_select_q) & !store_blocked & (store_addr[BANK_W-1:0] == BANK_W'(b));
    end
  end

  assign store_row = store_addr[AW-1:BANK_W];

  // responses one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_pending_q <= '0;
    end else begin
      rsp_pending_q <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (head_pop[c]) begin
        rsp_load_q[c] <= !head_write[c];
        rsp_bank_q[c] <= head_addr[c][BANK_W-1:0];
      end
    end
  end

  // store answers carry zero, and read data is used only after a read
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      rsp_valid[c] = rsp_pending_q[c];
      rsp_rdata[c] = (rsp_pending_q[c] & rsp_load_q[c]) ? bank_rdata[rsp_bank_q[c]] : '0;
    end
  end

endmodule
