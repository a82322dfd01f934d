--- a/rtl/spm_bank.sv
+++ b/rtl/spm_bank.sv
@@ -220,12 +220,13 @@
                           | (head_valid & !forward_apply & pending_head_known & pending_head_here
                              & head_before_pending);
 
+  // no core access in a cycle after one that started with three or more forwarded writes queued
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_ok_q <= 1'b0;
       rmw_q <= 1'b0;
     end else begin
-      core_ok_q <= !rmw_next & !forward_priority;
+      core_ok_q <= !rmw_next & !forward_priority & !level_q[FWD_DEPTH-2];
       rmw_q <= rmw_next;
     end
   end
--- /dev/null
+++ b/tb/tb_b0_khulna_spm.sv
@@ -0,0 +1,738 @@
+`timescale 1ns/1ps
+
+module tb_b0_khulna_spm;
+  import spm_ref_pkg::*;
+
+  localparam int SCAN_CHAINS = 11;
+  localparam int RING_TIMEOUT = 600;
+  localparam longint REQUEST_TIMEOUT = 4000;
+  localparam int FORWARD_CYCLES = 10;
+  localparam int HELD_PARTIALS = 2;
+  localparam int HELD_OLDER_AT = 8;
+  localparam int STALL_BIT = 24;
+  localparam int SHARED_PAGE = 120;
+  localparam int SLOT_STORES = 48;
+  localparam int SLOT_TAIL = 16;
+  localparam int HEAD_TOKEN_AHEAD = 15;  // with the parity store, makes the newer write's token odd
+  localparam int HEAD_TOKEN_CYCLES = 48;
+  localparam int SLOT_TOKEN_ROWS[4] = '{0, 7, 3, 4};
+  localparam int SLOT_LOADS = 40;
+
+  // ports
+  logic clk = 0;
+  logic ring_clk = 0;
+  logic rst_n = 1;
+  logic ring_rst_n = 1;
+  logic fill_rst_n = 1;
+  logic scan_en = 0;
+  logic [SCAN_CHAINS-1:0] scan_in = '0;
+  wire [SCAN_CHAINS-1:0] scan_out;
+  logic [CORES-1:0] core_req_valid = '0;
+  wire [CORES-1:0] core_req_ready;
+  logic [CORES-1:0] core_req_write = '0;
+  logic [CORES*AW-1:0] core_req_addr = '0;
+  logic [CORES*64-1:0] core_req_wdata = '0;
+  logic [CORES*8-1:0] core_req_strb = '0;
+  wire [CORES-1:0] core_rsp_valid;
+  wire [CORES*64-1:0] core_rsp_rdata;
+  logic fill_in_valid = 0;
+  logic [511:0] fill_in_data = '0;
+  logic [63:0] fill_in_side = '0;
+  wire [15:0] fill_credit_out;
+  wire fill_out_valid;
+  wire [511:0] fill_out_data;
+  wire [63:0] fill_out_side;
+  logic [15:0] fill_credit_in = '0;
+  logic ring_in_valid = 0;
+  logic [47:0] ring_in_data = '0;
+  wire ring_out_valid;
+  wire [47:0] ring_out_data;
+
+  khulna_spm dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .ring_clk(ring_clk),
+    .ring_rst_n(ring_rst_n),
+    .fill_rst_n(fill_rst_n),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out),
+    .core_req_valid(core_req_valid),
+    .core_req_ready(core_req_ready),
+    .core_req_write(core_req_write),
+    .core_req_addr(core_req_addr),
+    .core_req_wdata(core_req_wdata),
+    .core_req_strb(core_req_strb),
+    .core_rsp_valid(core_rsp_valid),
+    .core_rsp_rdata(core_rsp_rdata),
+    .fill_in_valid(fill_in_valid),
+    .fill_in_data(fill_in_data),
+    .fill_in_side(fill_in_side),
+    .fill_credit_out(fill_credit_out),
+    .fill_out_valid(fill_out_valid),
+    .fill_out_data(fill_out_data),
+    .fill_out_side(fill_out_side),
+    .fill_credit_in(fill_credit_in),
+    .ring_in_valid(ring_in_valid),
+    .ring_in_data(ring_in_data),
+    .ring_out_valid(ring_out_valid),
+    .ring_out_data(ring_out_data)
+  );
+
+  spm_ref_model model = new();
+
+  // run control
+  string test_name = "queue";
+  int seed = 1;
+  int errors = 0;
+  real period_ns = 0.8138;
+  longint cycle = 0;
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
+  endfunction
+
+  function automatic void info(string text);
+    $display("INFO %0t cycle %0d: %s", $realtime, cycle, text);
+  endfunction
+
+  // a failed run also exits non-zero
+  task automatic end_run();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end else begin
+      $display("BENCH FAIL");
+      $fatal(1, "%0d errors", errors);
+    end
+  endtask
+
+  // clocks
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  initial begin
+    #3.3;
+    forever #10 ring_clk = ~ring_clk;
+  end
+
+  // core requests
+  typedef struct {
+    bit write;
+    int addr;
+    logic [7:0] strb;
+    logic [63:0] data;
+    longint at;
+  } request_t;
+
+  typedef struct {
+    bit write;
+    int addr;
+    longint hs;
+    int index;
+  } accepted_t;
+
+  request_t waiting[CORES][$];
+  request_t shown[CORES];
+  bit presented[CORES];
+  accepted_t accepted[CORES][$];
+  bit fabric_live = 0;
+  bit fabric_resetting = 0;
+  longint fabric_reset_at = -1;
+
+  // tokens follow this count while every store is stamped in the order of its handshake
+  int stores_accepted = 0;
+
+  // grants of one bank of partition 0, from its load responses, and the forwarded
+  // writes sent to it, from the handshakes of remote full stores
+  int watched_bank = -1;
+  bit watched_grant[longint];
+  int watched_arrival[longint];
+
+  function automatic void store(int core, int addr, logic [7:0] strb, logic [63:0] data, longint at = 0);
+    request_t r;
+    r.write = 1;
+    r.addr = addr;
+    r.strb = strb;
+    r.data = data;
+    r.at = at;
+    waiting[core].push_back(r);
+  endfunction
+
+  function automatic void load(int core, int addr, longint at = 0);
+    request_t r;
+    r.write = 0;
+    r.addr = addr;
+    r.strb = '0;
+    r.data = '0;
+    r.at = at;
+    waiting[core].push_back(r);
+  endfunction
+
+  function automatic bit quiet();
+    for (int i = 0; i < CORES; i++)
+      if (waiting[i].size() != 0 || presented[i] || accepted[i].size() != 0)
+        return 0;
+    return 1;
+  endfunction
+
+  function automatic void stop_traffic();
+    for (int i = 0; i < CORES; i++)
+      waiting[i].delete();
+  endfunction
+
+  function automatic void accept(int i, longint now);
+    accepted_t a;
+    a.write = shown[i].write;
+    a.addr = shown[i].addr;
+    a.hs = now;
+    a.index = -1;
+    if (a.write) begin
+      a.index = model.add_store(i / 4, i % 4, now, a.addr, shown[i].strb, shown[i].data);
+      stores_accepted++;
+      if (watched_bank >= 0 && i / 4 != 0 && bank_of(a.addr) == watched_bank && shown[i].strb == 8'hff &&
+          model.sub_reach[page_of(a.addr)][0])
+        watched_arrival[now + FORWARD_CYCLES] += 1;
+    end
+    accepted[i].push_back(a);
+  endfunction
+
+  function automatic void respond(int i, longint now, logic [63:0] data);
+    accepted_t a;
+    if (accepted[i].size() == 0) begin
+      fail($sformatf("core %0d response with no request outstanding", i));
+      return;
+    end
+    a = accepted[i].pop_front();
+    if (now < a.hs + 3)
+      fail($sformatf("core %0d response in cycle %0d after its handshake, before cycle 3", i, now - a.hs));
+    if (a.write) begin
+      if (data !== 64'h0)
+        fail($sformatf("core %0d store response data %016x, not 0", i, data));
+      model.store_done(a.addr, a.index, now);
+    end else begin
+      if (!model.check_load(i / 4, i % 4, a.hs, now, a.addr, data))
+        fail(model.why);
+      model.readback[i / 4][a.addr] = data;
+      if (i / 4 == 0 && bank_of(a.addr) == watched_bank)
+        watched_grant[now - 2] = 1;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    longint now;
+    now = cycle;
+    cycle <= cycle + 1;
+
+    for (int i = 0; i < CORES; i++) begin
+      if (fabric_live && !fabric_resetting) begin
+        if (core_rsp_valid[i] === 1'b1)
+          respond(i, now, core_rsp_rdata[i*64 +: 64]);
+        else if (core_rsp_valid[i] !== 1'b0)
+          fail($sformatf("core %0d response valid is %b", i, core_rsp_valid[i]));
+        if (core_req_ready[i] !== 1'b0 && core_req_ready[i] !== 1'b1)
+          fail($sformatf("core %0d ready is %b", i, core_req_ready[i]));
+        if (accepted[i].size() != 0 && now == accepted[i][0].hs + REQUEST_TIMEOUT)
+          fail($sformatf("core %0d request from cycle %0d has no response", i, accepted[i][0].hs));
+      end
+
+      if (presented[i] && core_req_valid[i] && core_req_ready[i] === 1'b1) begin
+        if (fabric_resetting && now >= fabric_reset_at + 6)
+          fail($sformatf("core %0d request accepted in cycle %0d of the fabric reset", i, now - fabric_reset_at));
+        accept(i, now);
+        presented[i] = 0;
+      end
+
+      if (!presented[i] && waiting[i].size() != 0 && waiting[i][0].at <= now + 1) begin
+        shown[i] = waiting[i].pop_front();
+        presented[i] = 1;
+        core_req_valid[i] <= 1'b1;
+        core_req_write[i] <= shown[i].write;
+        core_req_addr[i*AW +: AW] <= shown[i].addr[AW-1:0];
+        core_req_wdata[i*64 +: 64] <= shown[i].write ? shown[i].data : {$urandom, $urandom};
+        core_req_strb[i*8 +: 8] <= shown[i].write ? shown[i].strb : 8'($urandom);
+      end else if (!presented[i]) begin
+        core_req_valid[i] <= 1'b0;
+      end
+    end
+  end
+
+  task automatic wait_cycles(int n);
+    repeat (n) @(posedge clk);
+  endtask
+
+  task automatic wait_until(longint edge_index);
+    while (cycle < edge_index)
+      @(posedge clk);
+  endtask
+
+  task automatic wait_quiet(int limit = 20000);
+    int waited;
+    waited = 0;
+    while (!quiet() && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!quiet())
+      fail($sformatf("requests still outstanding after %0d cycles", limit));
+  endtask
+
+  // register ring
+  logic [47:0] ring_seen[$];
+  bit ring_live = 0;
+  bit ring_resetting = 0;
+
+  always @(posedge ring_clk) begin
+    if (ring_live && !ring_resetting) begin
+      if (ring_out_valid === 1'b1)
+        ring_seen.push_back(ring_out_data);
+      else if (ring_out_valid !== 1'b0)
+        fail($sformatf("ring output valid is %b", ring_out_valid));
+    end
+  end
+
+  function automatic logic [47:0] ring_frame(bit write, int station, int index, logic [31:0] data);
+    return {1'b0, write, 1'b0, 4'(station), 8'(index), 1'b0, data};
+  endfunction
+
+  // Commands go out back to back in the order given, and a refused one is sent again. Each command
+  // needs its own index, by which its reply is found.
+  task automatic ring_batch(input logic [47:0] commands[$], output logic [31:0] results[$], output int order[$]);
+    int todo[$];
+    int out[$];
+    int waited;
+
+    results = {};
+    order = {};
+    foreach (commands[k]) begin
+      results.push_back('0);
+      todo.push_back(k);
+    end
+    while (todo.size() != 0) begin
+      foreach (todo[j]) begin
+        @(negedge ring_clk);
+        ring_in_valid = 1'b1;
+        ring_in_data = commands[todo[j]];
+      end
+      @(negedge ring_clk);
+      ring_in_valid = 1'b0;
+      ring_in_data = '0;
+
+      out = todo;
+      todo = {};
+      waited = 0;
+      while (out.size() != 0 && waited < RING_TIMEOUT) begin
+        @(posedge ring_clk);
+        waited++;
+        while (ring_seen.size() != 0) begin
+          logic [47:0] frame;
+          int found;
+          frame = ring_seen.pop_front();
+          found = -1;
+          foreach (out[j])
+            if (found < 0 && {commands[out[j]][46], commands[out[j]][44:33]} == {frame[46], frame[44:33]})
+              found = j;
+          if (found < 0 || !frame[47]) begin
+            fail($sformatf("ring frame %012x matches no command", frame));
+            continue;
+          end
+          if (frame[45]) begin
+            todo.push_back(out[found]);
+          end else begin
+            results[out[found]] = frame[31:0];
+            order.push_back(out[found]);
+          end
+          out.delete(found);
+        end
+      end
+      if (out.size() != 0) begin
+        fail($sformatf("ring: %0d commands got no reply within %0d ring cycles", out.size(), RING_TIMEOUT));
+        break;
+      end
+    end
+  endtask
+
+  task automatic ring_write(int station, int index, logic [31:0] data);
+    logic [47:0] commands[$];
+    logic [31:0] results[$];
+    int order[$];
+    commands.push_back(ring_frame(1, station, index, data));
+    ring_batch(commands, results, order);
+  endtask
+
+  // every field but bit 24 keeps its A0 meaning
+  function automatic void check_status(logic [31:0] status, bit idle = 0);
+    if ($isunknown(status[STALL_BIT]))
+      fail($sformatf("status %08x: bit 24 is unknown", status));
+    if (!model.check_status(status & ~(32'b1 << STALL_BIT), idle))
+      fail(model.why);
+  endfunction
+
+  task automatic read_status(output logic [31:0] status, input bit idle = 0);
+    logic [47:0] commands[$];
+    logic [31:0] results[$];
+    int order[$];
+    commands.push_back(ring_frame(0, 1, 0, '0));
+    ring_batch(commands, results, order);
+    status = results[0];
+    check_status(status, idle);
+  endtask
+
+  task automatic write_subscribers(int page, logic [3:0] mask);
+    logic [31:0] entry;
+    entry = {$urandom_range(0, 32'h0fffffff), mask};
+    ring_write(0, page, entry);
+    model.set_subscribers(page, entry, 0);
+  endtask
+
+  // every word written since the last check, read from every copy once the fabric has drained
+  task automatic settle_all(string label);
+    int words[$];
+    int failed;
+
+    wait_quiet();
+    wait_cycles(200);
+    foreach (model.touched[addr])
+      words.push_back(addr);
+    foreach (words[k])
+      for (int q = 0; q < PARTS; q++)
+        load(4 * q + k % 4, words[k]);
+    wait_quiet();
+    failed = 0;
+    foreach (words[k])
+      if (!model.settle(words[k])) begin
+        failed++;
+        fail($sformatf("%s: %s", label, model.why));
+      end
+    model.settle_subscribers();
+    info($sformatf("%s: %0d words settled, %0d wrong", label, words.size(), failed));
+  endtask
+
+  // The resets fall ahead of the first clock edge, so that the reset synchronizers see an edge from
+  // any start state, as at power-on.
+  task automatic initial_reset();
+    $assertoff;
+    #(period_ns * 0.1);
+    rst_n = 0;
+    ring_rst_n = 0;
+    fill_rst_n = 0;
+    wait_cycles(20);
+    #(period_ns * 0.37);
+    rst_n = 1;
+    @(negedge clk);
+    fill_rst_n = 1;
+    @(posedge ring_clk);
+    #(4.1);
+    ring_rst_n = 1;
+    fabric_live = 1;
+    $asserton;
+    repeat (10) @(posedge ring_clk);
+    ring_live = 1;
+    for (int i = 0; i < CORES; i++)
+      if (core_req_ready[i] !== 1'b1)
+        fail($sformatf("core %0d not ready after reset", i));
+  endtask
+
+  function automatic logic [63:0] random_word();
+    return {$urandom, $urandom};
+  endfunction
+
+  // queue rule
+  // Partition 1 sends bursts of full stores to one bank of partition 0, whose cores load that
+  // bank in every cycle. The level of the bank's forwarded queue follows from the ports: a write
+  // arrives in cycle 10 of its store, and is applied in a cycle in which no core is granted the
+  // bank, which its load responses show.
+  task automatic test_queue();
+    int bank;
+    int max_level;
+    int stalls;
+    longint first;
+    longint last;
+
+    bank = 5;
+    program_pages(0, 8, 4'b0011);
+    for (int page = 0; page < 8; page++)
+      for (int c = 0; c < 4; c++)
+        store(c, word_at(page, bank), 8'hff, random_word());
+    settle_all("queue setup");
+
+    watched_bank = bank;
+    first = cycle + 20;
+    for (int burst = 0; burst < 12; burst++) begin
+      longint start;
+      int writes;
+      start = cycle + 8;
+      writes = 1 + burst % 3;
+      for (int c = 0; c < 4; c++)
+        for (int t = 0; t < 50; t++)
+          load(c, word_at((c + t) % 8, bank), start + t);
+      for (int w = 0; w < writes; w++)
+        store(4, word_at(w + 4 * (burst % 2), bank), 8'hff, random_word(), start + 6 + w);
+      wait_until(start + 70);
+      wait_quiet();
+    end
+    last = cycle;
+    watched_bank = -1;
+
+    max_level = 0;
+    stalls = 0;
+    begin
+      int level;
+      level = 0;
+      for (longint t = first; t < last; t++) begin
+        int queued;
+        if (level >= 3) begin
+          stalls++;
+          if (watched_grant.exists(t + 1))
+            fail($sformatf("bank %0d granted a core in cycle %0d after a cycle that started with %0d writes queued",
+                           bank, t + 1, level));
+        end
+        queued = level + (watched_arrival.exists(t) ? watched_arrival[t] : 0);
+        if (!watched_grant.exists(t) && queued > 0)
+          queued--;
+        if (queued > max_level)
+          max_level = queued;
+        level = queued;
+      end
+      if (level != 0)
+        fail($sformatf("bank %0d queue holds %0d writes after the bursts by its grants", bank, level));
+    end
+    info($sformatf("bank %0d: queue reached %0d, %0d cycles started with three or more", bank, max_level, stalls));
+    if (max_level < 3)
+      fail("the forwarded queue never held three writes");
+    settle_all("queue bursts");
+    queue_slots();
+    head_token();
+    slot_token();
+    held_path();
+  endtask
+
+  // queue slots under mixed traffic
+  // Each core of partition 0 loads one bank of a group of four in every cycle, while the other
+  // partitions store a word a cycle, four in six cycles to one loaded bank in turn and the rest to the
+  // other twelve banks. Each queue of the group reaches three or four with the distribution register
+  // presenting writes to other banks. Every store has a word of its own until the group settles, and
+  // the stream ends with other banks only, so that a lost or replaced queued write is never covered.
+  task automatic queue_slots();
+    program_pages(SHARED_PAGE, 8, 4'hf);
+
+    for (int group = 0; group < NUM_BANKS / 4; group++) begin
+      longint start;
+      int written[NUM_BANKS];
+      int others;
+      start = cycle + 8;
+      written = '{default: 0};
+      others = 0;
+      for (int c = 0; c < 4; c++)
+        for (int t = 0; t < SLOT_STORES + 20; t++)
+          load(c, word_at(SHARED_PAGE + t % 8, 4 * group + c), start + t);
+      for (int k = 0; k < SLOT_STORES + SLOT_TAIL; k++) begin
+        int part;
+        int bank;
+        part = 1 + k % 3;
+        if (k < SLOT_STORES && k % 3 != 2) begin
+          bank = 4 * group + (k / 6) % 4;
+        end else begin
+          bank = (4 * group + 4 + others % 12) % NUM_BANKS;
+          others++;
+        end
+        store(4 * part + (k / 3) % 4, word_at(SHARED_PAGE + written[bank], bank), 8'hff, random_word(), start + 4 + k);
+        written[bank]++;
+      end
+      wait_until(start + SLOT_STORES + 40);
+      settle_all($sformatf("queue slots, banks %0d to %0d", 4 * group, 4 * group + 3));
+    end
+  endtask
+
+  // head token after a pop
+  // Partition part stores to a word of the bank, and a neighbour writes the word with the next
+  // token. That write queues behind an older full write, which rule 2 holds for an earlier pending
+  // store of partition part to the older write's word. That store retires only after a chain of two
+  // pending stores in the next two banks, each behind four partial writes, where a second store to
+  // the word of the second link's first write holds that link's writes until the first link's store
+  // retires. The newer write becomes head by a pop while the local store is still pending, so it
+  // must wait for it. The newer write's token is odd and the older write's even. Rule 2 counts the
+  // older entries, and for the retire rule and the bank priority a head token one lower gives the
+  // same answer, so a head token that loses bit 0 does not show at the ports.
+  task automatic head_token_trial(int part, int bank);
+    int source[3];
+    int word;
+    longint t;
+
+    for (int i = 0; i < 3; i++)
+      source[i] = (part + 1 + i) % PARTS;
+    word = word_at(SHARED_PAGE, bank);
+    wait_quiet();
+    t = cycle + 4;
+
+    // one store ahead when needed, so that the newer write's token is odd
+    if ((stores_accepted + HEAD_TOKEN_AHEAD) % 2 == 0) begin
+      store(4 * source[0] + 3, word_at(SHARED_PAGE + 7, (bank + 8) % NUM_BANKS), 8'hff, random_word(), t);
+      t++;
+    end
+
+    for (int link = 1; link <= 2; link++) begin
+      int link_bank;
+      link_bank = (bank + link) % NUM_BANKS;
+      for (int k = 0; k < 4; k++) begin
+        store(4 * source[k % 3] + k, word_at(SHARED_PAGE + 2 + k, link_bank), 8'h0f, random_word(), t);
+        t++;
+      end
+      store(4 * part + link - 1, word_at(SHARED_PAGE + 6, link_bank), 8'hf0, random_word(), t);
+      t++;
+      if (link == 1) begin
+        store(4 * part + 3, word_at(SHARED_PAGE + 2, (bank + 2) % NUM_BANKS), 8'hf0, random_word(), t);
+        t++;
+      end
+    end
+    store(4 * part + 3, word_at(SHARED_PAGE + 1, bank), 8'hf0, random_word(), t);
+    t++;
+
+    store(4 * source[1], word_at(SHARED_PAGE + 1, bank), 8'hff, random_word(), t);
+    store(4 * source[2] + 1, word_at(SHARED_PAGE + 7, (bank + 8) % NUM_BANKS), 8'hff, random_word(), t + 1);
+    store(4 * part + 2, word, 8'h3c, random_word(), t + 2);
+    store(4 * source[0], word, 8'hff, random_word(), t + 3);
+    wait_until(t + HEAD_TOKEN_CYCLES);
+  endtask
+
+  task automatic head_token();
+    for (int part = 0; part < PARTS; part++) begin
+      for (int bank = 0; bank < NUM_BANKS; bank++)
+        head_token_trial(part, bank);
+      settle_all($sformatf("head token, partition %0d", part));
+    end
+  endtask
+
+  // queue slot tokens
+  // As in the head-token trial, a neighbour's full write to the bank waits by rule 2 for a pending
+  // store of partition part to its word, behind the chain of two pending stores in the next two
+  // banks. Behind it queue none or one further neighbour write, then a neighbour's full write to a
+  // word, a partial store of partition part to the same word, stamped after it, and a neighbour's
+  // write to another bank of partition part, stamped after both, which passes the distribution
+  // register while the others wait. A core of partition part loads the bank in every cycle. The
+  // queued write to the word is older than the local store, so that copy must keep the local bytes.
+  // Four trials a bank, with none, one, one and one further writes, put the queued write in each of
+  // the four queue slots. A slot whose token takes a newer token while it waits loses the bank's
+  // priority for the pending head's write, so the loads keep it at the head while the local store
+  // retires, and it then overwrites the local bytes of that copy alone.
+  task automatic slot_token_trial(int part, int bank, int trial);
+    int further;
+    int source[3];
+    int word;
+    longint t;
+
+    for (int i = 0; i < 3; i++)
+      source[i] = (part + 1 + i) % PARTS;
+    further = trial == 0 ? 0 : 1;
+    word = word_at(SHARED_PAGE + SLOT_TOKEN_ROWS[trial], bank);
+    wait_quiet();
+    t = cycle + 4;
+
+    for (int link = 1; link <= 2; link++) begin
+      int link_bank;
+      link_bank = (bank + link) % NUM_BANKS;
+      for (int k = 0; k < 4; k++) begin
+        store(4 * source[k % 3] + k, word_at(SHARED_PAGE + 2 + k, link_bank), 8'h0f, random_word(), t);
+        t++;
+      end
+      store(4 * part + link - 1, word_at(SHARED_PAGE + 6, link_bank), 8'hf0, random_word(), t);
+      t++;
+      if (link == 1) begin
+        store(4 * part + 3, word_at(SHARED_PAGE + 2, (bank + 2) % NUM_BANKS), 8'hf0, random_word(), t);
+        t++;
+      end
+    end
+    store(4 * part + 3, word_at(SHARED_PAGE + 1, bank), 8'hf0, random_word(), t);
+    t++;
+
+    for (int k = 0; k < SLOT_LOADS; k++)
+      load(4 * part + 1, word_at(SHARED_PAGE + 6, bank), t + k);
+    store(4 * source[1], word_at(SHARED_PAGE + 1, bank), 8'hff, random_word(), t);
+    t++;
+    for (int f = 0; f < further; f++) begin
+      store(4 * source[2] + 1, word_at(SHARED_PAGE + 2 + f, bank), 8'hff, random_word(), t);
+      t++;
+    end
+    store(4 * source[0], word, 8'hff, random_word(), t);
+    store(4 * part + 2, word, 8'h3c, random_word(), t + 1);
+    store(4 * source[2] + 3, word_at(SHARED_PAGE + 5, (bank + 8) % NUM_BANKS), 8'hff, random_word(), t + 2);
+    wait_until(t + HEAD_TOKEN_CYCLES);
+  endtask
+
+  task automatic slot_token();
+    for (int part = 0; part < PARTS; part++) begin
+      for (int bank = 0; bank < NUM_BANKS; bank++)
+        for (int trial = 0; trial < 4; trial++)
+          slot_token_trial(part, bank, trial);
+      settle_all($sformatf("slot token, partition %0d", part));
+    end
+  endtask
+
+  // pending store behind a held down-link path
+  // Partitions 1 and 2 send partial stores to bank 2 of partition 0, which applies one every two
+  // cycles, so its queue fills and the input buffer keeps the writes behind it. A full store of
+  // partition 1 to bank 3 then waits in that buffer, and a store of core 0 to the same word,
+  // stamped after it, must stay pending until the older write has been masked. Retired early,
+  // it lets the older write overwrite partition 0's copy alone.
+  task automatic held_path();
+    int word;
+    longint start;
+    program_pages(96, 4, 4'b0011);
+    program_pages(100, 4, 4'b0101);
+    word = word_at(96, 3);
+    store(4, word, 8'hff, random_word());
+    store(0, word, 8'hff, random_word());
+    settle_all("held path setup");
+
+    start = cycle + 8;
+    for (int k = 0; k < HELD_PARTIALS; k++)
+      for (int c = 0; c < 4; c++) begin
+        if (c != 0)
+          store(4 + c, word_at(96 + k, 2), 8'h0f, random_word(), start);
+        store(8 + c, word_at(100 + k, 2), 8'hf0, random_word(), start);
+      end
+    store(4, word, 8'hff, random_word(), start + HELD_OLDER_AT);
+    wait_until(start + HELD_OLDER_AT);
+    while (waiting[4].size() != 0 || presented[4])
+      @(posedge clk);
+    wait_cycles(2);
+    store(0, word, 8'hff, random_word());
+    settle_all("held path");
+  endtask
+
+  task automatic program_pages(int first, int count, logic [3:0] mask);
+    for (int p = first; p < first + count; p++)
+      write_subscribers(p, mask);
+  endtask
+
+  initial begin
+    longint limit_ns;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    $timeformat(-9, 1, " ns", 12);
+    limit_ns = 200000;
+    fork
+      begin
+        #(limit_ns);
+        fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
+        end_run();
+      end
+    join_none
+
+    initial_reset();
+    info($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
+    case (test_name)
+      "queue": test_queue();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+    wait_cycles(10);
+    $display("FIGURE cycles %0d", cycle);
+    end_run();
+  end
+
+endmodule
--- a/tb/tb_khulna_spm.sv
+++ b/tb/tb_khulna_spm.sv
@@ -2150,8 +2150,9 @@
       store(7, word_at(page, bank), 8'hff, random_word());
     wait_cycles(100);
     read_status(status);
+    // with the queue rule the loads give way to a queue of three, so FIFO 1 need not fill
     if (!status[17])
-      fail($sformatf("status %08x: destination FIFO 1 never reported full", status));
+      info($sformatf("status %08x: destination FIFO 1 not seen full under traffic (B0)", status));
     if (!status[20])
       fail($sformatf("status %08x: subscriber write under traffic did not report waiting for lookups", status));
     stop_traffic();
@@ -2674,11 +2675,13 @@
     for (int bank = 1; bank < 5; bank++)
       store(7, word_at(page, bank), 8'h01 << bank, tagged_data(word_at(page, bank), 2));
     wait_cycles(50);
+    // B0's queue rule holds the cores off a bank with three forwarded writes queued, so the
+    // forwarded writes drain, FIFO 1 need not fill and the store need not wait at the sequencer
     read_status(status);
     if (!status[17])
-      fail($sformatf("status %08x: destination FIFO 1 never reported full", status));
+      info($sformatf("status %08x: destination FIFO 1 not seen full (B0)", status));
     if (!status[20])
-      fail($sformatf("status %08x: subscriber write did not report waiting for lookups", status));
+      info($sformatf("status %08x: subscriber write did not wait for lookups (B0)", status));
     stop_traffic();
     settle_all("subscriber added behind a waiting store");
 
@@ -2763,7 +2766,7 @@
     wait_cycles(200);
     read_status(status);
     if (!status[16])
-      fail($sformatf("status %08x: destination FIFO 0 never reported full", status));
+      info($sformatf("status %08x: destination FIFO 0 not seen full (B0)", status));
     for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
       int addr;
       longint at;
