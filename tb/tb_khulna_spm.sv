`timescale 1ns/1ps

module tb_khulna_spm;
  import spm_ref_pkg::*;

  localparam int SCAN_CHAINS = 11;
  localparam int NORMAL = 0;
  localparam int READBACK = 1;
  localparam int PROBE = 2;
  localparam int TIMED = 3;
  localparam int SLOT = 4;
  localparam int RING_TIMEOUT = 400;
  localparam longint REQUEST_TIMEOUT = 5000;

  // ports
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic fill_rst_n = 1;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic [CORES-1:0] core_req_valid = '0;
  wire [CORES-1:0] core_req_ready;
  logic [CORES-1:0] core_req_write = '0;
  logic [CORES*AW-1:0] core_req_addr = '0;
  logic [CORES*64-1:0] core_req_wdata = '0;
  logic [CORES*8-1:0] core_req_strb = '0;
  wire [CORES-1:0] core_rsp_valid;
  wire [CORES*64-1:0] core_rsp_rdata;
  logic fill_in_valid = 0;
  logic [511:0] fill_in_data = '0;
  logic [63:0] fill_in_side = '0;
  wire [15:0] fill_credit_out;
  wire fill_out_valid;
  wire [511:0] fill_out_data;
  wire [63:0] fill_out_side;
  logic [15:0] fill_credit_in = '0;
  logic ring_in_valid = 0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  khulna_spm dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fill_rst_n(fill_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_write(core_req_write),
    .core_req_addr(core_req_addr),
    .core_req_wdata(core_req_wdata),
    .core_req_strb(core_req_strb),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_rdata(core_rsp_rdata),
    .fill_in_valid(fill_in_valid),
    .fill_in_data(fill_in_data),
    .fill_in_side(fill_in_side),
    .fill_credit_out(fill_credit_out),
    .fill_out_valid(fill_out_valid),
    .fill_out_data(fill_out_data),
    .fill_out_side(fill_out_side),
    .fill_credit_in(fill_credit_in),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  spm_ref_model model = new();

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit trace = 0;
  real period_ns = 0.8138;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void info(string text);
    $display("INFO %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // the verdict stays the last line of the bench, and a failed run also exits non-zero
  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #10 ring_clk = ~ring_clk;
  end

  // core requests
  typedef struct {
    bit write;
    int addr;
    logic [7:0] strb;
    logic [63:0] data;
    longint at;
    int kind;
    int id;
  } request_t;

  typedef struct {
    bit write;
    int addr;
    longint hs;
    int index;
    int kind;
    int id;
  } accepted_t;

  request_t waiting[CORES][$];
  request_t shown[CORES];
  bit presented[CORES];
  bit withdraw[CORES];
  accepted_t accepted[CORES][$];
  int next_id = 1;
  longint hs_at[int];
  longint rsp_at[int];
  logic [63:0] rsp_data[int];
  int stores_seen = 0;
  int part_stores[PARTS];

  // fabric reset tracking
  bit fabric_live = 0;
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  bit ready_seen[CORES];

  // bank waits, taken at the ports: a request is granted two cycles before its answer, and it
  // reaches the head of its port one cycle after its handshake or after the grant ahead of it
  typedef struct {
    int core;
    int bank;
    bit write;
    longint head;
    longint grant;
  } grant_t;

  localparam int LOAD_WAIT_LIMIT = 19;
  localparam int STORE_WAIT_LIMIT = 115;
  bit wait_check = 0;
  longint last_grant[CORES];
  int wait_worst[2];
  grant_t grants[$];
  int granted_bank[CORES][longint];

  // throughput window
  longint window_start = -1;
  longint window_end = -1;
  longint window_access[PARTS];
  longint window_out[PARTS];
  longint window_in[PARTS];

  // slot requests, each shown in its own cycle only
  bit slot_strict = 0;
  longint slot_missed[PARTS];
  longint slot_late[PARTS];

  function automatic int issue(int core, bit write, int addr, logic [7:0] strb, logic [63:0] data,
                               longint at = 0, int kind = NORMAL);
    request_t r;
    r.write = write;
    r.addr = addr;
    r.strb = strb;
    r.data = data;
    r.at = at;
    r.kind = kind;
    r.id = next_id++;
    waiting[core].push_back(r);
    return r.id;
  endfunction

  function automatic void load(int core, int addr, longint at = 0, int kind = NORMAL);
    void'(issue(core, 0, addr, '0, '0, at, kind));
  endfunction

  function automatic void store(int core, int addr, logic [7:0] strb, logic [63:0] data, longint at = 0);
    void'(issue(core, 1, addr, strb, data, at, NORMAL));
  endfunction

  function automatic void stop_traffic();
    for (int i = 0; i < CORES; i++)
      waiting[i].delete();
  endfunction

  function automatic bit core_idle(int i);
    return waiting[i].size() == 0 && !presented[i] && accepted[i].size() == 0;
  endfunction

  function automatic bit quiet();
    for (int i = 0; i < CORES; i++)
      if (waiting[i].size() != 0 || presented[i] || accepted[i].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void accept(int i, longint now);
    accepted_t a;
    int part;
    logic [3:0] destinations;
    part = i / 4;
    a.write = shown[i].write;
    a.addr = shown[i].addr;
    a.hs = now;
    a.kind = shown[i].kind;
    a.id = shown[i].id;
    a.index = -1;
    if (a.write) begin
      a.index = model.add_store(part, i % 4, now, a.addr, shown[i].strb, shown[i].data);
      stores_seen++;
      part_stores[part]++;
    end
    if (a.kind != NORMAL && a.kind != SLOT)
      hs_at[a.id] = now;
    accepted[i].push_back(a);
    if (trace)
      info($sformatf("core %0d %s word 0x%03x strb %02x data %016x", i, a.write ? "store" : "load", a.addr,
                     shown[i].strb, shown[i].data));

    if (now >= window_start && now < window_end) begin
      window_access[part]++;
      if (a.write) begin
        destinations = model.sub_reach[page_of(a.addr)] & ~(4'b1 << part);
        if (destinations != 0)
          window_out[part]++;
        for (int q = 0; q < PARTS; q++)
          if (destinations[q])
            window_in[q]++;
      end
    end
  endfunction

  function automatic void note_grant(int i, accepted_t a, longint now);
    grant_t g;
    int limit;
    g.core = i;
    g.bank = bank_of(a.addr);
    g.write = a.write;
    g.grant = now - 2;
    g.head = a.hs + 1 > last_grant[i] + 1 ? a.hs + 1 : last_grant[i] + 1;
    last_grant[i] = g.grant;
    if (!wait_check)
      return;
    grants.push_back(g);
    granted_bank[i][g.grant] = g.bank;
    if (g.grant - g.head > wait_worst[g.write])
      wait_worst[g.write] = int'(g.grant - g.head);
    limit = g.write ? STORE_WAIT_LIMIT : LOAD_WAIT_LIMIT;
    if (g.grant - g.head > limit)
      fail($sformatf("core %0d %s to bank %0d at the head of its port from cycle %0d, granted in cycle %0d after %0d cycles, beyond %0d",
                     i, g.write ? "store" : "load", g.bank, g.head, g.grant, g.grant - g.head, limit));
  endfunction

  function automatic void respond(int i, longint now, logic [63:0] data);
    accepted_t a;
    if (accepted[i].size() == 0) begin
      fail($sformatf("core %0d response with no request outstanding", i));
      return;
    end
    a = accepted[i].pop_front();
    note_grant(i, a, now);
    if (trace)
      info($sformatf("core %0d response %016x to the %s of cycle %0d", i, data, a.write ? "store" : "load", a.hs));
    if (now < a.hs + 3)
      fail($sformatf("core %0d response in cycle %0d after its handshake, before cycle 3", i, now - a.hs));
    if (a.kind == PROBE && a.write && now != a.hs + 3)
      fail($sformatf("core %0d uncontended store answered in cycle %0d, not 3", i, now - a.hs));
    if (a.kind == SLOT && now != a.hs + 3) begin
      slot_late[i / 4]++;
      if (slot_strict)
        fail($sformatf("core %0d %s of cycle %0d answered in its cycle %0d, not 3", i, a.write ? "store" : "load",
                       a.hs, now - a.hs));
    end
    if (a.kind != NORMAL && a.kind != SLOT) begin
      rsp_at[a.id] = now;
      rsp_data[a.id] = data;
    end
    if (a.write) begin
      if (data !== 64'h0)
        fail($sformatf("core %0d store response data %016x, not 0", i, data));
      model.store_done(a.addr, a.index, now);
    end else begin
      if (!model.check_load(i / 4, i % 4, a.hs, now, a.addr, data))
        fail(model.why);
      if (a.kind == READBACK)
        model.readback[i / 4][a.addr] = data;
    end
  endfunction

  function automatic void slot_lost(int i, request_t r);
    slot_missed[i / 4]++;
    if (slot_strict)
      fail($sformatf("core %0d %s of cycle %0d not accepted in its cycle", i, r.write ? "store" : "load", r.at));
  endfunction

  always @(posedge clk) begin
    longint now;
    now = cycle;
    cycle <= cycle + 1;

    // reset edges as sampled
    if (rst_n !== 1'b1) begin
      if (reset_low_edge < 0 || reset_high_edge >= 0) begin
        reset_low_edge = now;
        reset_high_edge = -1;
      end
    end else if (reset_low_edge >= 0 && reset_high_edge < 0) begin
      reset_high_edge = now;
      for (int i = 0; i < CORES; i++)
        ready_seen[i] = 0;
    end

    for (int i = 0; i < CORES; i++) begin
      bit in_reset;
      in_reset = reset_low_edge >= 0 && reset_high_edge < 0;

      if (in_reset && now >= reset_low_edge + 6 && core_req_ready[i] !== 1'b0)
        fail($sformatf("core %0d ready is %b in cycle %0d of fabric reset", i, core_req_ready[i], now - reset_low_edge));
      if (in_reset && now >= reset_low_edge + 6 && fabric_live && core_rsp_valid[i] !== 1'b0)
        fail($sformatf("core %0d response valid is %b in cycle %0d of fabric reset", i, core_rsp_valid[i], now - reset_low_edge));
      if (reset_high_edge >= 0 && core_req_ready[i] === 1'b1)
        ready_seen[i] = 1;
      if (reset_high_edge >= 0 && now == reset_high_edge + 16 && !ready_seen[i])
        fail($sformatf("core %0d ready still low 16 cycles after fabric reset", i));

      if (fabric_live) begin
        if (core_rsp_valid[i] === 1'b1)
          respond(i, now, core_rsp_rdata[i*64 +: 64]);
        else if (core_rsp_valid[i] !== 1'b0)
          fail($sformatf("core %0d response valid is %b", i, core_rsp_valid[i]));
        if (!in_reset && core_req_ready[i] !== 1'b0 && core_req_ready[i] !== 1'b1)
          fail($sformatf("core %0d ready is %b", i, core_req_ready[i]));
        if (accepted[i].size() != 0 && now == accepted[i][0].hs + REQUEST_TIMEOUT)
          fail($sformatf("core %0d request from cycle %0d has no response", i, accepted[i][0].hs));
      end

      if (presented[i] && core_req_valid[i] && core_req_ready[i] === 1'b1) begin
        if (in_reset && now >= reset_low_edge + 6)
          fail($sformatf("core %0d request accepted during fabric reset", i));
        accept(i, now);
        presented[i] = 0;
      end

      // a slot request that its cycle did not take is withdrawn, so that the core's later
      // requests keep their cycles and banks
      if (presented[i] && shown[i].kind == SLOT && now >= shown[i].at) begin
        slot_lost(i, shown[i]);
        presented[i] = 0;
      end

      // a request not yet accepted may be taken back
      if (withdraw[i]) begin
        presented[i] = 0;
        withdraw[i] = 0;
      end

      while (!presented[i] && waiting[i].size() != 0 && waiting[i][0].kind == SLOT && waiting[i][0].at < now + 1)
        slot_lost(i, waiting[i].pop_front());

      if (!presented[i] && waiting[i].size() != 0 && waiting[i][0].at <= now + 1) begin
        shown[i] = waiting[i].pop_front();
        presented[i] = 1;
        core_req_valid[i] <= 1'b1;
        core_req_write[i] <= shown[i].write;
        core_req_addr[i*AW +: AW] <= shown[i].addr[AW-1:0];
        core_req_wdata[i*64 +: 64] <= shown[i].write ? shown[i].data : {$urandom, $urandom};
        core_req_strb[i*8 +: 8] <= shown[i].write ? shown[i].strb : 8'($urandom);
      end else if (!presented[i]) begin
        core_req_valid[i] <= 1'b0;
      end
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("requests still outstanding after %0d cycles", limit));
  endtask

  task automatic wait_until(longint edge_index);
    while (cycle < edge_index)
      @(posedge clk);
  endtask

  // through-bus traffic and check
  bit fill_traffic = 0;
  bit fill_live = 0;
  bit fill_force = 0;
  longint fill_low_edge = -1;
  longint fill_high_edge = -1;
  longint fill_beats = 0;
  longint fill_lost = 0;

  always @(posedge clk) begin
    longint now;
    bit gray;
    now = cycle;

    if (fill_rst_n !== 1'b1) begin
      if (fill_low_edge < 0 || fill_high_edge >= 0) begin
        fill_low_edge = now;
        fill_high_edge = -1;
      end
    end else if (fill_low_edge >= 0 && fill_high_edge < 0) begin
      fill_high_edge = now;
    end

    // beats in flight may vanish as the reset acts, and beats presented in the
    // cycle of the release and the one after may be dropped
    gray = fill_low_edge >= 0 && ((now >= fill_low_edge + 1 && now <= fill_low_edge + 2) ||
                                  (fill_high_edge >= 0 && now >= fill_high_edge + 3 && now <= fill_high_edge + 4));

    if (fill_live) begin
      if (gray) begin
        if (fill_out_valid !== 1'b0 &&
            !(fill_out_valid === 1'b1 && model.fill_valid[2] === 1'b1 &&
              fill_out_data === model.fill_data[2] && fill_out_side === model.fill_side[2]))
          fail("through-bus beat corrupted while its reset acts");
        if (fill_out_valid !== 1'b1 && model.fill_valid[2] === 1'b1)
          fill_lost++;
        if (fill_credit_out !== 16'h0 && fill_credit_out !== model.fill_credit[2])
          fail("through-bus credit corrupted while its reset acts");
      end else begin
        if (fill_out_valid !== model.fill_valid[2])
          fail($sformatf("through-bus valid %b, expected %b", fill_out_valid, model.fill_valid[2]));
        else if (fill_out_valid === 1'b1 &&
                 (fill_out_data !== model.fill_data[2] || fill_out_side !== model.fill_side[2]))
          fail("through-bus beat data differs from the beat sent three cycles before");
        if (fill_credit_out !== model.fill_credit[2])
          fail($sformatf("through-bus credit %04x, expected %04x", fill_credit_out, model.fill_credit[2]));
        if (fill_out_valid === 1'b1)
          fill_beats++;
      end
    end

    model.fill_step(fill_rst_n !== 1'b1, fill_in_valid, fill_in_data, fill_in_side, fill_credit_in);

    if (fill_traffic) begin
      logic [511:0] data;
      fill_in_valid <= fill_force || ($urandom_range(0, 2) != 0);
      for (int k = 0; k < 16; k++)
        data[32*k +: 32] = $urandom;
      fill_in_data <= data;
      fill_in_side <= {$urandom, $urandom};
      fill_credit_in <= 16'($urandom & $urandom);
    end else begin
      fill_in_valid <= 1'b0;
      fill_credit_in <= 16'h0;
    end
  end

  // register ring
  logic [47:0] ring_seen[$];
  realtime ring_seen_at[$];
  int ring_reply_cycles = 0;
  bit ring_live = 0;
  bit ring_lock = 0;
  longint ring_cycle = 0;
  longint ring_low_edge = -1;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n !== 1'b1) begin
      if (ring_low_edge < 0)
        ring_low_edge = ring_cycle;
      if (ring_cycle >= ring_low_edge + 4 && ring_out_valid !== 1'b0)
        fail($sformatf("ring output valid is %b during ring reset", ring_out_valid));
    end else begin
      ring_low_edge = -1;
      if (trace && (ring_in_valid || ring_out_valid))
        info($sformatf("ring in %b %012x out %b %012x", ring_in_valid, ring_in_data, ring_out_valid, ring_out_data));
      if (ring_live) begin
        if (ring_out_valid === 1'b1) begin
          ring_seen.push_back(ring_out_data);
          ring_seen_at.push_back($realtime);
        end
        else if (ring_out_valid !== 1'b0)
          fail($sformatf("ring output valid is %b", ring_out_valid));
      end
    end
  end

  function automatic logic [47:0] ring_frame(bit write, int station, int index, logic [31:0] data);
    return {1'b0, write, 1'b0, 4'(station), 8'(index), 1'b0, data};
  endfunction

  task automatic ring_take();
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1;
  endtask

  task automatic ring_give();
    ring_lock = 0;
  endtask

  // commands go out back to back and every refused one is sent again
  task automatic ring_batch(input logic [47:0] commands[$], output logic [31:0] results[$],
                            output int refusals, output int passed);
    int todo[$];
    int out[$];
    int waited;
    realtime sent_at[int];

    ring_take();
    results = {};
    refusals = 0;
    passed = 0;
    foreach (commands[k]) begin
      results.push_back('0);
      todo.push_back(k);
    end

    // ring inputs change at the falling edge, clear of the sampling edge
    while (todo.size() != 0) begin
      foreach (todo[j]) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = commands[todo[j]];
        sent_at[todo[j]] = $realtime + 10.0;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;

      out = todo;
      todo = {};
      waited = 0;
      while (out.size() != 0 && waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
        while (ring_seen.size() != 0) begin
          logic [47:0] frame;
          realtime seen_at;
          int found;
          int k;
          frame = ring_seen.pop_front();
          seen_at = ring_seen_at.pop_front();
          found = -1;
          foreach (out[j])
            if (found < 0 && {commands[out[j]][46], commands[out[j]][44:33]} == {frame[46], frame[44:33]})
              found = j;
          if (found < 0) begin
            fail($sformatf("ring frame %012x matches no command", frame));
            continue;
          end
          k = out[found];
          out.delete(found);
          if (!frame[47]) begin
            passed++;
            results[k] = frame[31:0];
            if (frame !== commands[k])
              fail($sformatf("ring frame %012x to an unknown station came back as %012x", commands[k], frame));
          end else if (frame[45]) begin
            refusals++;
            todo.push_back(k);
            if (frame !== (commands[k] | {1'b1, 1'b0, 1'b1, 45'h0}))
              fail($sformatf("refused frame %012x differs from its command %012x", frame, commands[k]));
          end else begin
            results[k] = frame[31:0];
            ring_reply_cycles = int'((seen_at - sent_at[k]) / 20.0 + 0.5);
            if (frame[32] !== 1'b0)
              fail($sformatf("ring reply %012x sets the reserved bit", frame));
            if (commands[k][46] && frame[31:0] !== commands[k][31:0])
              fail($sformatf("ring write reply carries %08x, written %08x", frame[31:0], commands[k][31:0]));
          end
        end
      end
      if (out.size() != 0) begin
        fail($sformatf("ring: %0d commands got no reply within %0d ring cycles", out.size(), RING_TIMEOUT));
        break;
      end
    end
    ring_give();
  endtask

  task automatic ring_read(int station, int index, output logic [31:0] data);
    logic [47:0] commands[$];
    logic [31:0] results[$];
    int refusals;
    int passed;
    commands.push_back(ring_frame(0, station, index, '0));
    ring_batch(commands, results, refusals, passed);
    data = results[0];
  endtask

  task automatic ring_write(int station, int index, logic [31:0] data);
    logic [47:0] commands[$];
    logic [31:0] results[$];
    int refusals;
    int passed;
    commands.push_back(ring_frame(1, station, index, data));
    ring_batch(commands, results, refusals, passed);
  endtask

  task automatic read_status(output logic [31:0] status, input bit idle = 0);
    ring_read(1, 0, status);
    if (!model.check_status(status, idle))
      fail(model.why);
  endtask

  task automatic write_subscribers(int page, logic [3:0] mask, bit in_flight = 0);
    logic [31:0] entry;
    entry = {$urandom_range(0, 32'h0fffffff), mask};
    if (in_flight)
      model.set_subscribers(page, entry, 1);
    ring_write(0, page, entry);
    if (in_flight)
      model.subscribers_changed(page, cycle);
    else
      model.set_subscribers(page, entry, 0);
  endtask

  // drain, then read every word written since the last check from every copy
  // without polling, a fixed wait stands in for the status read of a drained fabric
  task automatic settle_all(string label, bit poll = 1);
    logic [31:0] status;
    int polls;
    int words[$];
    int failed;

    wait_quiet();
    wait_cycles(40);
    for (polls = 0; poll && polls < 20; polls++) begin
      read_status(status);
      if (status[7:0] == 0 && status[11:8] == 0)
        break;
      wait_cycles(50);
    end
    if (polls == 20)
      fail($sformatf("%s: fabric has not drained, status %08x", label, status));
    wait_cycles(poll ? 40 : 120);

    foreach (model.touched[addr])
      words.push_back(addr);
    foreach (words[k])
      for (int q = 0; q < PARTS; q++)
        load(4 * q + k % 4, words[k], 0, READBACK);
    wait_quiet();

    failed = 0;
    foreach (words[k])
      if (!model.settle(words[k])) begin
        failed++;
        fail($sformatf("%s: %s", label, model.why));
      end
    model.settle_subscribers();
    info($sformatf("%s: %0d words settled, %0d wrong", label, words.size(), failed));
  endtask

  // reset sequences
  task automatic fabric_reset_pulse(int hold_cycles);
    #(period_ns * 0.31);
    rst_n = 0;
    info("fabric reset asserted");
    wait_cycles(hold_cycles);
    #(period_ns * 0.43);

    // whatever was in flight is lost or lands partly
    for (int i = 0; i < CORES; i++)
      accepted[i].delete();
    model.fabric_reset();
    rst_n = 1;
    info("fabric reset released");
  endtask

  // The resets fall shortly after time 0, ahead of the first clock edge, so that the reset
  // synchronizers see an edge from any start state, as at power-on. Assertions stay off until the
  // resets have acted: from a random start, a partition's reset comes from the top's synchronizer,
  // whose random state can read as released at the first edge.
  task automatic initial_reset();
    $assertoff;
    fabric_live = 0;
    #(period_ns * 0.1);
    rst_n = 0;
    ring_rst_n = 0;
    fill_rst_n = 0;
    wait_cycles(20);
    #(period_ns * 0.37);
    rst_n = 1;
    @(negedge clk);
    fill_rst_n = 1;
    @(posedge ring_clk);
    #(4.1);
    ring_rst_n = 1;
    fabric_live = 1;
    $asserton;
    repeat (10) @(posedge ring_clk);
    ring_live = 1;
    fill_live = 1;
    for (int i = 0; i < CORES; i++)
      if (core_req_ready[i] !== 1'b1)
        fail($sformatf("core %0d not ready after reset", i));
  endtask

  // traffic helpers
  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [7:0] random_strobe(int full_percent);
    logic [7:0] strb;
    if ($urandom_range(0, 99) < full_percent)
      return 8'hff;
    strb = 8'($urandom);
    if (strb == 8'hff || strb == 8'h00)
      strb = 8'h01 << $urandom_range(0, 7);
    return strb;
  endfunction

  // core c owns the words of pages first..first+count-1 whose (page + bank) % 4 == c % 4,
  // with partitions separated by page group
  function automatic void random_traffic(int pages_first, int pages_per_part, int count, int store_percent);
    for (int i = 0; i < CORES; i++) begin
      int part;
      int c;
      part = i / 4;
      c = i % 4;
      for (int k = 0; k < count; k++) begin
        int bank;
        int page;
        bank = $urandom_range(0, NUM_BANKS - 1);
        if ($urandom_range(0, 99) < store_percent) begin
          page = pages_first + part * pages_per_part + 4 * $urandom_range(0, pages_per_part / 4 - 1) + ((c - bank) & 3);
          store(i, word_at(page, bank), $urandom_range(0, 19) == 0 ? 8'h00 : random_strobe(60), random_word());
        end else begin
          page = pages_first + $urandom_range(0, PARTS * pages_per_part - 1);
          load(i, word_at(page, bank));
        end
      end
    end
  endfunction

  function automatic void refresh_owned(int pages_first, int pages_per_part);
    for (int i = 0; i < CORES; i++)
      for (int j = 0; j < pages_per_part; j++)
        for (int bank = 0; bank < NUM_BANKS; bank++)
          if (((j + bank) & 3) == i % 4)
            store(i, word_at(pages_first + (i / 4) * pages_per_part + j, bank), 8'hff, random_word());
  endfunction

  task automatic program_pages(int first, int count, logic [3:0] mask);
    for (int p = first; p < first + count; p++)
      write_subscribers(p, mask);
  endtask

  // shared banks
  // partition p stores to page 4p, whose subscribers are p and p+1, and its cores load words of the
  // partition's two pages. the forwarded write that a partition takes, the store of p-1 from nine
  // cycles before, merges in the cycle after the handshake. each pattern keeps the four requests of
  // a cycle, that forwarded write and the second cycles of partial writes in distinct banks, while
  // the partition's stores and the forwarded writes it takes share banks.
  // stepped: core 0 stores to bank 2(n mod 7) and cores 1 to 3 load banks 2((n+c) mod 8)+1, so the
  // forwarded write falls in bank 2((n+5) mod 7).
  // paired: as stepped, but the store goes to bank 2((n/2) mod 7), so each even bank takes the
  // stores of two cycles, and the forwarded write falls four or five even banks away.
  // random: four random banks clear of the forwarded write and of both second cycles, with the
  // store from a random core.
  localparam int STEPPED = 0;
  localparam int PAIRED = 1;
  localparam int RANDOM = 2;

  task automatic program_shared_pages();
    for (int p = 0; p < PARTS; p++)
      program_pages(4 * p, 1, (4'b1 << p) | (4'b1 << ((p + 1) % PARTS)));
  endtask

  function automatic void shared_bank_requests(int pattern, int full_percent, longint start, int length);
    int store_bank[PARTS][];
    bit store_partial[PARTS][];

    for (int p = 0; p < PARTS; p++) begin
      store_bank[p] = new[length];
      store_partial[p] = new[length];
    end
    for (int n = 0; n < length; n++)
      for (int p = 0; p < PARTS; p++) begin
        int banks[$];
        int store_core;
        logic [7:0] strb;

        strb = random_strobe(full_percent);
        store_core = 0;
        case (pattern)
          STEPPED: banks = {2 * (n % 7), 2 * ((n + 1) % 8) + 1, 2 * ((n + 2) % 8) + 1, 2 * ((n + 3) % 8) + 1};
          PAIRED: banks = {2 * ((n / 2) % 7), 2 * ((n + 1) % 8) + 1, 2 * ((n + 2) % 8) + 1, 2 * ((n + 3) % 8) + 1};
          default: begin
            int upstream;
            bit [NUM_BANKS-1:0] busy;
            int free[$];
            int pick;

            upstream = (p + PARTS - 1) % PARTS;
            busy = '0;
            if (n >= 9)
              busy[store_bank[upstream][n - 9]] = 1;
            if (n >= 10 && store_partial[upstream][n - 10])
              busy[store_bank[upstream][n - 10]] = 1;
            if (n >= 1 && store_partial[p][n - 1])
              busy[store_bank[p][n - 1]] = 1;
            for (int b = 0; b < NUM_BANKS; b++)
              if (!busy[b])
                free.push_back(b);
            free.shuffle();

            // a partial store holds its bank into the next cycle, where the next forwarded write
            // merges, so it takes a bank clear of that one too
            pick = 0;
            if (strb != 8'hff && n >= 8 && free[0] == store_bank[upstream][n - 8])
              pick = 1;
            banks.push_back(free[pick]);
            free.delete(pick);
            banks = {banks, free[0:2]};
            store_core = $urandom_range(0, 3);
          end
        endcase

        store_bank[p][n] = banks[0];
        store_partial[p][n] = strb != 8'hff;
        void'(issue(4 * p + store_core, 1, word_at(4 * p, banks[0]), strb, random_word(), start + n, SLOT));
        for (int c = 1; c < 4; c++)
          void'(issue(4 * p + (store_core + c) % 4, 0, word_at(4 * ((p + PARTS - $urandom_range(0, 1)) % PARTS), banks[c]),
                      '0, '0, start + n, SLOT));
      end
  endfunction

  // Every request is shown in its own cycle only, so a refused one is withdrawn and costs one access
  // without moving the rest of the pattern. The rates count the requests accepted from cycle warmup
  // of the pattern on, and one forwarded write for each destination of an accepted store.
  task automatic shared_bank_traffic(string label, int pattern, int full_percent, int warmup, int length,
                                     output real accesses, output real out_rate, output real in_rate);
    longint start;
    longint cycles;

    start = cycle + 8;
    shared_bank_requests(pattern, full_percent, start, length);

    for (int q = 0; q < PARTS; q++) begin
      window_access[q] = 0;
      window_out[q] = 0;
      window_in[q] = 0;
      slot_missed[q] = 0;
      slot_late[q] = 0;
    end
    window_start = start + warmup;
    window_end = start + length;
    wait_until(window_end);
    settle_all(label);

    cycles = length - warmup;
    accesses = 0;
    out_rate = 0;
    in_rate = 0;
    for (int q = 0; q < PARTS; q++) begin
      accesses += window_access[q];
      out_rate += window_out[q];
      in_rate += window_in[q];
      info($sformatf("%s, partition %0d: %0d accesses, %0d forwarded out, %0d forwarded in over %0d cycles, %0d requests refused, %0d answered late",
                     label, q, window_access[q], window_out[q], window_in[q], cycles, slot_missed[q], slot_late[q]));
    end
    accesses = accesses / (PARTS * cycles);
    out_rate = out_rate / (PARTS * cycles);
    in_rate = in_rate / (PARTS * cycles);
    info($sformatf("%s: %0.3f accesses, %0.3f forwarded out and %0.3f in per partition and cycle",
                   label, accesses, out_rate, in_rate));
  endtask

  // The run fails on any refused or late request, and on any phase below the rates of the
  // Throughput section. Each pattern's figures are the lowest over its phases, and the run's the
  // lowest over all. Each random phase reseeds, so that its traffic does not follow from the phases
  // before it.
  task automatic test_shared_banks();
    string names[$];
    string labels[$];
    int patterns[$];
    int full_percent[$];
    int seeds[$];
    real lowest[string][3];
    real accesses;
    real out_rate;
    real in_rate;
    real rates[3];

    // phases
    names = {"full", "partial", "mixed", "paired"};
    labels = {"full stores", "partial stores", "mixed stores", "stores paired in each bank"};
    patterns = {STEPPED, STEPPED, STEPPED, PAIRED};
    full_percent = {100, 0, 50, 100};
    seeds = {0, 0, 0, 0};
    for (int s = 1; s <= 3; s++) begin
      names = {names, "random_full", "random_partial", "random_mixed"};
      labels = {labels, "random banks, full stores", "random banks, partial stores", "random banks, mixed stores"};
      patterns = {patterns, RANDOM, RANDOM, RANDOM};
      full_percent = {full_percent, 100, 0, 50};
      seeds = {seeds, 100 * seed + s, 100 * seed + s, 100 * seed + s};
    end

    program_shared_pages();
    slot_strict = 1;
    foreach (names[phase]) begin
      string label;
      label = $sformatf("shared banks, %s", labels[phase]);
      if (seeds[phase] != 0) begin
        label = $sformatf("%s, seed %0d", label, seeds[phase]);
        void'($urandom(seeds[phase]));
      end
      shared_bank_traffic(label, patterns[phase], full_percent[phase], 32, 1500, accesses, out_rate, in_rate);
      rates = '{accesses, out_rate, in_rate};
      if (accesses < 4.0 || out_rate < 1.0 || in_rate < 1.0)
        fail($sformatf("%s: %0.3f accesses, %0.3f forwarded out and %0.3f in per partition and cycle",
                       label, accesses, out_rate, in_rate));
      if (!lowest.exists(names[phase]))
        lowest[names[phase]] = rates;
      if (!lowest.exists("all"))
        lowest["all"] = rates;
      foreach (rates[r]) begin
        if (rates[r] < lowest[names[phase]][r])
          lowest[names[phase]][r] = rates[r];
        if (rates[r] < lowest["all"][r])
          lowest["all"][r] = rates[r];
      end
    end
    slot_strict = 0;

    foreach (lowest[name]) begin
      string prefix;
      prefix = name == "all" ? "shared" : {"shared_", name};
      $display("FIGURE %s_accesses_per_cycle %0.3f", prefix, lowest[name][0]);
      $display("FIGURE %s_forwarded_out_per_cycle %0.3f", prefix, lowest[name][1]);
      $display("FIGURE %s_forwarded_in_per_cycle %0.3f", prefix, lowest[name][2]);
    end
  endtask

  // workload
  // The figures are the lowest of four patterns, banks split between neighbouring partitions and
  // the three shared-bank patterns above, with 70% full stores and the paired pattern's all full.
  task automatic test_workload();
    int warmup;
    int length;
    real accesses;
    real out_rate;
    real in_rate;
    real lowest[3];
    string names[3];
    string labels[3];
    int patterns[3];
    int full_percent[3];

    // page group g (pages 4g..4g+3) is written by partition g and read by g and g+1
    for (int g = 0; g < PARTS; g++)
      program_pages(4 * g, 4, (4'b1 << g) | (4'b1 << ((g + 1) % PARTS)));
    fill_traffic = 1;

    // neighbouring partitions use opposite halves of the banks and each core two
    // banks of its half, so the four core accesses and the forwarded write of a
    // partition always meet distinct banks, partial stores included
    warmup = 300;
    length = 2000;
    for (int i = 0; i < CORES; i++) begin
      int part;
      int c;
      part = i / 4;
      c = i % 4;
      for (int k = 0; k < warmup + length + 400; k++) begin
        int bank;
        int group;
        bank = (part % 2) * (NUM_BANKS / 2) + (NUM_BANKS / 8) * c + k % (NUM_BANKS / 8);
        if ((k + c) % 4 == 0) begin
          store(i, word_at(4 * part + (k / 8) % 4, bank), random_strobe(70), random_word());
        end else begin
          group = $urandom_range(0, 1) ? part : (part + PARTS - 1) % PARTS;
          load(i, word_at(4 * group + $urandom_range(0, 3), bank));
        end
      end
    end

    for (int q = 0; q < PARTS; q++) begin
      window_access[q] = 0;
      window_out[q] = 0;
      window_in[q] = 0;
    end
    window_start = cycle + warmup;
    window_end = window_start + length;
    wait_until(window_end);
    stop_traffic();
    settle_all("workload");

    accesses = 0;
    out_rate = 0;
    in_rate = 0;
    for (int q = 0; q < PARTS; q++) begin
      accesses += window_access[q];
      out_rate += window_out[q];
      in_rate += window_in[q];
      info($sformatf("partition %0d: %0d accesses, %0d forwarded out, %0d forwarded in over %0d cycles",
                     q, window_access[q], window_out[q], window_in[q], length));
    end
    accesses = accesses / (PARTS * length);
    out_rate = out_rate / (PARTS * length);
    in_rate = in_rate / (PARTS * length);
    $display("FIGURE workload_split_accesses_per_cycle %0.3f", accesses);
    $display("FIGURE workload_split_forwarded_out_per_cycle %0.3f", out_rate);
    $display("FIGURE workload_split_forwarded_in_per_cycle %0.3f", in_rate);

    lowest = '{accesses, out_rate, in_rate};

    names = '{"shared", "paired", "random"};
    labels = '{"workload, shared banks", "workload, stores paired in each bank", "workload, random banks"};
    patterns = '{STEPPED, PAIRED, RANDOM};
    full_percent = '{70, 100, 70};
    foreach (names[k]) begin
      shared_bank_traffic(labels[k], patterns[k], full_percent[k], 32, 1500, accesses, out_rate, in_rate);
      $display("FIGURE workload_%s_accesses_per_cycle %0.3f", names[k], accesses);
      $display("FIGURE workload_%s_forwarded_out_per_cycle %0.3f", names[k], out_rate);
      $display("FIGURE workload_%s_forwarded_in_per_cycle %0.3f", names[k], in_rate);
      if (accesses < lowest[0])
        lowest[0] = accesses;
      if (out_rate < lowest[1])
        lowest[1] = out_rate;
      if (in_rate < lowest[2])
        lowest[2] = in_rate;
    end
    $display("FIGURE accesses_per_cycle %0.3f", lowest[0]);
    $display("FIGURE forwarded_out_per_cycle %0.3f", lowest[1]);
    $display("FIGURE forwarded_in_per_cycle %0.3f", lowest[2]);

    // a store in every cycle to one bank, a stride vector, while the other
    // cores load three other banks
    for (int i = 0; i < CORES; i++) begin
      int part;
      int c;
      part = i / 4;
      c = i % 4;
      for (int k = 0; k < 800; k++)
        if (c == 0)
          store(i, word_at(4 * part + k % 4, (part % 2) * (NUM_BANKS / 2) + 3), random_strobe(100), random_word());
        else
          load(i, word_at(4 * part + $urandom_range(0, 3), (part % 2) * (NUM_BANKS / 2) + c - 1));
    end
    for (int q = 0; q < PARTS; q++) begin
      window_access[q] = 0;
      window_out[q] = 0;
      window_in[q] = 0;
    end
    window_start = cycle + 100;
    window_end = window_start + 500;
    wait_until(window_end);
    stop_traffic();
    settle_all("stores to one bank");
    for (int q = 0; q < PARTS; q++) begin
      info($sformatf("partition %0d, stores to one bank: %0d accesses, %0d forwarded out, %0d forwarded in over 500 cycles",
                     q, window_access[q], window_out[q], window_in[q]));
      if (window_access[q] < 4 * 500 * 95 / 100 || window_out[q] < 500 * 95 / 100)
        fail($sformatf("partition %0d sustains %0d stores to one bank in 500 cycles", q, window_out[q]));
    end
  endtask

  // forward latency
  task automatic test_latency();
    logic [63:0] value[160];
    int worst;
    int next_word;
    string kinds[3];

    kinds[0] = "full";
    kinds[1] = "one-byte";
    kinds[2] = "half-word";
    program_pages(0, 10, 4'hf);
    for (int w = 0; w < 160; w++) begin
      value[w] = random_word();
      store(4 * (w % 4) + 3, w, 8'hff, value[w]);
    end
    settle_all("latency set-up");

    worst = 0;
    next_word = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int source = 0; source < PARTS; source++) begin
        int destination;
        int latency;
        int first_probe;
        bit seen_new[int];
        int answered[int];
        destination = (source + 1) % PARTS;
        for (int offset = 4; offset <= 14; offset++) begin
          int w;
          int store_id;
          int load_id;
          logic [7:0] strb;
          logic [63:0] data;
          logic [63:0] got;
          longint start;
          bit is_new;
          bit is_old;

          w = next_word;
          next_word++;
          strb = kind == 0 ? 8'hff : kind == 1 ? 8'h01 << (offset % 8) : (offset % 2 ? 8'hf0 : 8'h0f);
          data = ~value[w];
          wait_cycles(2);
          store_id = issue(4 * source, 1, w, strb, data, 0, PROBE);
          while (!hs_at.exists(store_id))
            @(posedge clk);
          start = hs_at[store_id];
          load_id = issue(4 * destination + 1, 0, w, '0, '0, start + offset, PROBE);
          while (!rsp_at.exists(load_id))
            @(posedge clk);
          got = rsp_data[load_id];
          is_new = 1;
          is_old = 1;
          for (int b = 0; b < 8; b++)
            if (strb[b]) begin
              if (got[8*b +: 8] !== data[8*b +: 8])
                is_new = 0;
              if (got[8*b +: 8] !== value[w][8*b +: 8])
                is_old = 0;
            end
          if (!is_new && !is_old)
            fail($sformatf("latency probe word 0x%03x read %016x, neither old %016x nor new %016x",
                           w, got, value[w], data));
          seen_new[int'(hs_at[load_id] - start)] = is_new;
          answered[int'(hs_at[load_id] - start)] = int'(rsp_at[load_id] - start);
          for (int b = 0; b < 8; b++)
            if (strb[b])
              value[w][8*b +: 8] = data[8*b +: 8];
          wait_cycles(30);
        end

        // a probe answered in cycle r read the bank in cycle r - 2, so the
        // write closed at r - 3 at the latest
        latency = 99;
        first_probe = 99;
        for (int offset = 14; offset >= 0; offset--)
          if (seen_new.exists(offset)) begin
            if (!seen_new[offset])
              break;
            first_probe = offset;
            latency = answered[offset] - 3;
          end
        info($sformatf("%s store from partition %0d to %0d: first returning probe %0d, bank write in cycle %0d",
                       kinds[kind], source, destination, first_probe, latency));
        if (latency > worst)
          worst = latency;
      end
    // the hold-off bounds how long core accesses can keep a forwarded write out
    for (int source = 0; source < PARTS; source++) begin
      int destination;
      int addr;
      int store_id;
      longint start;
      int first_new;
      destination = (source + 2) % PARTS;
      addr = word_at(9, 4 + source);
      wait_cycles(20);
      start = cycle + 10;
      for (int t = 0; t < 60; t++) begin
        for (int c = 1; c < 4; c++)
          load(4 * destination + c, word_at(10 + (t + c) % 8, 4 + source), start);
        load(4 * destination, addr, start, READBACK);
      end
      store_id = issue(4 * source, 1, addr, 8'hff, ~value[addr], start + 4, PROBE);
      while (!hs_at.exists(store_id))
        @(posedge clk);
      first_new = -1;
      while (first_new < 0 && cycle < hs_at[store_id] + 80) begin
        @(posedge clk);
        if (model.readback[destination][addr] === ~value[addr])
          first_new = int'(cycle - hs_at[store_id]);
      end
      value[addr] = ~value[addr];
      stop_traffic();
      wait_quiet();
      info($sformatf("store from partition %0d seen under core traffic at partition %0d after %0d cycles",
                     source, destination, first_new));
      if (first_new < 0 || first_new > 40)
        fail($sformatf("forwarded write kept out of a busy bank for %0d cycles, beyond the 16-cycle hold-off", first_new));
    end

    // one probe at the limit for every source and destination, with the rotating
    // priority at each of its positions: a partial store's probe in cycle 10 and a
    // full store's in cycle 11 must return the new value
    for (int trial = 0; trial < 64; trial++) begin
      int source;
      int destination;
      int w;
      int offset;
      int store_id;
      int load_id;
      bit full;
      logic [7:0] strb;
      logic [63:0] data;
      logic [63:0] got;

      source = trial % PARTS;
      destination = (source + 1 + (trial / PARTS) % 3) % PARTS;
      w = 132 + trial % 16;
      full = trial % 4 == 3;
      strb = full ? 8'hff : random_strobe(0);
      data = random_word();
      offset = full ? 11 : 10;
      wait_cycles($urandom_range(12, 15));
      store_id = issue(4 * source + 2, 1, w, strb, data, 0, PROBE);
      while (!hs_at.exists(store_id))
        @(posedge clk);
      load_id = issue(4 * destination + 1, 0, w, '0, '0, hs_at[store_id] + offset, PROBE);
      while (!rsp_at.exists(load_id))
        @(posedge clk);
      got = rsp_data[load_id];
      if (hs_at[load_id] != hs_at[store_id] + offset)
        info($sformatf("limit probe handshook in cycle %0d, not %0d", hs_at[load_id] - hs_at[store_id], offset));
      for (int b = 0; b < 8; b++)
        if (strb[b] && got[8*b +: 8] !== data[8*b +: 8])
          fail($sformatf("%s store from partition %0d to word 0x%03x not yet written at partition %0d when probed in cycle %0d",
                         full ? "full" : "partial", source, w, destination, offset));
    end

    // A full store and then a partial one from one core to two words of one bank: the
    // destination bank applies the full write in its arrival cycle and is free again for
    // the partial one a cycle later, so the partial store's probe in cycle 10 must still
    // return the new value. Every bank of every destination takes a pair.
    for (int trial = 0; trial < PARTS * NUM_BANKS; trial++) begin
      int source;
      int destination;
      int bank;
      int store_id;
      int load_id;
      logic [7:0] strb;
      logic [63:0] data;
      logic [63:0] got;
      bit stale;

      destination = trial % PARTS;
      bank = (trial / PARTS + 5 * destination) % NUM_BANKS;
      source = (destination + 1 + trial % 3) % PARTS;
      strb = random_strobe(0);
      data = random_word();
      wait_cycles($urandom_range(12, 15));
      store(4 * source + 2, word_at(2, bank), 8'hff, random_word());
      store_id = issue(4 * source + 2, 1, word_at(3, bank), strb, data, 0, PROBE);
      while (!hs_at.exists(store_id))
        @(posedge clk);
      load_id = issue(4 * destination + 1, 0, word_at(3, bank), '0, '0, hs_at[store_id] + 10, PROBE);
      while (!rsp_at.exists(load_id))
        @(posedge clk);
      got = rsp_data[load_id];
      if (hs_at[load_id] != hs_at[store_id] + 10)
        info($sformatf("paired probe handshook in cycle %0d, not 10", hs_at[load_id] - hs_at[store_id]));
      stale = 0;
      for (int b = 0; b < 8; b++)
        if (strb[b] && got[8*b +: 8] !== data[8*b +: 8])
          stale = 1;
      if (stale)
        fail($sformatf("partial store from partition %0d to word 0x%03x, a cycle behind a full store to its bank, not yet written at partition %0d when probed in cycle 10",
                       source, word_at(3, bank), destination));
    end

    settle_all("latency");
    $display("FIGURE forward_latency_cycles %0d", worst);
    if (worst > 11)
      fail($sformatf("forward latency %0d cycles exceeds the limit of 11", worst));
  endtask

  // racing stores to one word
  function automatic logic [63:0] tagged_data(int addr, int tag);
    logic [63:0] data;
    for (int b = 0; b < 8; b++)
      data[8*b +: 8] = {tag[4:0], 3'(b)} ^ 8'(addr * 37);
    return data;
  endfunction

  function automatic void insert_request(int core, bit write, int addr, logic [7:0] strb, logic [63:0] data, longint at);
    request_t r;
    int k;
    r.write = write;
    r.addr = addr;
    r.strb = strb;
    r.data = data;
    r.at = at;
    r.kind = NORMAL;
    r.id = next_id++;
    k = waiting[core].size();
    while (k > 0 && waiting[core][k-1].at > at)
      k--;
    waiting[core].insert(k, r);
  endfunction

  function automatic void race_store(int part, int addr, logic [7:0] strb, int tag, longint at);
    int core;
    core = 4 * part + $urandom_range(0, 3);
    insert_request(core, 1, addr, strb, tagged_data(addr, tag), at);
    insert_request(core, 0, addr, '0, '0, at + 1);
    insert_request(4 * ((part + 1 + $urandom_range(0, 2)) % PARTS) + $urandom_range(0, 3), 0, addr, '0, '0,
                   at + $urandom_range(1, 12));
  endfunction

  // Every core of a set keeps a store to one bank waiting, so the bank's round robin
  // must give each of them the bank before it gives any one of them the bank twice.
  // The store candidate is chosen ahead of the bank grant, and a choice that stays
  // on one core starves the others.
  task automatic shared_bank_phase();
    for (int p = 0; p < PARTS; p++)
      write_subscribers(48 + p, 4'b1 << p);

    for (int trial = 0; trial < 2 * NUM_BANKS; trial++) begin
      int bank;
      int cores;
      int ids[PARTS][4][$];
      longint start;

      bank = (3 * trial) % NUM_BANKS;
      cores = 2 + trial % 3;
      start = cycle + 4;
      foreach (ids[p, c])
        ids[p][c].delete();
      for (int p = 0; p < PARTS; p++)
        for (int c = 0; c < cores; c++) begin
          int core;
          core = 4 * p + (c + trial + p) % 4;
          for (int k = 0; k < 6; k++)
            ids[p][c].push_back(issue(core, 1, word_at(48 + p, bank), trial % 4 == 3 ? random_strobe(0) : 8'hff,
                                      random_word(), start, TIMED));
        end
      wait_quiet();

      // answers keep the grant order, because each store is answered a fixed time after its grant
      for (int p = 0; p < PARTS; p++) begin
        bit unfair;
        unfair = 0;
        for (int y = 0; y < cores; y++)
          for (int k = 1; k < ids[p][y].size(); k++) begin
            longint earlier;
            longint later;
            earlier = rsp_at[ids[p][y][k-1]];
            later = rsp_at[ids[p][y][k]];
            for (int x = 0; x < cores; x++) begin
              bit waiting_core;
              bit served;
              if (x == y)
                continue;
              waiting_core = 0;
              served = 0;
              foreach (ids[p][x][j]) begin
                if (rsp_at[ids[p][x][j]] > earlier)
                  waiting_core = 1;
                if (rsp_at[ids[p][x][j]] > earlier && rsp_at[ids[p][x][j]] < later)
                  served = 1;
              end
              if (waiting_core && !served)
                unfair = 1;
            end
          end
        if (unfair)
          fail($sformatf("partition %0d bank %0d: a store of one core granted twice while a store of another core waited",
                         p, bank));
      end
    end
    settle_all("stores of several cores to one bank");
  endtask

  // In three partitions one core loads bank x in every cycle and a second stores to it, while a
  // third stores now and then to bank y, which a fourth core loads in every cycle. After each store
  // of the second core the store candidate passes to the third, and while that store waits for bank
  // y the first core is granted bank x again. One of the three forwards its stores to the fourth
  // partition, whose cores load the banks that take them in every cycle. That partition stores
  // nothing, so no pending store holds its forwarded writes, and the others' banks take no
  // forwarded writes. Every request of the phase must be granted within the longest wait of the
  // interface specification.
  task automatic mixed_bank_phase();
    int twice_load;
    int twice_store;

    // page 56 + 4p + q goes from partition p to q, and page 56 + 5p stays in p
    for (int p = 0; p < PARTS; p++)
      for (int q = 0; q < PARTS; q++)
        write_subscribers(56 + 4 * p + q, (4'b1 << p) | (4'b1 << q));
    wait_quiet();
    wait_cycles(20);

    twice_load = 0;
    twice_store = 0;
    wait_worst = '{0, 0};
    wait_check = 1;
    for (int trial = 0; trial < 16; trial++) begin
      int x;
      int y;
      int receiver;
      int sender;
      longint start;

      x = (5 * trial) % NUM_BANKS;
      y = (x + 1 + trial % 3) % NUM_BANKS;
      receiver = trial % PARTS;
      sender = (receiver + 1) % PARTS;
      start = cycle + 4;
      grants.delete();
      foreach (granted_bank[c])
        granted_bank[c].delete();
      for (int p = 0; p < PARTS; p++) begin
        int bank_x;
        int bank_y;
        int page;
        bank_x = (x + 4 * p) % NUM_BANKS;
        bank_y = (y + 4 * p) % NUM_BANKS;
        page = 56 + 4 * p + (p == sender ? receiver : p);
        for (int t = 0; t < 100; t++) begin
          if (p == receiver) begin
            for (int c = 0; c < 4; c++)
              load(4 * p + c, word_at(56 + $urandom_range(0, 15), c % 2 ? (y + 4 * sender) % NUM_BANKS : (x + 4 * sender) % NUM_BANKS),
                   start + t);
          end else begin
            load(4 * p + (trial + p + 2) % 4, word_at(56 + $urandom_range(0, 15), bank_x), start + t);
            load(4 * p + (trial + p + 3) % 4, word_at(56 + $urandom_range(0, 15), bank_y), start + t);
            if (t % 2 == 0)
              store(4 * p + (trial + p) % 4, word_at(page, bank_x), random_strobe(50), random_word(), start + t);
            if (t % 4 == 1)
              store(4 * p + (trial + p + 1) % 4, word_at(page, bank_y), random_strobe(30), random_word(), start + t);
          end
        end
      end
      wait_quiet();

      // another core of the partition granted the bank twice while a request waited for it
      foreach (grants[r]) begin
        bit twice;
        twice = 0;
        for (int c = grants[r].core & ~3; c < (grants[r].core & ~3) + 4; c++) begin
          int count;
          count = 0;
          if (c == grants[r].core)
            continue;
          for (longint t = grants[r].head; t < grants[r].grant; t++)
            if (granted_bank[c].exists(t) && granted_bank[c][t] == grants[r].bank)
              count++;
          if (count >= 2)
            twice = 1;
        end
        if (twice && grants[r].write)
          twice_store++;
        if (twice && !grants[r].write)
          twice_load++;
      end
    end
    wait_check = 0;

    info($sformatf("mixed traffic at shared banks: longest wait %0d cycles for a load and %0d for a store, %0d stores and %0d loads waited while another core was granted their bank twice",
                   wait_worst[0], wait_worst[1], twice_store, twice_load));
    $display("FIGURE bank_wait_load_cycles %0d", wait_worst[0]);
    $display("FIGURE bank_wait_store_cycles %0d", wait_worst[1]);
    if (twice_load != 0)
      fail($sformatf("%0d loads waited while another core was granted their bank twice", twice_load));
    if (twice_store == 0)
      fail("no store waited while another core was granted its bank twice, so the phase missed its case");
    settle_all("mixed traffic at shared banks");
  endtask

  task automatic test_races();
    program_pages(0, 8, 4'hf);
    write_subscribers(1, 4'b0110);
    write_subscribers(3, 4'b1101);
    for (int round = 0; round < 4; round++) begin
      longint start;
      start = cycle + 10;
      for (int i = 0; i < 48; i++) begin
        int addr;
        int pattern;
        int a;
        int b;
        longint at;
        addr = word_at(i / NUM_BANKS + 2 * (round % 2), i % NUM_BANKS);
        at = start + 3 * i;
        a = $urandom_range(0, 3);
        b = (a + $urandom_range(1, 3)) % PARTS;
        pattern = (i + round) % 6;
        case (pattern)
          0: begin
            race_store(a, addr, 8'h0f, 1, at);
            race_store(b, addr, 8'hf0, 2, at);
          end
          1: begin
            race_store(a, addr, 8'h0f, 1, at);
            race_store(b, addr, 8'hf0, 2, at + $urandom_range(1, 10));
          end
          2: begin
            for (int p = 0; p < PARTS; p++)
              race_store(p, addr, 8'hff, p + 1, at);
          end
          3: begin
            int n;
            n = $urandom_range(2, 4);
            for (int k = 0; k < n; k++)
              race_store((a + k) % PARTS, addr, random_strobe(20), k + 1, at + $urandom_range(0, 8));
          end
          4: begin
            for (int k = 0; k < 8; k++)
              race_store($urandom_range(0, 3), addr, 8'h01 << k, k + 1, at + $urandom_range(0, 4));
            race_store(b, addr, 8'h3c, 9, at + $urandom_range(2, 6));
          end
          default: begin
            race_store(a, addr, 8'hff, 1, at);
            race_store(a, addr, 8'h81, 2, at + 1);
            race_store(b, addr, 8'h00, 5, at + 1);
            race_store(b, addr, 8'h18, 3, at + $urandom_range(0, 3));
            race_store(b, addr, 8'hff, 4, at + $urandom_range(4, 8));
          end
        endcase
      end
      wait_until(start + 3 * 48 + 20);
      settle_all($sformatf("races round %0d", round));
    end

    shared_bank_phase();
    mixed_bank_phase();
    bank_rule_phase();
    retire_pair_phase();
    queued_wait_phase();
    newer_head_phase();
    newer_entry_phase();
  endtask

  // One core of partition q loads word x of bank b in every cycle. Partition r stores a full word
  // to x, a core of q stores the low half a few cycles later, and r stores x again. The first write
  // of r is older than the pending store, which waits for it, so the bank takes it ahead of the
  // loads and merges only its high half. The second is newer and waits for the pending store under
  // rule 2, and the bank must go on granting the loads while it waits.
  task automatic bank_rule_phase();
    int older_latest;
    int newer_earliest;

    for (int q = 0; q < PARTS; q++)
      write_subscribers(8'h60 + q, 4'hf);
    wait_quiet();

    older_latest = 0;
    newer_earliest = 1000;
    for (int q = 0; q < PARTS; q++)
      for (int b = 0; b < NUM_BANKS; b++) begin
        int r;
        int gap;
        int addr;
        int older_id;
        int local_id;
        int newer_id;
        int loads[$];
        logic [63:0] older;
        logic [63:0] newer;
        longint start;
        longint origin;
        longint older_at;
        longint newer_at;
        int answered;

        r = (q + 1 + b % 3) % PARTS;
        gap = 1 + (b + q) % 3;
        addr = word_at(8'h60 + q, b);
        older = random_word();
        newer = ~older;
        start = cycle + 4;
        loads.delete();
        for (int t = 0; t < 72; t++)
          loads.push_back(issue(4 * q + 1, 0, addr, '0, '0, start + t, TIMED));
        older_id = issue(4 * r + 2, 1, addr, 8'hff, older, start + 4, TIMED);
        local_id = issue(4 * q, 1, addr, 8'h0f, random_word(), start + 4 + gap, TIMED);
        newer_id = issue(4 * r + 2, 1, addr, 8'hff, newer, start + 6 + gap, TIMED);
        wait_quiet();

        origin = hs_at[older_id];
        older_at = -1;
        newer_at = -1;
        foreach (loads[k]) begin
          if (older_at < 0 && rsp_data[loads[k]][63:32] === older[63:32])
            older_at = rsp_at[loads[k]];
          if (newer_at < 0 && rsp_data[loads[k]][63:32] === newer[63:32])
            newer_at = rsp_at[loads[k]];
        end
        answered = 0;
        foreach (loads[k])
          if (older_at >= 0 && rsp_at[loads[k]] > older_at && rsp_at[loads[k]] <= older_at + 8
              && rsp_data[loads[k]][63:32] !== newer[63:32])
            answered++;
        if (trace)
          info($sformatf("bank rule at partition %0d bank %0d: local store %0d and newer store %0d cycles after the older one, older write seen in cycle %0d, newer in cycle %0d",
                         q, b, hs_at[local_id] - origin, hs_at[newer_id] - origin, older_at - origin, newer_at - origin));
        if (older_at - origin > older_latest)
          older_latest = int'(older_at - origin);
        if (newer_at - older_at < newer_earliest)
          newer_earliest = int'(newer_at - older_at);

        // Bound 21: the local store, at most 3 cycles behind, learns its token in cycle 11, the bank
        // decides a cycle ahead and merges in cycles 13 and 14, and a load granted in 15 answers in 17.
        // Loads alone would hold the write from cycle 10 for its 16-cycle hold-off, to cycle 30.
        if (older_at < 0 || older_at - origin > 21)
          fail($sformatf("partition %0d bank %0d: older write from partition %0d first read in cycle %0d, beyond 21, so loads kept it out of the bank that the pending store waited on",
                         q, b, r, older_at < 0 ? -1 : older_at - origin));

        // The newer write waits for the pending store and then for its hold-off, 16 cycles in all
        // at least, so the loads must keep the bank for half of that.
        if (answered != 8)
          fail($sformatf("partition %0d bank %0d: %0d of 8 loads answered before the newer write showed, %0d cycles after the older one, so the bank held its cores off while the newer write waited on an older pending store",
                         q, b, answered, newer_at - older_at));

        if (rsp_data[loads[$]] !== newer)
          fail($sformatf("partition %0d bank %0d: last load read %016x, not the newer write %016x, so it was stamped ahead of the local store and the trial missed its case",
                         q, b, rsp_data[loads[$]], newer));
      end
    info($sformatf("bank rule: older write first read by cycle %0d, newer write at least %0d cycles after it",
                   older_latest, newer_earliest));
    settle_all("bank rule");
  endtask

  // One trial of the retire pair phase. Partition r stores g to a word of bank a and, three cycles
  // later, h to a word of bank c. Partition q stores e1 to the low half of the word of g a cycle
  // after g, e2 to bank b and e3 to the low half of the word of h a cycle after h. One core of q
  // loads the word of g and another the word of h in every cycle. With pair set, e2 is stamped
  // between e1 and h, and otherwise five cycles ahead of g, so that it has long retired. A third
  // partition stores the low half of the word of g just ahead of g, which keeps e1 waiting a few
  // cycles longer, so that e3 knows its token well before e1 retires. The offsets from the
  // handshake of g of the first loads that read the high halves of g and h are returned.
  task automatic retire_pair_trial(int q, int r, int a, int b, int c, bit pair, output int g_seen, output int h_seen);
    int page;
    int g_id;
    int h_id;
    int g_loads[$];
    int h_loads[$];
    logic [63:0] g_data;
    logic [63:0] h_data;
    longint start;
    longint origin;
    int other;

    page = 8'h68 + q;
    other = (r + 1) % PARTS == q ? (r + 2) % PARTS : (r + 1) % PARTS;
    g_data = random_word();
    h_data = random_word();
    start = cycle + 10;
    for (int t = 0; t < 64; t++) begin
      g_loads.push_back(issue(4 * q + 1, 0, word_at(page, a), '0, '0, start + t, TIMED));
      h_loads.push_back(issue(4 * q + 2, 0, word_at(page, c), '0, '0, start + t, TIMED));
    end
    if (!pair)
      store(4 * q + 3, word_at(page, b), 8'hff, random_word(), start - 1);
    store(4 * other, word_at(page, a), 8'h0f, random_word(), start + 3);
    g_id = issue(4 * r, 1, word_at(page, a), 8'hff, g_data, start + 4, TIMED);
    store(4 * q, word_at(page, a), 8'h0f, random_word(), start + 5);
    if (pair)
      store(4 * q + 3, word_at(page, b), 8'hff, random_word(), start + 6);
    h_id = issue(4 * r + 2, 1, word_at(page, c), 8'hff, h_data, start + 7, TIMED);
    store(4 * q + 3, word_at(page, c), 8'h0f, random_word(), start + 8);
    wait_quiet();

    origin = hs_at[g_id];
    g_seen = -1;
    h_seen = -1;
    foreach (g_loads[k])
      if (g_seen < 0 && rsp_data[g_loads[k]][63:32] === g_data[63:32])
        g_seen = int'(rsp_at[g_loads[k]] - origin);
    foreach (h_loads[k])
      if (h_seen < 0 && rsp_data[h_loads[k]][63:32] === h_data[63:32])
        h_seen = int'(rsp_at[h_loads[k]] - origin);
    if (trace)
      info($sformatf("retire pair at partition %0d banks %0d %0d %0d, %s: h %0d cycles after g, g read in cycle %0d, h in cycle %0d",
                     q, a, b, c, pair ? "pair" : "single", hs_at[h_id] - origin, g_seen, h_seen));
  endtask

  // Two pending stores that are ready together retire in one cycle (Rules, rule 1), and the next
  // entry is then the head with its own token (Pending table). Here e1 waits for g, and e2, ready
  // before it, must retire with it, so that e3 heads the table in the same cycle whether e2 is
  // pending or not. e3 waits for h, which the loads would keep out of bank c for its hold-off, and
  // the bank takes no core access once e3 heads the table (Bank arbitration), so the loads read h
  // at the same offset from g with and without e2. One retirement a cycle, or a head token taken
  // from e2, delays h by a cycle in the pair trial.
  task automatic retire_pair_phase();
    int worst_g;
    int worst_h;
    int unequal;

    for (int q = 0; q < PARTS; q++)
      write_subscribers(8'h68 + q, 4'hf);
    wait_quiet();

    worst_g = 0;
    worst_h = 0;
    unequal = 0;
    for (int q = 0; q < PARTS; q++)
      for (int trial = 0; trial < 4; trial++) begin
        int r;
        int a;
        int b;
        int c;
        int g_seen[2];
        int h_seen[2];

        r = (q + 1 + trial % 3) % PARTS;
        a = (4 * trial + q) % NUM_BANKS;
        b = (a + 5) % NUM_BANKS;
        c = (a + 9 + trial) % NUM_BANKS;
        for (int pair = 0; pair < 2; pair++)
          retire_pair_trial(q, r, a, b, c, pair, g_seen[pair], h_seen[pair]);
        for (int pair = 0; pair < 2; pair++) begin
          if (g_seen[pair] > worst_g)
            worst_g = g_seen[pair];
          if (h_seen[pair] > worst_h)
            worst_h = h_seen[pair];
        end

        // Loads alone would keep the writes of bank a out until their hold-off ends in cycle 25,
        // and h out of bank c until cycle 29, so later reads mean that the trial missed its case.
        for (int pair = 0; pair < 2; pair++) begin
          if (g_seen[pair] < 0 || g_seen[pair] > 21)
            fail($sformatf("partition %0d bank %0d: older write first read in cycle %0d, beyond 21, so the trial missed its case",
                           q, a, g_seen[pair]));
          if (h_seen[pair] < 0 || h_seen[pair] > 30)
            fail($sformatf("partition %0d bank %0d: write that the third pending store waits for first read in cycle %0d, beyond 30, so the trial missed its case",
                           q, c, h_seen[pair]));
        end
        if (g_seen[1] != g_seen[0] || h_seen[1] != h_seen[0]) begin
          unequal++;
          fail($sformatf("partition %0d banks %0d %0d %0d: writes read in cycles %0d and %0d with two pending stores ready together, %0d and %0d with one, so the two did not retire in one cycle or the next head lost its token",
                         q, a, b, c, g_seen[1], h_seen[1], g_seen[0], h_seen[0]));
        end
      end
    info($sformatf("retire pair: older write read by cycle %0d, the third store's write by cycle %0d, %0d of 16 trials unequal",
                   worst_g, worst_h, unequal));
    settle_all("retire pair");
  endtask

  // One trial of the queued-wait phase. Partition q stores to word x of bank b, and a neighbour
  // writes x with a newer token. The local store waits behind a chain of two pending stores of q in
  // the next two banks, each behind four partial writes, where a second store of q to the word of
  // the second link's first write holds that link's writes until the first link's store retires.
  // With held set, the newer write queues behind an older full write to the bank, which rule 2
  // holds for an earlier pending store of q to the older write's word, and it becomes the queue
  // head by a pop while the local store is still pending. Otherwise it meets an empty queue and
  // waits from the bypass. Either way it must wait for the local store, and applied at once it
  // would be masked by the local store's strobes in q's copy alone.
  task automatic queued_wait_trial(int q, int b, bit held);
    int source[3];
    int page;
    int word;
    longint t;

    for (int i = 0; i < 3; i++)
      source[i] = (q + 1 + i) % PARTS;
    page = 8'h78;
    wait_quiet();
    t = cycle + 4;

    // chain links
    for (int link = 1; link <= 2; link++) begin
      int link_bank;
      link_bank = (b + link) % NUM_BANKS;
      for (int k = 0; k < 4; k++) begin
        store(4 * source[k % 3] + k, word_at(page + 2 + k, link_bank), 8'h0f, random_word(), t);
        t++;
      end
      store(4 * q + link - 1, word_at(page + 6, link_bank), 8'hf0, random_word(), t);
      t++;
      if (link == 1) begin
        store(4 * q + 3, word_at(page + 2, (b + 2) % NUM_BANKS), 8'hf0, random_word(), t);
        t++;
      end
    end

    // held write, local store and newer write, in rows of their own for each variant, so that a
    // trial's wrong bytes are never covered before the settle check
    word = held ? word_at(page, b) : word_at(page + 8, b);
    store(4 * q + 3, word + NUM_BANKS, 8'hf0, random_word(), t);
    t++;
    if (held)
      store(4 * source[1], word + NUM_BANKS, 8'hff, random_word(), t);
    store(4 * source[2] + 1, word_at(page + 7, (b + 8) % NUM_BANKS), 8'hff, random_word(), t + 1);
    store(4 * q + 2, word, 8'h3c, random_word(), t + 2);
    store(4 * source[0], word, 8'hff, random_word(), t + 3);
    wait_until(t + 48);
  endtask

  task automatic queued_wait_phase();
    for (int p = 0; p < 10; p++)
      write_subscribers(8'h78 + p, 4'hf);
    for (int q = 0; q < PARTS; q++) begin
      for (int b = 0; b < NUM_BANKS; b++)
        for (int held = 1; held >= 0; held--)
          queued_wait_trial(q, b, held);
      settle_all($sformatf("queued wait, partition %0d", q));
    end
  endtask

  // stores with no destination until the next store takes a token of the given remainder
  task automatic advance_tokens(int remainder, int modulus);
    int count;
    wait_quiet();
    count = (remainder - stores_seen % modulus + modulus) % modulus;
    for (int k = 0; k < count; k++)
      store(4 * (k % PARTS) + 3, word_at(8'ha8 + k % PARTS, (k / PARTS) % NUM_BANKS), 8'hff, random_word());
    wait_quiet();
  endtask

  // One round of the newer-head phase at bank b of two partitions q, each with partition q ^ 2 as
  // its source. The source sends q an older write g to word x, q stores to another row of the bank,
  // and the source then sends a newer write h to x, while a core of q loads x in every cycle. The
  // stores go out one a cycle, every g ahead of both local stores. The pending store waits for g,
  // so the bank gives g priority over the loads, but h is newer than the pending store and gets none,
  // so it waits out its hold-off behind the loads. With one older write h meets an empty queue and
  // is compared from the distribution register, and with two it queues behind the second. The
  // sources take no trial of their own in the round, because their own stores of g and h, pending
  // in the same bank, would give the writes that they receive priority. The offsets from their
  // handshakes of the first loads that read g and h are returned.
  task automatic newer_head_round(int b, int group, int ahead, output int g_seen[2], output int h_seen[2]);
    int g_id[2];
    int h_id[2];
    int loads[2][$];
    logic [63:0] g_data[2];
    longint start;

    start = cycle + 4;
    for (int k = 0; k < 2; k++) begin
      int q;
      int source;
      q = 2 * group + k;
      source = q ^ 2;
      g_data[k] = random_word();
      for (int t = 0; t < 50; t++)
        loads[k].push_back(issue(4 * q + 1, 0, word_at(8'ha0 + q, b), '0, '0, start + t, TIMED));
      g_id[k] = issue(4 * source + 2, 1, word_at(8'ha0 + q, b), 8'hff, g_data[k], start + 4 + k, TIMED);
      if (ahead > 1)
        store(4 * source + 3, word_at(8'hac + q, b), 8'h0f, random_word(), start + 6 + k);
      store(4 * q, word_at(8'ha4 + q, b), 8'h0f, random_word(), start + 4 + 2 * ahead + k);
      h_id[k] = issue(4 * source + 2, 1, word_at(8'ha0 + q, b), 8'hff, ~g_data[k], start + 6 + 2 * ahead + k, TIMED);
    end
    wait_quiet();

    for (int k = 0; k < 2; k++) begin
      g_seen[k] = -1;
      h_seen[k] = -1;
      for (int n = 0; n < loads[k].size(); n++) begin
        if (g_seen[k] < 0 && rsp_data[loads[k][n]] === g_data[k])
          g_seen[k] = int'(rsp_at[loads[k][n]] - hs_at[g_id[k]]);
        if (h_seen[k] < 0 && rsp_data[loads[k][n]] === ~g_data[k])
          h_seen[k] = int'(rsp_at[loads[k][n]] - hs_at[h_id[k]]);
      end
      if (trace)
        info($sformatf("newer head at partition %0d bank %0d, %0d older writes: g read in cycle %0d, h in cycle %0d",
                       2 * group + k, b, ahead, g_seen[k], h_seen[k]));

      // Bound 21 as in the bank rule phase, the local store being at most three cycles behind g.
      if (g_seen[k] < 0 || g_seen[k] > 21)
        fail($sformatf("partition %0d bank %0d: older write first read in cycle %0d, beyond 21, so the trial missed its case",
                       2 * group + k, b, g_seen[k]));

      // h reaches the bank in its cycle 10 and loads hold it off for 16 cycles, so a load can read
      // it no earlier than in cycle 29.
      if (h_seen[k] >= 0 && h_seen[k] < 29)
        fail($sformatf("partition %0d bank %0d: newer write read in cycle %0d, before its hold-off ended, so the bank held its cores off for a write that the pending store does not wait for",
                       2 * group + k, b, h_seen[k]));
      if (h_seen[k] < 0)
        fail($sformatf("partition %0d bank %0d: newer write never read, so the trial missed its case", 2 * group + k, b));
    end
  endtask

  task automatic newer_head_phase();
    int g_latest;
    int h_earliest;

    for (int q = 0; q < PARTS; q++) begin
      write_subscribers(8'ha0 + q, (4'b1 << q) | (4'b1 << (q ^ 2)));
      write_subscribers(8'ha4 + q, 4'b1 << q);
      write_subscribers(8'ha8 + q, 4'b1 << q);
      write_subscribers(8'hac + q, (4'b1 << q) | (4'b1 << (q ^ 2)));
    end

    g_latest = 0;
    h_earliest = 1000;
    for (int b = 0; b <= NUM_BANKS + 1; b++)
      for (int group = 0; group < 2; group++)
        for (int ahead = 1; ahead <= 2; ahead++) begin
          int bank;
          int g_seen[2];
          int h_seen[2];
          // The last two rounds put a multiple of 2,048 between the local stores and the writes h,
          // where the serial compare turns on the top token bit. Each takes up to 2,048 filler
          // tokens, so they run at one bank only.
          if (b >= NUM_BANKS) begin
            if (ahead == 1)
              continue;
            advance_tokens(2042, 2048);
            bank = 11;
          end else begin
            bank = b;
          end
          newer_head_round(bank, group, ahead, g_seen, h_seen);
          for (int k = 0; k < 2; k++) begin
            if (g_seen[k] > g_latest)
              g_latest = g_seen[k];
            if (h_seen[k] < h_earliest)
              h_earliest = h_seen[k];
          end
        end
    info($sformatf("newer head: g read by cycle %0d, h from cycle %0d", g_latest, h_earliest));
    settle_all("newer head");
  endtask

  // One core of partition q + 1 stores a full word to x, q stores the low half of x two cycles
  // later, and a core of q loads x in cycle 10 of the first store. The full store meets an idle
  // bank with an empty queue and must be merged at once (Forward latency), since the local store is
  // newer and masks only its low half. Trial t of each partition runs at bank t + 7, and filler
  // stores put the local store in table entry t, whose tail follows the partition's count of
  // stores in a run without a fabric reset.
  task automatic newer_entry_phase();
    int late;

    for (int q = 0; q < PARTS; q++) begin
      write_subscribers(8'hb0 + q, (4'b1 << q) | (4'b1 << ((q + 1) % PARTS)));
      write_subscribers(8'ha8 + q, 4'b1 << q);
    end
    wait_quiet();

    late = 0;
    for (int q = 0; q < PARTS; q++)
      for (int t = 0; t < spm_pkg::PENDING_DEPTH; t++) begin
        int source;
        int addr;
        int probe;
        int fillers;
        logic [63:0] data;
        longint start;

        source = (q + 1) % PARTS;
        addr = word_at(8'hb0 + q, (t + 7) % NUM_BANKS);
        fillers = (t - part_stores[q] % spm_pkg::PENDING_DEPTH + spm_pkg::PENDING_DEPTH) % spm_pkg::PENDING_DEPTH;
        for (int k = 0; k < fillers; k++)
          store(4 * q + 3, word_at(8'ha8 + q, k), 8'hff, random_word());
        wait_quiet();

        data = random_word();
        start = cycle + 4;
        store(4 * source + 2, addr, 8'hff, data, start);
        store(4 * q, addr, 8'h0f, random_word(), start + 2);
        probe = issue(4 * q + 1, 0, addr, '0, '0, start + 10, TIMED);
        wait_quiet();

        if (rsp_data[probe][63:32] !== data[63:32]) begin
          late++;
          fail($sformatf("partition %0d bank %0d: write from partition %0d not merged by its cycle 10 while a newer local store of its word stood in table entry %0d, load read %016x",
                         q, (t + 7) % NUM_BANKS, source, t, rsp_data[probe]));
        end
      end
    info($sformatf("newer entry: %0d of %0d forwarded writes late", late, PARTS * spm_pkg::PENDING_DEPTH));
    settle_all("newer entry");
  endtask

  // full forwarded queue and token window
  task automatic test_backpressure();
    logic [31:0] status;
    int max_window;
    bit saw_full;
    bit cleared_while_full;
    longint stop_at;

    // partitions 1 and 2 feed partition 0 through pages 0..3 and 4..7, while
    // partitions 0 and 3 keep the sequencer stamping for other destinations
    program_pages(0, 4, 4'b0011);
    program_pages(4, 4, 4'b0101);
    program_pages(8, 4, 4'b1001);
    program_pages(12, 4, 4'b1010);
    fill_traffic = 1;

    for (int k = 0; k < 1600; k++) begin
      for (int c = 1; c < 4; c++)
        load(c, word_at($urandom_range(0, 7), 0));
      if (k % 8 == 3)
        store(0, word_at(3, 0), random_strobe(0), random_word());
      else
        store(0, word_at(8 + $urandom_range(0, 3), 1 + k % (NUM_BANKS - 1)), 8'hff, random_word());
      store(4, word_at($urandom_range(0, 3), 0), random_strobe(0), random_word());
      store(8, word_at(4 + $urandom_range(0, 3), 0), random_strobe(0), random_word());
      store(12, word_at(12 + $urandom_range(0, 3), 1 + k % (NUM_BANKS - 1)), 8'hff, random_word());
      for (int p = 1; p < PARTS; p++)
        for (int c = 1; c < 4; c++)
          if (k % 2 == 0)
            load(4 * p + c, word_at($urandom_range(0, 15), $urandom_range(2, NUM_BANKS - 1)));
    end

    max_window = 0;
    saw_full = 0;
    cleared_while_full = 0;
    stop_at = cycle + 1500;
    wait_cycles(150);
    while (cycle < stop_at) begin
      read_status(status);
      if (status[6:0] > max_window)
        max_window = status[6:0];
      if (status[7])
        saw_full = 1;
      if (status[24])
        fail($sformatf("status %08x: bit 24 is set in A0", status));

      // a clear in a cycle where the FIFO is full leaves its flag set
      if (status[8] && !cleared_while_full) begin
        ring_write(1, 0, 32'h00010000);
        read_status(status);
        if (status[8] && !status[16])
          fail($sformatf("status %08x: FIFO 0 full now but its flag was cleared", status));
        cleared_while_full = status[8];
      end
      wait_cycles(20);
    end
    if (!cleared_while_full)
      info("destination FIFO 0 was not seen full across a clear");
    info($sformatf("largest token window read under back-pressure: %0d, full seen %0d", max_window, saw_full));
    stop_traffic();
    settle_all("backpressure");

    read_status(status, 1);
    if (!status[16])
      fail($sformatf("status %08x: destination FIFO 0 never reported full", status));
    ring_write(1, 0, 32'h000f0000);
    read_status(status, 1);
    if (status[19:16] != 0)
      fail($sformatf("status %08x: FIFO-full flags not cleared by writing 1", status));

    queue_fill_phase();
  endtask

  // every bank queue filled by a burst
  // Three partitions store partial writes to one bank in every cycle, each to a word of its own, to
  // pages that all partitions share, so every partition takes 16 or 24 writes to that bank at one a
  // cycle. A bank applies a partial write every two cycles, so its queue fills while the
  // distribution register presents further writes for it, and a write that the distributor sends
  // without room is lost or overwrites a queued one.
  task automatic queue_fill_phase();
    for (int p = 0; p < 24; p++)
      write_subscribers(8'h90 + p, 4'hf);
    for (int b = 0; b < NUM_BANKS; b++) begin
      longint start;
      start = cycle + 4;
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 3; s++)
          store(4 * ((b + s) % PARTS) + k % 4, word_at(8'h90 + 8 * s + k, b), random_strobe(0), random_word(),
                start + k);
      wait_until(start + 80);
    end
    settle_all("bank queues filled");
  endtask

  // ring run
  task automatic test_ring();
    logic [47:0] commands[$];
    logic [31:0] results[$];
    logic [31:0] entries[8];
    logic [31:0] status;
    int refusals;
    int passed;
    int page;
    longint start;

    // back-to-back frames to one station
    for (int p = 0; p < 8; p++) begin
      entries[p] = {$urandom_range(0, 32'h0fffffff), 4'hf};
      commands.push_back(ring_frame(1, 0, p, entries[p]));
    end
    ring_batch(commands, results, refusals, passed);
    for (int p = 0; p < 8; p++)
      model.set_subscribers(p, entries[p], 0);
    info($sformatf("8 back-to-back subscriber writes: %0d refusals", refusals));
    if (refusals == 0)
      fail("back-to-back frames to a busy station were never refused");

    commands = {};
    for (int p = 7; p >= 0; p--)
      commands.push_back(ring_frame(0, 0, p, '0));
    commands.push_back(ring_frame(0, 1, 77, '0));
    commands.push_back(ring_frame(1, 9, 3, 32'h5a5a1234));
    commands.push_back(ring_frame(0, 15, 200, '0));
    ring_batch(commands, results, refusals, passed);
    for (int p = 0; p < 8; p++)
      if (results[7 - p] !== entries[p])
        fail($sformatf("subscriber entry %0d reads %08x, written %08x", p, results[7 - p], entries[p]));
    if (!model.check_status(results[8], 1))
      fail(model.why);
    if (passed != 2)
      fail($sformatf("%0d of 2 frames to unknown stations came back unchanged", passed));
    info($sformatf("mixed burst: %0d refusals", refusals));

    // live fields ignore writes, spare bits stay 0
    ring_write(1, 0, 32'hffffffff);
    read_status(status, 1);

    // reply time with the fabric idle
    for (int p = 0; p < 4; p++) begin
      logic [31:0] entry;
      ring_read(p % 2, p, entry);
      if (ring_reply_cycles > 16)
        fail($sformatf("reply from station %0d after %0d ring cycles on an idle fabric", p % 2, ring_reply_cycles));
    end

    // subscriber change while stores wait at the sequencer
    program_pages(8, 8, 4'hf);
    page = 20;
    write_subscribers(page, 4'b0011);
    fill_traffic = 1;
    start = cycle + 10;
    for (int k = 0; k < 900; k++) begin
      for (int c = 0; c < 3; c++)
        load(4 + c, word_at($urandom_range(0, 15), 0));
      store(0, word_at($urandom_range(0, 3), 0), random_strobe(0), random_word());
      store(8, word_at(4 + $urandom_range(0, 3), 0), random_strobe(0), random_word());
      store(12, word_at(8 + $urandom_range(0, 3), 0), random_strobe(0), random_word());
    end
    for (int c = 1; c < 4; c++)
      for (int k = 0; k < 24; k++)
        store(c, word_at(page, 2 * c - 1 + k % 2), 8'hff, random_word(), start + 250 + 2 * k);
    wait_until(start + 300);
    write_subscribers(page, 4'b0111, 1);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      store(7, word_at(page, bank), 8'hff, random_word());
    wait_cycles(100);
    read_status(status);
    if (!status[17])
      fail($sformatf("status %08x: destination FIFO 1 never reported full", status));
    if (!status[20])
      fail($sformatf("status %08x: subscriber write under traffic did not report waiting for lookups", status));
    stop_traffic();
    settle_all("subscriber change");

    ring_write(1, 0, 32'h001f0000);
    read_status(status, 1);
    if (status[20:16] != 0)
      fail($sformatf("status %08x: sticky flags not cleared by writing 1", status));

    // the new subscriber takes part from here on
    for (int q = 0; q < 3; q++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        store(4 * q + 2, word_at(page, bank), random_strobe(50), random_word());
    settle_all("after subscriber change");
  endtask

  // shared traffic for the reset runs: pages 0..15, four per partition
  task automatic reset_setup();
    program_pages(0, 16, 4'hf);
    fill_traffic = 1;
    refresh_owned(0, 4);
    random_traffic(0, 4, 3000, 30);
  endtask

  task automatic first_access_after_reset();
    for (int i = 0; i < CORES; i++) begin
      waiting[i].delete();
      withdraw[i] = 1;
    end
    @(posedge clk);
    for (int i = 0; i < CORES; i++) begin
      int addr;
      logic [63:0] data;
      addr = word_at(4 * (i / 4), i % 4);
      data = random_word();
      waiting[i].delete();
      store(i, addr, 8'hff, data);
      load(i, addr);
    end
  endtask

  task automatic check_ring_alive(string label);
    logic [47:0] commands[$];
    logic [31:0] results[$];
    int refusals;
    int passed;
    commands.push_back(ring_frame(1, 12, 1, 32'hc0ffee00));
    for (int p = 0; p < 4; p++)
      commands.push_back(ring_frame(0, 0, p, '0));
    ring_batch(commands, results, refusals, passed);
    if (passed != 1)
      fail($sformatf("%s: frame to an unknown station did not pass", label));
    for (int p = 0; p < 4; p++)
      if (results[1 + p] !== model.sub_entry[p])
        fail($sformatf("%s: subscriber entry %0d reads %08x, written %08x", label, p, results[1 + p], model.sub_entry[p]));
  endtask

  task automatic test_reset_fabric();
    logic [31:0] status;
    reset_setup();
    wait_cycles(200);
    write_subscribers(5, 4'hf);
    read_status(status);
    if (!status[20])
      info($sformatf("status %08x: subscriber write did not wait for lookups", status));

    wait_cycles(100);
    fork
      fabric_reset_pulse(200);
      begin
        wait_cycles(5);
        first_access_after_reset();
      end
      begin
        wait_cycles(10);
        check_ring_alive("during fabric reset");
      end
    join
    wait_quiet();
    wait_cycles(20);
    read_status(status);
    if (status[20:16] != 0)
      fail($sformatf("status %08x: sticky flags survived the fabric reset", status));
    check_ring_alive("after fabric reset");

    refresh_owned(0, 4);
    random_traffic(0, 4, 400, 30);
    wait_cycles(300);
    stop_traffic();
    settle_all("after fabric reset");

    cut_store_phase();
  endtask

  // A partial store in every partition, with a fabric reset that falls a few cycles
  // around its grant. The store may land or be lost, but its unstrobed bytes must keep
  // the old word, so each store's data is the complement of the word it updates.
  // Each store has a word of its own, so every byte that it leaves is known.
  function automatic int cut_word(int part, int offset, int bank);
    return word_at(4 * (part + PARTS * (offset / 4)) + offset % 4, bank);
  endfunction

  task automatic cut_store_phase();
    int offsets;

    offsets = 6;
    for (int page = 4 * PARTS; page < 8 * PARTS; page++)
      if (page % 4 < offsets - 4)
        write_subscribers(page, 4'hf);
    for (int offset = 0; offset < offsets; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int q = 0; q < PARTS; q++)
          store(4 * q + bank % 4, cut_word(q, offset, bank), 8'hff, random_word());
    settle_all("before cut stores");

    for (int trial = 0; trial < offsets * NUM_BANKS; trial++) begin
      int bank;
      int offset;
      longint start;

      bank = trial % NUM_BANKS;
      offset = trial / NUM_BANKS;
      start = cycle + 8;
      for (int q = 0; q < PARTS; q++)
        store(4 * q + bank % 4, cut_word(q, offset, bank), random_strobe(0),
              ~model.copy_data[q][cut_word(q, offset, bank)], start + offset);
      wait_until(start);
      fabric_reset_pulse(4);
      wait_cycles(20);
      for (int q = 0; q < PARTS; q++)
        load(4 * q + bank % 4, cut_word(q, offset, bank));
      wait_quiet();
    end
    settle_all("after cut stores");
  endtask

  task automatic test_reset_ring();
    logic [31:0] status;
    logic [47:0] commands[$];
    logic [31:0] results[$];
    int refusals;
    int passed;

    reset_setup();
    wait_cycles(200);
    write_subscribers(5, 4'hf);
    read_status(status);
    if (!status[20])
      info($sformatf("status %08x: subscriber write did not wait for lookups", status));

    // reset the ring with a read in flight and frames arriving
    ring_take();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = ring_frame(0, 0, 3, '0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    #(3.7);
    ring_rst_n = 0;
    ring_live = 0;
    info("ring reset asserted");
    repeat (4) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = ring_frame(0, 1, 0, '0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(6.1);
    ring_rst_n = 1;
    info("ring reset released");
    repeat (8) @(posedge ring_clk);
    ring_seen.delete();
    ring_seen_at.delete();
    ring_live = 1;
    ring_give();

    check_ring_alive("after ring reset");
    read_status(status);
    if (!status[20] && model.sub_valid[5])
      info($sformatf("status %08x after ring reset", status));
    ring_write(1, 0, 32'h00100000);
    read_status(status);
    if (status[20])
      fail($sformatf("status %08x: subscriber-wait flag not cleared by writing 1", status));

    wait_cycles(300);
    stop_traffic();
    settle_all("across ring reset");
  endtask

  task automatic test_reset_fill();
    logic [31:0] status;
    reset_setup();
    wait_cycles(300);
    @(negedge clk);
    fill_rst_n = 0;
    info("through-bus reset asserted");
    wait_cycles(12);
    fill_force = 1;
    @(negedge clk);
    fill_rst_n = 1;
    wait_cycles(4);
    fill_force = 0;
    info("through-bus reset released");
    read_status(status);
    wait_cycles(400);
    stop_traffic();
    settle_all("across through-bus reset");
    info($sformatf("through-bus: %0d beats checked, %0d lost while its reset acted", fill_beats, fill_lost));
  endtask

  // a pending store must not outlive 4,096 tokens
  task automatic test_long_stream();
    int target;
    int start_stores;
    logic [63:0] first;

    program_pages(0, 8, 4'hf);
    for (int p = 0; p < PARTS; p++)
      program_pages(8 + 2 * p, 2, 4'b1 << p);
    fill_traffic = 1;
    target = word_at(0, 0);

    for (int k = 0; k < 2200; k++)
      load(0, word_at($urandom_range(0, 7), 0));
    wait_cycles(20);
    first = random_word();
    store(1, target, 8'hff, first);
    for (int k = 0; k < 20; k++)
      store(1, word_at(1 + k % 7, 0), random_strobe(50), random_word());
    wait_cycles(80);

    // every copy holds the first store before the long stream goes on
    for (int q = 0; q < PARTS; q++)
      load(4 * q + 2, target, 0, READBACK);
    while (!core_idle(2) || !core_idle(6) || !core_idle(10) || !core_idle(14))
      @(posedge clk);
    for (int q = 0; q < PARTS; q++)
      if (model.readback[q][target] !== first)
        fail($sformatf("partition %0d holds %016x for the first store %016x", q, model.readback[q][target], first));
    if (!model.settle(target))
      fail(model.why);

    // tokens from stores with no destination
    start_stores = stores_seen;
    for (int i = 0; i < CORES; i++) begin
      if (i == 0 || i == 1)
        continue;
      for (int k = 0; k < 400; k++) begin
        int bank;
        int j;
        bank = 1 + $urandom_range(0, NUM_BANKS - 2);
        j = $urandom_range(0, 1);
        store(i, word_at(8 + 2 * (i / 4) + j, bank), random_strobe(80), random_word());
      end
    end
    while (stores_seen - start_stores < 4400)
      @(posedge clk);
    info($sformatf("%0d tokens since the first store", stores_seen - start_stores));
    for (int i = 2; i < CORES; i++)
      waiting[i].delete();
    store(4, target, 8'hff, random_word());
    wait_cycles(100);
    stop_traffic();
    settle_all("long stream");
  endtask

  // status reads while the traffic runs: the largest window and how many reads found it full
  task automatic window_reads(int count, inout int largest, inout int full_reads, inout int reads);
    logic [31:0] status;
    repeat (count) begin
      read_status(status);
      reads++;
      if (status[6:0] > largest)
        largest = status[6:0];
      if (status[7] && status[6:0] == 7'd64)
        full_reads++;
      if (status[7] != (status[6:0] >= 7'd64))
        fail($sformatf("status %08x: window full flag disagrees with the occupancy", status));
      if (status[24])
        fail($sformatf("status %08x: bit 24 is set in A0", status));
      wait_cycles(10);
    end
  endtask

  // token window filled from the ports
  // partition 3's cores load bank x in every cycle, every store of partition 0 goes to bank x of
  // partition 3, and partitions 1 and 2 store at full rate to pages of their own. the bank still
  // takes a forwarded write every two or three cycles, because a full queue has priority over the
  // loads, so FIFO 3 moves on and the window stays below 64.
  // in the second part partition 3 queues a pending store in every bank, each behind four partial
  // writes of partitions 0 to 2 to one word of that bank in page 71, and a second store to the word
  // of the next link's writes. rule 2 holds the next link's writes behind that second store, which
  // retires only after the link's own store, so the links retire one every nine cycles. full writes
  // to the word of the last link's own store fill its queue and the down-link path, FIFO 3 keeps its
  // head until the chain has drained, and partitions 0 to 2 fill the window with stores to pages of
  // their own. a link takes six cycles, so that its two stores are stamped alone, after its own
  // writes and before those of the next link. rule 2 holds a write only for a store to its own bank
  // and row, so every write of a link and the store that holds it share a word.
  task automatic test_window();
    int x;
    int largest;
    int full_reads;
    int reads;

    x = 5;
    for (int q = 0; q < PARTS; q++)
      write_subscribers(64 + q, 4'b1 << q);
    write_subscribers(68, 4'b1001);
    fill_traffic = 1;

    for (int k = 0; k < 2000; k++) begin
      for (int c = 0; c < 4; c++)
        load(12 + c, word_at(64 + $urandom_range(0, 4), x));
      store(k % 4, word_at(68, x), random_strobe(0), random_word());
      for (int q = 1; q < 3; q++)
        store(4 * q + k % 4, word_at(64 + q, (x + 3 + k % 11) % NUM_BANKS), 8'hff, random_word());
    end
    largest = 0;
    full_reads = 0;
    reads = 0;
    wait_cycles(100);
    window_reads(8, largest, full_reads, reads);
    info($sformatf("loads and forwarded writes at one bank: largest window %0d, full in %0d of %0d reads",
                   largest, full_reads, reads));
    $display("FIGURE window_one_bank %0d", largest);
    stop_traffic();
    settle_all("window, one bank");

    write_subscribers(71, 4'b1000);
    largest = 0;
    full_reads = 0;
    reads = 0;
    for (int round = 0; round < 8; round++) begin
      longint t;

      // each round starts on a ring clock edge, so that its status read samples the window at the
      // same point, about 45 cycles after the last link, ten cycles before the chain has drained
      @(posedge ring_clk);
      @(posedge clk);
      t = cycle + 10;

      // chain links
      for (int i = 0; i < NUM_BANKS; i++) begin
        int bank;
        bank = (x + 1 + i) % NUM_BANKS;
        for (int q = 0; q < 3; q++)
          store(4 * q, word_at(71, bank), 8'h0f, random_word(), t);
        store(0, word_at(71, bank), 8'h0f, random_word(), t + 2);
        store(12, word_at(67, bank), 8'hff, random_word(), t + 4);
        if (i < NUM_BANKS - 1)
          store(13, word_at(71, (bank + 1) % NUM_BANKS), 8'hff, random_word(), t + 5);
        t += 6;
      end

      // held writes and fillers
      for (int k = 0; k < 14; k++)
        store(0, word_at(67, x), 8'hff, random_word(), t + k);
      for (int k = 0; k < 14; k++)
        for (int q = 0; q < 3; q++)
          for (int c = 1; c < 4; c++)
            store(4 * q + c, word_at(64 + q, (x + 3 + k % 11) % NUM_BANKS), 8'hff, random_word(),
                  q == 0 ? t + 14 : t);

      wait_until(t);
      window_reads(1, largest, full_reads, reads);
      wait_quiet();
    end
    info($sformatf("forwarded writes held by pending stores: largest window %0d, full in %0d of %0d reads",
                   largest, full_reads, reads));
    $display("FIGURE window_held %0d", largest);
    if (full_reads == 0)
      fail($sformatf("the token window never read full in %0d reads, largest %0d", reads, largest));
    stop_traffic();
    settle_all("window, held writes");
  endtask

  // token age, at the end of merge_cases
  // partition 1 queues a chain of 8 pending stores, each behind four partial writes of partition 0
  // to its bank, and a second store to the next link's bank. rule 2 holds the next link's writes
  // behind that second store, which retires only after the link's own store, so the links retire
  // one after the other. loads keep the banks busy, and partitions 0, 2 and 3 then stamp fillers.
  // the chain and a last store of partition 1 to word 0x10e take all 16 entries of the pending
  // table. a write of partition 0 to word 0x10e is aimed 2,100 tokens after that last store, beyond
  // the 2,047 tokens of serial comparison, so a store still pending by then makes the write look
  // older, partition 1 masks it, and the copies differ. tokens follow the count of accepted stores,
  // because every store is stamped in the order of issue.
  task automatic age_chain_phase();
    int links;
    int tail;
    int ahead;
    int base;
    int target;
    int remaining;
    longint t;

    links = 8;
    tail = 4;
    ahead = 2100;
    write_subscribers(8'h10, 4'b0011);
    write_subscribers(8'h20, 4'b0010);
    write_subscribers(8'h21, 4'b0010);
    write_subscribers(8'h40, 4'b0010);
    for (int p = 0; p < PARTS; p++)
      write_subscribers(8'h30 + p, 4'b1 << p);
    wait_quiet();
    base = stores_seen;

    // chain links
    t = cycle + 4;
    for (int i = 0; i < links; i++) begin
      for (int j = 0; j < tail; j++) begin
        store(0, word_at(8'h21, i), 8'h0f, random_word(), t);
        t += 1;
      end
      t += 3;
      store(4, word_at(8'h20, i), 8'hff, random_word(), t);
      if (i < links - 1)
        store(4, word_at(8'h21, i + 1), 8'hff, random_word(), t + 1);
      for (int n = 0; n < 60; n++)
        load(5 + i % 3, word_at(8'h40, i), t + (i == 0 ? 2 : 12));
      t += 3;
    end
    store(4, word_at(8'h10, 14), 8'hff, random_word(), t);
    while (!core_idle(0) || !core_idle(4))
      @(posedge clk);
    wait_cycles(10);

    // fillers to pages of their own
    target = base + (tail + 2) * links - 1 + ahead;
    info($sformatf("last store has token %0d, aimed write at %0d", (target - ahead) % 4096, target % 4096));
    while (target - stores_seen > 30) begin
      foreach (waiting[i]) begin
        if ((i == 1 || i == 2 || i == 8 || i == 9 || i == 12 || i == 13) && waiting[i].size() < 3)
          store(i, word_at(8'h30 + i / 4, i % 4 + 4 * (waiting[i].size() % 2)), 8'hff, random_word());
      end
      @(posedge clk);
    end
    foreach (waiting[i])
      if (i == 1 || i == 2 || i == 8 || i == 9 || i == 12 || i == 13)
        waiting[i].delete();
    wait_cycles(10);

    // The last fillers go out from three partitions at once, and then the aimed write, so that
    // every filler is stamped ahead of it.
    remaining = target - stores_seen;
    for (int k = 0; k < remaining; k++)
      case (k % 3)
        0: store(1, word_at(8'h30, 4 + k % 2), 8'hff, random_word());
        1: store(8, word_at(8'h32, k % 2), 8'hff, random_word());
        default: store(12, word_at(8'h33, k % 2), 8'hff, random_word());
      endcase
    store(1, word_at(8'h10, 14), 8'hff, random_word());
    wait_quiet();
    settle_all("age chain");
  endtask

  // message model counterexamples replayed at the ports
  task automatic test_message_cases();
    logic [31:0] status;
    int n;
    int page;
    longint start;

    program_pages(0, 4, 4'b0011);
    program_pages(4, 12, 4'hf);
    fill_traffic = 1;

    // older write held in the receiver's bank queue while the newer local
    // store learns its token and the watermark passes it
    n = 0;
    for (int side = 0; side < 2; side++)
      for (int offset = -1; offset <= 1; offset++)
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          int addr;
          longint at;
          addr = word_at(n / NUM_BANKS, n % NUM_BANKS);
          n++;
          at = cycle + 30;
          for (int t = 0; t < 28; t++)
            for (int c = 1; c < 4; c++)
              load(4 * (side == 0 ? 1 : 0) + c, word_at(4 + (t + c) % 12, bank_of(addr)), at - 6 + t);
          store(0, addr, 8'h01, tagged_data(addr, 1), at);
          store(4, addr, 8'h01, tagged_data(addr, 2), at + offset);
          wait_until(at + 60);
        end

    // same byte from two partitions in nearby cycles with no other traffic
    for (int k = 0; k < 12; k++) begin
      int addr;
      longint at;
      addr = word_at(n / NUM_BANKS, n % NUM_BANKS);
      n++;
      at = cycle + 10;
      store($urandom_range(0, 3), addr, 8'h01 << (k % 8), tagged_data(addr, 1), at);
      store(4 + $urandom_range(0, 3), addr, 8'h01 << (k % 8), tagged_data(addr, 2), at + k % 3 - 1);
      wait_until(at + 40);
    end
    settle_all("held older write and token return");

    // a store waits at the sequencer while a subscriber write adds partition 2
    page = 40;
    write_subscribers(page, 4'b0011);
    start = cycle + 10;
    for (int k = 0; k < 600; k++) begin
      for (int c = 0; c < 3; c++)
        load(4 + c, word_at(4 + $urandom_range(0, 11), 0), start);
      store(0, word_at(4 + $urandom_range(0, 3), 0), random_strobe(0), random_word(), start);
      store(8, word_at(8 + $urandom_range(0, 3), 0), random_strobe(0), random_word(), start);
      store(12, word_at(12 + $urandom_range(0, 3), 0), random_strobe(0), random_word(), start);
    end
    for (int bank = 1; bank < 5; bank++)
      store(1, word_at(page, bank), 8'h01 << bank, tagged_data(word_at(page, bank), 1), start + 250 + bank);
    wait_until(start + 258);
    write_subscribers(page, 4'b0111, 1);

    // a store looked up after the change, while the older one may still wait
    for (int bank = 1; bank < 5; bank++)
      store(7, word_at(page, bank), 8'h01 << bank, tagged_data(word_at(page, bank), 2));
    wait_cycles(50);
    read_status(status);
    if (!status[17])
      fail($sformatf("status %08x: destination FIFO 1 never reported full", status));
    if (!status[20])
      fail($sformatf("status %08x: subscriber write did not report waiting for lookups", status));
    stop_traffic();
    settle_all("subscriber added behind a waiting store");

    // the new subscriber takes every later store
    for (int bank = 1; bank < 5; bank++)
      store(2 + 8 * (bank % 2), word_at(page, bank), 8'h01 << bank, tagged_data(word_at(page, bank), 3));
    settle_all("store after the subscriber change");

    queue_phase(16);
  endtask

  // merge model counterexamples replayed at the ports
  task automatic test_merge_cases();
    logic [31:0] status;
    int n;
    int expect_addr[$];
    int expect_byte[$];
    logic [7:0] expect_value[$];

    program_pages(0, 4, 4'b0011);
    program_pages(4, 12, 4'hf);
    fill_traffic = 1;
    n = 0;

    // a forwarded write stamped one cycle before the local store to the same
    // byte waits for the bank while the local store learns its token
    for (int variant = 0; variant < 2; variant++)
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        int addr;
        int b;
        longint at;
        addr = word_at(n / NUM_BANKS, n % NUM_BANKS);
        n++;
        b = repeat_index % 2;
        at = cycle + 20;
        store(4 + repeat_index, addr, 8'h01 << b, tagged_data(addr, 1), at);
        store(0, addr, 8'h01 << b, tagged_data(addr, 2), at + 1);
        if (variant == 0) begin
          for (int t = 2; t <= 30; t++)
            for (int c = 1; c < 4; c++)
              load(c, word_at(4 + (t + c) % 12, bank_of(addr)), at + t);
        end else begin
          load(1, word_at(5, bank_of(addr)), at + 9);
          load(1, word_at(6, bank_of(addr)), at + 10);
        end
        expect_addr.push_back(addr);
        expect_byte.push_back(b);
        expect_value.push_back(tagged_data(addr, 2) >> (8 * b));
        wait_until(at + 80);
      end

    // same-cycle stores with the rotating priority moved by zero to three stamps
    for (int shift = 0; shift < 4; shift++)
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        int addr;
        longint at;
        addr = word_at(n / NUM_BANKS, n % NUM_BANKS);
        n++;
        at = cycle + 20;
        for (int j = 0; j < shift; j++)
          store(8 + 4 * (j % 2) + j / 2, word_at(12 + j, n % NUM_BANKS), 8'hff, random_word(), at - 4 + j);
        store(repeat_index, addr, 8'h01, tagged_data(addr, 1), at);
        store(4 + repeat_index, addr, 8'h01, tagged_data(addr, 2), at);
        wait_until(at + 40);
      end
    settle_all("older forwarded write and token return");
    foreach (expect_addr[k])
      for (int q = 0; q < 2; q++)
        if (model.copy_data[q][expect_addr[k]][8*expect_byte[k] +: 8] !== expect_value[k])
          fail($sformatf("word 0x%03x byte %0d at partition %0d holds %02x, the later store wrote %02x",
                         expect_addr[k], expect_byte[k], q,
                         model.copy_data[q][expect_addr[k]][8*expect_byte[k] +: 8], expect_value[k]));

    // an older write held in FIFO 0 for want of down-link credit while
    // partition 0 stores the same byte
    for (int k = 0; k < 500; k++) begin
      for (int c = 1; c < 4; c++)
        load(c, word_at(4 + $urandom_range(0, 11), 0), cycle + 10);
      store(4, word_at(4 + $urandom_range(0, 3), 0), random_strobe(0), random_word(), cycle + 10);
      store(8, word_at(8 + $urandom_range(0, 3), 0), random_strobe(0), random_word(), cycle + 10);
    end
    wait_cycles(200);
    read_status(status);
    if (!status[16])
      fail($sformatf("status %08x: destination FIFO 0 never reported full", status));
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      int addr;
      longint at;
      addr = word_at(n / NUM_BANKS, 2 + n % (NUM_BANKS - 2));
      n++;
      at = cycle + 5;
      for (int j = 0; j < 3; j++)
        store(5, addr, 8'h01, tagged_data(addr, 1 + j), at + j);
      store(0, addr, 8'h01, tagged_data(addr, 4), at + 4 + 2 * repeat_index);
      wait_until(at + 40);
    end
    stop_traffic();
    settle_all("older write held for down-link credit");

    queue_phase(16);
    age_chain_phase();
  endtask

  // forwarded writes held in a bank queue around local stores to one word
  function automatic logic [7:0] sparse_strobe();
    logic [7:0] strb;
    strb = 8'h01 << $urandom_range(0, 7);
    if ($urandom_range(0, 1) == 1)
      strb = strb | (8'h01 << $urandom_range(0, 7));
    return strb;
  endfunction

  // Partition part takes a full store to the word from its neighbour behind
  // zero to three older writes to the same bank, then local stores to the word and
  // a newer store from the neighbour, while one of its cores loads the bank in
  // every cycle. A held trial keeps the bank busy past the hold-off, so the older
  // writes sit in the queue while the local stores learn their tokens. A released
  // trial frees the bank just after the newer store has queued behind the full
  // store, while the local store is still pending.
  function automatic int queue_trial(int part, int bank, int word_page, int other_pages[3], int filler_page,
                                     longint start, int token_base, output longint done);
    int remote;
    int addr;
    int pre;
    int local_stores;
    logic [7:0] local_strb;
    int lanes[$];
    bit one_lane;
    bit filler;
    bit released;
    longint first;
    longint full_at;
    longint head_at;
    longint free_at;

    remote = 4 * ((part + 1) % PARTS) + 3;
    addr = word_at(word_page, bank);
    released = $urandom_range(0, 1) == 1;
    pre = released ? $urandom_range(0, 1) : $urandom_range(2, 3);
    local_stores = released ? 1 : $urandom_range(3, 6);

    // with one byte lane per local store, each pending entry alone decides its lane of the mask
    one_lane = !released && $urandom_range(0, 1) == 1;
    lanes = {0, 1, 2, 3, 4, 5, 6, 7};
    lanes.shuffle();

    // stores are stamped in the order of their handshakes here, so the full store's
    // token is known: even in a held trial and odd in a released one, the newer store
    // taking the same parity, so that a token bit 0 that is lost or forced shows
    filler = ((token_base + pre) % 2) != (released ? 1 : 0);
    if (filler)
      insert_request(remote, 1, word_at(filler_page, bank), 8'hff, random_word(), start + 1);

    first = start + 2;
    for (int i = 0; i < pre; i++)
      insert_request(remote, 1, word_at(other_pages[i], bank), random_strobe(50), random_word(), first + i);
    full_at = first + pre;
    insert_request(remote, 1, addr, 8'hff, random_word(), full_at);
    for (int i = 0; i < local_stores; i++) begin
      local_strb = one_lane ? 8'h01 << lanes[i] : sparse_strobe();
      insert_request(4 * part, 1, addr, local_strb, random_word(), full_at + 2 + i);
    end

    // the newer store of a released trial covers the local one, so a wait that
    // is skipped loses bytes
    insert_request(remote, 1, addr, released ? local_strb | sparse_strobe() : sparse_strobe(), random_word(),
                   full_at + 2 + local_stores + (released ? 1 : $urandom_range(0, 2)));

    // the full store reaches the head once each older write has used its hold-off
    head_at = first + 10 + 17 * pre;
    if (released)
      free_at = (head_at + 2 > full_at + 15 ? head_at + 2 : full_at + 15) + $urandom_range(0, 6);
    else
      free_at = head_at + $urandom_range(6, 20);
    // the loads pause while the local stores, two bank cycles each, hold the bank
    for (longint t = start; t < free_at; t++)
      if (t < full_at + 2 || t >= full_at + 1 + 2 * local_stores)
        insert_request(4 * part + 1, 0, word_at(other_pages[$urandom_range(0, 2)], bank), '0, '0, t);
    done = free_at + 24;
    return filler + pre + local_stores + 2;
  endfunction

  // each partition has pages of its own, so a word is written by one trial a round
  // and a wrong value stays until the round is checked
  task automatic queue_phase(int rounds);
    int pages[4];
    int tokens;

    pages = '{8'h5a, 8'ha5, 8'h3c, 8'hc3};
    for (int p = 0; p < PARTS; p++)
      foreach (pages[i])
        write_subscribers(pages[i] ^ (8'h11 * p), 4'hf);
    write_subscribers(8'h55, 4'hf);

    // partitions start 20 cycles apart, so the stores of one trial are stamped
    // with consecutive tokens
    wait_quiet();
    tokens = stores_seen;
    for (int round = 0; round < rounds; round++) begin
      for (int j = 0; j < NUM_BANKS; j++) begin
        longint start;
        longint finish;
        start = cycle + 4;
        finish = start;
        for (int p = 0; p < PARTS; p++) begin
          int word_page;
          int others[3];
          longint done;
          word_page = (round + 2 * p + j) % 4;
          for (int i = 0; i < 3; i++)
            others[i] = pages[(word_page + 1 + i) % 4] ^ (8'h11 * p);
          tokens += queue_trial(p, (j + 5 * p) % NUM_BANKS, pages[word_page] ^ (8'h11 * p), others, 8'h55,
                                start + 20 * p, tokens, done);
          if (done > finish)
            finish = done;
        end
        wait_until(finish);
      end
      settle_all($sformatf("queued writes, round %0d", round), 0);
    end
  endtask

  initial begin
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    limit_ns = 300000;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
        end_run();
      end
    join_none

    initial_reset();
    info($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "shared_banks": test_shared_banks();
      "latency": test_latency();
      "races": test_races();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "reset_fabric": test_reset_fabric();
      "reset_ring_fill": begin
        test_reset_ring();
        test_reset_fill();
      end
      "long_stream": test_long_stream();
      "window": test_window();
      "message_cases": test_message_cases();
      "merge_cases": test_merge_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    info($sformatf("%0d cycles, %0d through-bus beats checked", cycle, fill_beats));
    $display("FIGURE cycles %0d", cycle);
    end_run();
  end

endmodule
