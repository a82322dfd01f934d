--- a/rtl/khulna_spm.sv
+++ b/rtl/khulna_spm.sv
@@ -251,6 +251,7 @@
   logic [PARTS-1:0]                  fifo_full;
   logic [6:0]                        window_occupancy;
   logic                              window_full;
+  logic                              window_stall;
 
   spm_sequencer u_sequencer (
     .clk              (clk),
@@ -267,7 +268,8 @@
     .ret_token        (ret_token),
     .ret_tag          (ret_tag),
     .window_occupancy (window_occupancy),
-    .window_full      (window_full)
+    .window_full      (window_full),
+    .window_stall     (window_stall)
   );
 
   spm_xbar #(.NUM_BANKS(NUM_BANKS)) u_xbar (
@@ -292,6 +294,7 @@
   logic                 status_load;
   logic                 status_clear;
   logic [STATUS_W-1:0]  status_clear_mask;
+  logic                 status_clear_stall;
   logic [STATUS_W-1:0]  status_capture;
 
   spm_ring u_ring (
@@ -314,6 +317,7 @@
     .status_load       (status_load),
     .status_clear      (status_clear),
     .status_clear_mask (status_clear_mask),
+    .status_clear_stall (status_clear_stall),
     .status_capture    (status_capture)
   );
 
@@ -324,9 +328,11 @@
     .window_full      (window_full),
     .fifo_full        (fifo_full),
     .drain_waited     (drain_waited),
+    .window_stall     (window_stall),
     .load             (status_load),
     .clear            (status_clear),
     .clear_mask       (status_clear_mask),
+    .clear_stall      (status_clear_stall),
     .capture          (status_capture)
   );
 
--- a/rtl/spm_ring.sv
+++ b/rtl/spm_ring.sv
@@ -23,6 +23,7 @@
   output logic                 status_load,
   output logic                 status_clear,
   output logic [STATUS_W-1:0]  status_clear_mask,
+  output logic                 status_clear_stall,
   input  logic [STATUS_W-1:0]  status_capture
 );
 
@@ -36,6 +37,7 @@
   localparam int BIT_REFUSED = 45;
   localparam int STATION_LSB = 41;
   localparam int INDEX_LSB = 33;
+  localparam int STALL_CLEAR_BIT = 24;
 
   localparam int SUBSCRIBER_STATION = 0;
   localparam int STATUS_STATION = 1;
@@ -60,6 +62,7 @@
   logic                                acknowledge_status;
   logic                                clk_busy_subscriber;
   logic                                clk_busy_status;
+  logic                                held_clear_stall;
 
   assign acknowledge = {acknowledge_status, acknowledge_subscriber};
   assign clk_busy = {clk_busy_status, clk_busy_subscriber};
@@ -153,8 +156,20 @@
         held_data[s] <= read_data[s];
       end
     end
+
+    // The status station also holds the written bit 24 on its own, stable while the request is
+    // high, for the clear of the window stall flag on clk.
+    if (s == STATUS_STATION) begin : g_stall_clear
+      always_ff @(posedge ring_clk) begin
+        if (take) begin
+          held_clear_stall <= in_frame[STALL_CLEAR_BIT];
+        end
+      end
+    end
   end
 
+  assign status_clear_stall = held_clear_stall;
+
   assign ring_out_valid = frame_valid[STATIONS-1];
   assign ring_out_data = frame[STATIONS-1];
 
--- a/rtl/spm_sequencer.sv
+++ b/rtl/spm_sequencer.sv
@@ -19,7 +19,8 @@
   output logic [PARTS-1:0][TAG_W-1:0]      ret_tag,
 
   output logic [6:0]                       window_occupancy,
-  output logic                             window_full
+  output logic                             window_full,
+  output logic                             window_stall
 );
 
   localparam int SPAN_W = 7;
@@ -166,6 +167,9 @@
     ret_tag <= head_tag;
   end
 
+  // a head waits while the window has no room for a stamp
+  assign window_stall = (|head_valid) && !room[0];
+
   // window occupancy for the status register
   logic [PARTS-1:0][SPAN_W-1:0] span_q;
   logic [SPAN_W-1:0]            occupancy_next;
--- a/rtl/spm_status.sv
+++ b/rtl/spm_status.sv
@@ -8,27 +8,34 @@
   input  logic                 window_full,
   input  logic [PARTS-1:0]     fifo_full,
   input  logic                 drain_waited,
+  input  logic                 window_stall,
 
   input  logic                 load,
   input  logic                 clear,
   input  logic [STATUS_W-1:0]  clear_mask,
+  input  logic                 clear_stall,
   output logic [STATUS_W-1:0]  capture
 );
 
   localparam int FULL_SEEN_LSB = 16;
   localparam int DRAIN_SEEN_BIT = 20;
+  localparam int STALL_SEEN_BIT = 24;
 
   // sticky flags
   logic [PARTS-1:0] full_seen;
   logic             drain_seen;
+  logic             stall_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       full_seen <= '0;
       drain_seen <= 1'b0;
+      stall_seen <= 1'b0;
     end else begin
       full_seen <= (full_seen & ~({PARTS{clear}} & clear_mask[FULL_SEEN_LSB +: PARTS])) | fifo_full;
       drain_seen <= (drain_seen && !(clear && clear_mask[DRAIN_SEEN_BIT])) || drain_waited;
+      // bit 24 clears by the ring station's own copy of the written bit
+      stall_seen <= (stall_seen && !(clear && clear_stall)) || window_stall;
     end
   end
 
@@ -44,6 +51,7 @@
     word[11:8] = fifo_full;
     word[FULL_SEEN_LSB +: PARTS] = full_seen | fifo_full;
     word[DRAIN_SEEN_BIT] = drain_seen | drain_waited;
+    word[STALL_SEEN_BIT] = stall_seen | window_stall;
   end
 
   // read capture
--- a/tb/tb_b0_khulna_spm.sv
+++ b/tb/tb_b0_khulna_spm.sv
@@ -10,6 +10,14 @@
   localparam int HELD_PARTIALS = 2;
   localparam int HELD_OLDER_AT = 8;
   localparam int STALL_BIT = 24;
+  localparam int STALL_BANK = 6;
+  localparam int LINK_CYCLES = 6;
+  localparam int HELD_WRITES = 14;
+  localparam int FILLER_STORES = 14;
+  localparam int STALL_MIDDLE = 44;
+  localparam int FILL_RESET_CYCLES = 36;
+  localparam int ONE_SOURCE_BURST = 11;
+  localparam int ONE_SOURCE_FILLERS = 30;
   localparam int SHARED_PAGE = 120;
   localparam int SLOT_STORES = 48;
   localparam int SLOT_TAIL = 16;
@@ -704,6 +712,262 @@
     settle_all("held path");
   endtask
 
+  // window stall
+  // partition 3 queues a pending store in every bank, each behind four partial writes of partitions
+  // 0 to 2 to one word of that bank in page 41, and a second store to the word of the next link's
+  // writes, behind which rule 2 holds those writes until the link's own store has retired. full
+  // writes of partition 0 to the word of the last link's own store, stamped after the chain, fill
+  // its queue and the down-link path, so FIFO 3 keeps its head while the chain drains. the other
+  // cores of partitions 0 to 2 store to pages of their own, and the window is full from 42 to 61
+  // cycles after the last link.
+  task automatic stall_setup();
+    for (int p = 0; p < PARTS; p++)
+      program_pages(16 + 8 * p, 8, 4'(1 << p));
+  endtask
+
+  // a link every six cycles, so that its two pending stores are stamped alone
+  function automatic longint stall_chain(longint t);
+    for (int i = 0; i < NUM_BANKS; i++) begin
+      int bank;
+      bank = (STALL_BANK + i) % NUM_BANKS;
+      for (int q = 0; q < 3; q++)
+        store(4 * q, word_at(41, bank), 8'h0f, random_word(), t);
+      store(0, word_at(41, bank), 8'h0f, random_word(), t + 2);
+      store(12, word_at(40, bank), 8'hff, random_word(), t + 4);
+      if (i < NUM_BANKS - 1)
+        store(13, word_at(41, (bank + 1) % NUM_BANKS), 8'hff, random_word(), t + 5);
+      t += LINK_CYCLES;
+    end
+    for (int k = 0; k < HELD_WRITES; k++)
+      store(0, word_at(40, (STALL_BANK + NUM_BANKS - 1) % NUM_BANKS), 8'hff, random_word(), t + k);
+    return t;
+  endfunction
+
+  // one round, started on a ring clock edge and returning at its last link. a ring command sent
+  // then acts about 45 cycles later, in the middle of the stall.
+  task automatic stall_round();
+    longint t;
+    @(posedge ring_clk);
+    @(posedge clk);
+    t = stall_chain(cycle + 10);
+    for (int k = 0; k < FILLER_STORES; k++)
+      for (int q = 0; q < 3; q++)
+        for (int c = 1; c < 4; c++)
+          store(4 * q + c, word_at(16 + 8 * q + k % 8, (STALL_BANK + 2 + k % 11) % NUM_BANKS), 8'hff,
+                random_word(), q == 0 ? t + HELD_WRITES : t);
+    wait_until(t);
+  endtask
+
+  // a round for each status read until bit 24 is seen
+  task automatic reach_stall(string label);
+    logic [31:0] status;
+    int reads;
+    for (reads = 0; reads < 20; reads++) begin
+      stall_round();
+      read_status(status);
+      if (status[STALL_BIT])
+        break;
+      wait_quiet();
+    end
+    info($sformatf("%s: status %08x after %0d reads", label, status, reads + 1));
+    if (!status[STALL_BIT])
+      fail($sformatf("%s: status %08x: no window stall reported", label, status));
+  endtask
+
+  // a read and a clear of bit 24 sent back to back: station 1 takes the first and refuses the other
+  task automatic race_read_clear(bit read_first, bit flag_before);
+    logic [47:0] commands[$];
+    logic [31:0] results[$];
+    int order[$];
+    logic [31:0] status;
+    int read_index;
+    read_index = read_first ? 0 : 1;
+    if (read_first) begin
+      commands.push_back(ring_frame(0, 1, 1, '0));
+      commands.push_back(ring_frame(1, 1, 2, 32'b1 << STALL_BIT));
+    end else begin
+      commands.push_back(ring_frame(1, 1, 2, 32'b1 << STALL_BIT));
+      commands.push_back(ring_frame(0, 1, 1, '0));
+    end
+    ring_batch(commands, results, order);
+    status = results[read_index];
+    check_status(status, 1);
+    if (order.size() != 2 || order[0] != 0)
+      fail($sformatf("the command sent first was not carried out first (order %p)", order));
+    else if (status[STALL_BIT] !== (read_first ? flag_before : 1'b0))
+      fail($sformatf("status %08x read %s a clear of bit 24", status, read_first ? "ahead of" : "after"));
+    read_status(status, 1);
+    if (status[STALL_BIT])
+      fail($sformatf("status %08x: bit 24 not cleared by writing 1", status));
+  endtask
+
+  task automatic test_stall();
+    logic [31:0] status;
+    stall_setup();
+
+    // set in the stall, and set again by a stall in the cycle of a clear
+    reach_stall("stall");
+    stall_round();
+    ring_write(1, 0, 32'b1 << STALL_BIT);
+    stall_round();
+    read_status(status);
+    if (status[7] && !status[STALL_BIT])
+      fail($sformatf("status %08x: window full under the stall traffic, bit 24 clear", status));
+    stop_traffic();
+    settle_all("stall");
+
+    // sticky once the stall has ended, and cleared only by writing 1 to bit 24
+    read_status(status, 1);
+    if (!status[STALL_BIT])
+      fail($sformatf("status %08x: bit 24 lost once the window drained", status));
+    ring_write(1, 0, ~(32'b1 << STALL_BIT));
+    read_status(status, 1);
+    if (!status[STALL_BIT] || status[20:16] != 0)
+      fail($sformatf("status %08x after writing 1 to every bit but 24", status));
+    race_read_clear(1, 1);
+    race_read_clear(1, 0);
+
+    reach_stall("second stall");
+    stop_traffic();
+    settle_all("second stall");
+    race_read_clear(0, 1);
+
+    stall_one_source();
+  endtask
+
+  // stall with one lookup waiting
+  // the chain of the stall rounds, then a burst of partition 1 that is stamped before the window is
+  // full and stores of partition 2 in every cycle, so that only lookup 2 holds a head while the window
+  // is full. the burst is tuned to the cycle: in the run, 12 cycles have lookup 2's head alone
+  // waiting on the full window and none has another head waiting, which the ports do not show.
+  // bursts of 10 and 9 stores a core leave 9 and 6 such cycles, and bursts of 12 or more leave at
+  // most one, because lookup 1 still waits when the window fills.
+  task automatic stall_one_source();
+    logic [31:0] status;
+    longint t;
+    ring_write(1, 0, 32'b1 << STALL_BIT);
+    read_status(status, 1);
+    if (status[STALL_BIT])
+      fail($sformatf("status %08x: bit 24 not cleared before the one-source stall", status));
+
+    t = stall_chain(cycle + 12);
+    for (int k = 0; k < ONE_SOURCE_BURST; k++)
+      for (int c = 1; c < 4; c++)
+        store(4 + c, word_at(24 + k % 8, (STALL_BANK + 2 + k % 11) % NUM_BANKS), 8'hff, random_word(), t);
+    for (int k = 0; k < ONE_SOURCE_FILLERS; k++)
+      for (int c = 0; c < 4; c++)
+        store(8 + c, word_at(32 + k % 8, (STALL_BANK + 2 + k % 11) % NUM_BANKS), 8'hff, random_word(), t);
+    wait_quiet();
+    read_status(status, 1);
+    info($sformatf("one-source stall: status %08x", status));
+    if (!status[STALL_BIT])
+      fail($sformatf("status %08x: no stall reported with lookup 2 alone waiting", status));
+    settle_all("one-source stall");
+  endtask
+
+  // resets
+  task automatic fabric_reset_pulse(int hold_cycles);
+    #(period_ns * 0.31);
+    rst_n = 0;
+    fabric_resetting = 1;
+    fabric_reset_at = cycle;
+    info("fabric reset asserted");
+    wait_cycles(hold_cycles);
+    if (core_req_ready !== '0)
+      fail($sformatf("ready %04x in cycle %0d of the fabric reset", core_req_ready, hold_cycles));
+    #(period_ns * 0.43);
+    for (int i = 0; i < CORES; i++)
+      accepted[i].delete();
+    model.fabric_reset();
+    rst_n = 1;
+    fabric_resetting = 0;
+    info("fabric reset released");
+  endtask
+
+  // each core's store and load, presented from the first cycle after the release
+  function automatic void first_access();
+    stop_traffic();
+    for (int i = 0; i < CORES; i++) begin
+      store(i, word_at(64 + i / 4, 1 + i % 4), 8'hff, random_word());
+      load(i, word_at(64 + i / 4, 1 + i % 4));
+    end
+  endfunction
+
+  task automatic ring_reset_pulse(logic [47:0] command, bit send);
+    @(negedge ring_clk);
+    if (send) begin
+      ring_in_valid = 1'b1;
+      ring_in_data = command;
+      @(negedge ring_clk);
+      ring_in_valid = 1'b0;
+      ring_in_data = '0;
+    end
+    @(posedge ring_clk);
+    #(3.7);
+    ring_rst_n = 0;
+    ring_resetting = 1;
+    info("ring reset asserted");
+    repeat (8) @(posedge ring_clk);
+    #(6.1);
+    ring_rst_n = 1;
+    info("ring reset released");
+    repeat (8) @(posedge ring_clk);
+    ring_seen.delete();
+    ring_resetting = 0;
+  endtask
+
+  task automatic test_stall_resets();
+    logic [31:0] status;
+    stall_setup();
+    program_pages(64, 4, 4'hf);
+
+    // the through-bus reset leaves the flag
+    // the reset starts in the stall and ends after it, so that the stall cannot set a lost flag again
+    reach_stall("before the through-bus reset");
+    stall_round();
+    wait_cycles(STALL_MIDDLE);
+    @(negedge clk);
+    fill_rst_n = 0;
+    wait_cycles(FILL_RESET_CYCLES);
+    @(negedge clk);
+    fill_rst_n = 1;
+    read_status(status);
+    if (!status[STALL_BIT])
+      fail($sformatf("status %08x: bit 24 lost in a through-bus reset", status));
+
+    // the ring reset leaves the flag, and a clear that it cuts is carried out once or not at all
+    stop_traffic();
+    settle_all("before the ring reset");
+    ring_reset_pulse('0, 0);
+    read_status(status, 1);
+    if (!status[STALL_BIT])
+      fail($sformatf("status %08x: bit 24 lost in a ring reset", status));
+    ring_reset_pulse(ring_frame(1, 1, 5, 32'b1 << STALL_BIT), 1);
+    read_status(status, 1);
+    info($sformatf("status %08x after a clear cut by the ring reset", status));
+    ring_write(1, 0, 32'b1 << STALL_BIT);
+    read_status(status, 1);
+    if (status[STALL_BIT])
+      fail($sformatf("status %08x: bit 24 not cleared after the ring reset", status));
+
+    // the fabric reset clears the flag in the middle of the stall
+    reach_stall("before the fabric reset");
+    stall_round();
+    wait_cycles(STALL_MIDDLE);
+    fork
+      fabric_reset_pulse(8);
+      begin
+        wait_cycles(2);
+        first_access();
+      end
+    join
+    wait_quiet();
+    read_status(status, 1);
+    if (status[STALL_BIT])
+      fail($sformatf("status %08x: bit 24 survived the fabric reset", status));
+    settle_all("after the fabric reset");
+  endtask
+
   task automatic program_pages(int first, int count, logic [3:0] mask);
     for (int p = first; p < first + count; p++)
       write_subscribers(p, mask);
@@ -728,6 +992,8 @@
     info($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
     case (test_name)
       "queue": test_queue();
+      "stall": test_stall();
+      "stall_resets": test_stall_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(10);
--- a/tb/tb_khulna_spm.sv
+++ b/tb/tb_khulna_spm.sv
@@ -2434,8 +2434,7 @@
         full_reads++;
       if (status[7] != (status[6:0] >= 7'd64))
         fail($sformatf("status %08x: window full flag disagrees with the occupancy", status));
-      if (status[24])
-        fail($sformatf("status %08x: bit 24 is set in A0", status));
+      // bit 24 of B0 records a stall on the full window, which B0's own runs check
       wait_cycles(10);
     end
   endtask
--- a/tb/spm_ref_model.sv
+++ b/tb/spm_ref_model.sv
@@ -401,7 +401,7 @@
         why = $sformatf("status %08x has unknown bits", status);
         return 0;
       end
-      if (status[15:12] != 0 || status[23:21] != 0 || status[31:24] != 0) begin
+      if (status[15:12] != 0 || status[23:21] != 0 || status[31:25] != 0) begin
         why = $sformatf("status %08x sets a spare bit", status);
         return 0;
       end
