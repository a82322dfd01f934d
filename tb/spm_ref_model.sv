package spm_ref_pkg;

  localparam int PARTS = 4;
  localparam int CORES = 16;
  localparam int NUM_BANKS = spm_pkg::BANKS_DEFAULT;
  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int AW = BANK_W + 8;
  localparam int WORDS = 1 << AW;
  localparam int PAGES = 256;
  localparam int WINDOW_MAX = 64;

  typedef struct {
    int part;
    int core;
    longint hs;
    longint rsp;
    logic [7:0] strb;
    logic [63:0] data;
    logic [3:0] reach;
  } store_t;

  function automatic int page_of(int addr);
    return addr >> BANK_W;
  endfunction

  function automatic int bank_of(int addr);
    return addr & (NUM_BANKS - 1);
  endfunction

  function automatic int word_at(int page, int bank);
    return (page << BANK_W) | bank;
  endfunction

  class spm_ref_model;

    // per-partition copies of the window as last agreed, and the stores since
    store_t hist[WORDS][$];
    logic [63:0] copy_data[PARTS][WORDS];
    logic [7:0] copy_known[PARTS][WORDS];
    logic [63:0] readback[PARTS][WORDS];
    bit touched[int];

    // subscriber lists as written over the ring
    logic [31:0] sub_entry[PAGES];
    bit sub_valid[PAGES];
    logic [3:0] sub_reach[PAGES];
    logic [3:0] sub_stable[PAGES];
    longint sub_changed[PAGES];

    // through-bus stages
    logic fill_valid[4];
    logic [511:0] fill_data[4];
    logic [63:0] fill_side[4];
    logic [15:0] fill_credit[4];

    string why;

    function new();
      for (int q = 0; q < PARTS; q++)
        for (int w = 0; w < WORDS; w++) begin
          copy_known[q][w] = '0;
          copy_data[q][w] = '0;
        end
      for (int p = 0; p < PAGES; p++) begin
        sub_valid[p] = 0;
        sub_reach[p] = 4'hf;
        sub_stable[p] = 4'h0;
        sub_changed[p] = -1;
        sub_entry[p] = '0;
      end
    endfunction

    // subscriber lists
    // a change in flight may reach stores that handshook under the old entry
    function void set_subscribers(int page, logic [31:0] entry, bit in_flight);
      if (in_flight && sub_valid[page]) begin
        sub_reach[page] = sub_reach[page] | entry[3:0];
        sub_stable[page] = sub_stable[page] & entry[3:0];
        for (int bank = 0; bank < NUM_BANKS; bank++)
          foreach (hist[word_at(page, bank)][k])
            hist[word_at(page, bank)][k].reach |= entry[3:0];
      end else begin
        sub_reach[page] = entry[3:0];
        sub_stable[page] = entry[3:0];
      end
      sub_entry[page] = entry;
      sub_valid[page] = 1;
    endfunction

    // stores that handshake after the change are looked up with the new entry
    function void subscribers_changed(int page, longint now);
      sub_changed[page] = now;
    endfunction

    function logic [3:0] subscribers(int page);
      return sub_valid[page] ? sub_entry[page][3:0] : 4'h0;
    endfunction

    // stores and their responses
    function int add_store(int part, int core, longint hs, int addr, logic [7:0] strb, logic [63:0] data);
      store_t s;
      s.part = part;
      s.core = core;
      s.hs = hs;
      s.rsp = -1;
      s.strb = strb;
      s.data = data;
      s.reach = sub_reach[page_of(addr)] | (4'b1 << part);
      hist[addr].push_back(s);
      touched[addr] = 1;
      return hist[addr].size() - 1;
    endfunction

    function void store_done(int addr, int index, longint rsp);
      if (index < hist[addr].size())
        hist[addr][index].rsp = rsp;
    endfunction

    // x is granted before y whenever both come from one partition and the
    // ports show it: same core in handshake order, or x answered before y handshook
    function bit granted_before(store_t x, store_t y);
      if (x.part != y.part)
        return 0;
      if (x.core == y.core)
        return x.hs < y.hs;
      return x.rsp >= 0 && x.rsp <= y.hs;
    endfunction

    function logic [7:0] equal_bytes(logic [63:0] x, logic [63:0] y);
      logic [7:0] equal;
      for (int b = 0; b < 8; b++)
        equal[b] = x[8*b +: 8] === y[8*b +: 8];
      return equal;
    endfunction

    // load check against every byte value that some legal token order allows
    function bit check_load(int part, int core, longint hs, longint rsp, int addr, logic [63:0] value);
      logic [7:0] legal;
      logic [7:0] covered;
      int visible[4][8];

      legal = '0;
      for (int c = 0; c < 4; c++)
        for (int b = 0; b < 8; b++)
          visible[c][b] = -1;

      // local stores granted before the load must be seen, later ones may be
      foreach (hist[addr][k]) begin
        logic [7:0] strb;
        strb = hist[addr][k].strb;
        if (strb == 0)
          continue;
        if (hist[addr][k].part == part) begin
          if (hist[addr][k].core == core ? hist[addr][k].hs < hs : hist[addr][k].rsp >= 0 && hist[addr][k].rsp <= hs) begin
            for (int b = 0; b < 8; b++)
              if (strb[b])
                visible[hist[addr][k].core][b] = k;
          end else if (hist[addr][k].core != core && hist[addr][k].hs < rsp) begin
            legal |= strb & equal_bytes(hist[addr][k].data, value);
          end
        end else if (hist[addr][k].reach[part] && hist[addr][k].hs < rsp) begin
          legal |= strb & equal_bytes(hist[addr][k].data, value);
        end
      end

      // newest visible local stores, else the copy as last agreed
      covered = '0;
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 4; c++) begin
          bit newest;
          int k;
          k = visible[c][b];
          if (k < 0)
            continue;
          covered[b] = 1;
          newest = 1;
          for (int d = 0; d < 4; d++)
            if (d != c && visible[d][b] >= 0 && granted_before(hist[addr][k], hist[addr][visible[d][b]]))
              newest = 0;
          if (newest && hist[addr][k].data[8*b +: 8] === value[8*b +: 8])
            legal[b] = 1;
        end
      legal |= ~covered & (~copy_known[part][addr] | equal_bytes(copy_data[part][addr], value));

      for (int b = 0; b < 8; b++)
        if (!legal[b]) begin
          why = $sformatf("load by core %0d at word 0x%03x byte %0d returned %02x, legal values%s",
                          4 * part + core, addr, b, value[8*b +: 8], legal_text(part, addr, b, rsp));
          return 0;
        end
      return 1;
    endfunction

    function string legal_text(int part, int addr, int b, longint rsp);
      string text;
      int shown;
      text = "";
      if (copy_known[part][addr][b])
        text = $sformatf(" %02x (copy)", copy_data[part][addr][8*b +: 8]);
      shown = 0;
      for (int k = hist[addr].size() - 1; k >= 0 && shown < 6; k--)
        if (hist[addr][k].strb[b] && hist[addr][k].reach[part] && hist[addr][k].hs < rsp) begin
          text = {text, $sformatf(" %02x (core %0d at %0d)", hist[addr][k].data[8*b +: 8],
                                  4 * hist[addr][k].part + hist[addr][k].core, hist[addr][k].hs)};
          shown++;
        end
      if (shown == 6)
        text = {text, " and older"};
      return text;
    endfunction

    // settled word: every copy read after the fabric drained
    function bit settle(int addr);
      bit ok;
      logic [3:0] agree;
      logic [7:0] written;

      ok = 1;
      written = '0;
      foreach (hist[addr][k])
        written |= hist[addr][k].strb;

      for (int q = 0; q < PARTS && ok; q++) begin
        int last[16][8];
        int nodes[$];
        int winner[8];
        bit edge_to[][];
        int n;

        // a store that a later one of its own core covers can never win a byte
        for (int key = 0; key < 16; key++)
          for (int b = 0; b < 8; b++)
            last[key][b] = -1;
        foreach (hist[addr][k])
          if (hist[addr][k].reach[q])
            for (int b = 0; b < 8; b++)
              if (hist[addr][k].strb[b])
                last[4 * hist[addr][k].part + hist[addr][k].core][b] = k;

        // each byte from the newest store that reached this copy
        for (int b = 0; b < 8 && ok; b++) begin
          int writers;
          int matching;
          logic [7:0] got;
          got = readback[q][addr][8*b +: 8];
          writers = 0;
          matching = 0;
          winner[b] = -1;
          for (int x = 0; x < 16; x++) begin
            bit newest;
            if (last[x][b] < 0)
              continue;
            writers++;
            newest = 1;
            for (int y = 0; y < 16; y++)
              if (y != x && last[y][b] >= 0 && granted_before(hist[addr][last[x][b]], hist[addr][last[y][b]]))
                newest = 0;
            if (newest && hist[addr][last[x][b]].data[8*b +: 8] === got) begin
              matching++;
              winner[b] = last[x][b];
            end
          end
          if (writers == 0 && copy_known[q][addr][b] && copy_data[q][addr][8*b +: 8] !== got) begin
            why = $sformatf("word 0x%03x byte %0d at partition %0d changed to %02x from %02x without a store",
                            addr, b, q, got, copy_data[q][addr][8*b +: 8]);
            ok = 0;
          end else if (writers > 0 && matching == 0) begin
            why = $sformatf("word 0x%03x byte %0d at partition %0d settled to %02x, legal values%s",
                            addr, b, q, got, legal_text(q, addr, b, 64'h7fffffffffffffff));
            ok = 0;
          end else if (matching > 1) begin
            winner[b] = -1;
          end
        end
        if (!ok)
          break;

        // one token order must explain every byte at once
        for (int key = 0; key < 16; key++)
          for (int b = 0; b < 8; b++)
            if (last[key][b] >= 0 && !(last[key][b] inside {nodes}))
              nodes.push_back(last[key][b]);
        n = nodes.size();
        edge_to = new[n];
        foreach (edge_to[i]) begin
          edge_to[i] = new[n];
          for (int j = 0; j < n; j++)
            edge_to[i][j] = granted_before(hist[addr][nodes[i]], hist[addr][nodes[j]]);
        end
        for (int b = 0; b < 8; b++)
          if (winner[b] >= 0)
            for (int i = 0; i < n; i++)
              for (int j = 0; j < n; j++)
                if (nodes[j] == winner[b] && i != j && hist[addr][nodes[i]].strb[b])
                  edge_to[i][j] = 1;
        if (has_cycle(edge_to, n)) begin
          why = $sformatf("word 0x%03x at partition %0d holds %016x, which no token order of its %0d stores gives",
                          addr, q, readback[q][addr], hist[addr].size());
          ok = 0;
        end
      end

      // subscribers agree on every byte that a store wrote, a new subscriber
      // only where a store looked up after the change wrote it
      for (int b = 0; b < 8 && ok; b++) begin
        if (!written[b])
          continue;
        agree = sub_stable[page_of(addr)];
        foreach (hist[addr][k])
          if (hist[addr][k].strb[b] && sub_changed[page_of(addr)] >= 0 && hist[addr][k].hs > sub_changed[page_of(addr)])
            agree = subscribers(page_of(addr));
        for (int q = 0; q < PARTS; q++)
          for (int r = q + 1; r < PARTS; r++)
            if (ok && agree[q] && agree[r] && readback[q][addr][8*b +: 8] !== readback[r][addr][8*b +: 8]) begin
              why = $sformatf("word 0x%03x byte %0d differs between subscribers %0d (%02x) and %0d (%02x)",
                              addr, b, q, readback[q][addr][8*b +: 8], r, readback[r][addr][8*b +: 8]);
              ok = 0;
            end
      end

      for (int q = 0; q < PARTS; q++)
        for (int b = 0; b < 8; b++) begin
          copy_data[q][addr][8*b +: 8] = readback[q][addr][8*b +: 8];
          copy_known[q][addr][b] = !$isunknown(readback[q][addr][8*b +: 8]);
        end
      hist[addr].delete();
      touched.delete(addr);
      return ok;
    endfunction

    function bit has_cycle(bit edge_to[][], int n);
      int indegree[];
      int queue[$];
      int seen;
      indegree = new[n];
      for (int j = 0; j < n; j++) begin
        indegree[j] = 0;
        for (int i = 0; i < n; i++)
          if (edge_to[i][j])
            indegree[j]++;
      end
      for (int j = 0; j < n; j++)
        if (indegree[j] == 0)
          queue.push_back(j);
      seen = 0;
      while (queue.size() > 0) begin
        int i;
        i = queue.pop_front();
        seen++;
        for (int j = 0; j < n; j++)
          if (edge_to[i][j]) begin
            indegree[j]--;
            if (indegree[j] == 0)
              queue.push_back(j);
          end
      end
      return seen != n;
    endfunction

    // copies of words written by stores in flight become unknown
    function void fabric_reset();
      foreach (touched[addr]) begin
        logic [7:0] written;
        written = '0;
        foreach (hist[addr][k])
          written |= hist[addr][k].strb;
        for (int q = 0; q < PARTS; q++)
          copy_known[q][addr] &= ~written;
        hist[addr].delete();
      end
      touched.delete();
    endfunction

    // subscriber lists settle once the fabric has drained
    function void settle_subscribers();
      for (int p = 0; p < PAGES; p++)
        if (sub_valid[p]) begin
          sub_reach[p] = sub_entry[p][3:0];
          sub_stable[p] = sub_entry[p][3:0];
          sub_changed[p] = -1;
        end
    endfunction

    // through-bus: three stages, valid and credit cleared by its own reset
    function void fill_step(bit in_reset, logic valid, logic [511:0] data, logic [63:0] side, logic [15:0] credit);
      for (int s = 3; s > 0; s--) begin
        fill_valid[s] = fill_valid[s-1];
        fill_data[s] = fill_data[s-1];
        fill_side[s] = fill_side[s-1];
        fill_credit[s] = fill_credit[s-1];
      end
      fill_valid[0] = in_reset ? 1'b0 : valid;
      fill_data[0] = data;
      fill_side[0] = side;
      fill_credit[0] = in_reset ? 16'h0 : credit;
    endfunction

    // status word fields that hold whatever the fabric does
    function bit check_status(logic [31:0] status, bit idle);
      if ($isunknown(status)) begin
        why = $sformatf("status %08x has unknown bits", status);
        return 0;
      end
      if (status[15:12] != 0 || status[23:21] != 0 || status[31:24] != 0) begin
        why = $sformatf("status %08x sets a spare bit", status);
        return 0;
      end
      if (status[6:0] > WINDOW_MAX || status[7] != (status[6:0] == WINDOW_MAX)) begin
        why = $sformatf("status %08x window occupancy %0d with full flag %0d", status, status[6:0], status[7]);
        return 0;
      end
      if (idle && (status[7:0] != 0 || status[11:8] != 0)) begin
        why = $sformatf("status %08x shows traffic on an idle fabric", status);
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
