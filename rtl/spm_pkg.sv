package spm_pkg;

  // the package serves both levels, so each level leaves some of these unread
  // verilator lint_off UNUSEDPARAM

  // sizing parameter of the partition, set from the first synthesis
  localparam int BANKS_DEFAULT = 16;

  localparam int ROWS = 256;
  localparam int ROW_W = $clog2(ROWS);
  localparam int WORD_W = 64;
  localparam int STRB_W = 8;
  localparam int TOKEN_W = 12;
  localparam int TAG_W = 4;
  localparam int CORES = 4;
  localparam int PARTS = 4;

  localparam int PENDING_DEPTH = 16;
  localparam int UPLINK_DEPTH = 8;
  localparam int FWD_DEPTH = 4;
  localparam int QUEUE_COUNT_W = $clog2(FWD_DEPTH + 1);
  localparam int DEST_DEPTH = 8;
  localparam int UP_CREDITS = 6;
  localparam int DN_CREDITS = 6;
  localparam int WINDOW_MAX = 64;
  localparam int HOLD_OFF_CYCLES = 16;

  localparam int RING_W = 48;
  localparam int SUB_W = 32;
  localparam int STATUS_W = 32;

  localparam int FILL_DATA_W = 512;
  localparam int FILL_SIDE_W = 64;
  localparam int FILL_CREDIT_W = 16;

  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS = 3;
  // verilator lint_on UNUSEDPARAM

  // a older than b by serial-number arithmetic
  // The sign of b - a is taken from the top bits and a compare of the lower ones, which synthesis
  // builds as a tree, where the subtraction became a ripple on the banks' core-accept paths.
  function automatic logic token_older(input logic [TOKEN_W-1:0] a, input logic [TOKEN_W-1:0] b);
    logic borrow;
    borrow = b[TOKEN_W-2:0] < a[TOKEN_W-2:0];
    return (a != b) && !(a[TOKEN_W-1] ^ b[TOKEN_W-1] ^ borrow);
  endfunction

endpackage
