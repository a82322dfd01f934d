-- partitions 0 and 1 store, partition 2 only receives

const
  SOURCES: 2;
  PARTS: 3;
  STORES: 2;
  IDS: 4;

  TOKEN_MOD: 8;
  TOKEN_HALF: 4;
  TOKEN_START: 6;
  WINDOW: 3;

  PEND_DEPTH: 2;
  UPLINK_DEPTH: 1;
  LOOKUP_DEPTH: 1;
  FIFO_DEPTH: 1;
  DN_DEPTH: 2;
  BANK_DEPTH: 1;
  QUEUE_MAX: 2;

  RING_WRITES: 1;
  RING_FIRST: 0;
  INITIAL_SUBSCRIBERS: 2;

  DRAIN_RULE: true;
  NEW_RETIRE: true;
  RETURN_AHEAD: true;
  WAIT_RULE: 4;

type
  Part: 0..PARTS-1;
  Source: 0..SOURCES-1;
  Bank: 0..1;
  Word: 0..2;
  StoreId: 0..IDS;
  Ordinal: 1..IDS+1;
  Token: 0..TOKEN_MOD-1;
  Mask: array [Part] of boolean;

  Queue: record
    count: 0..QUEUE_MAX;
    slot: array [0..QUEUE_MAX-1] of StoreId;
  end;

  LookupEntry: record
    id: StoreId;
    dest: Mask;
  end;

  LookupQueue: record
    count: 0..LOOKUP_DEPTH;
    slot: array [0..LOOKUP_DEPTH-1] of LookupEntry;
  end;

  PendEntry: record
    id: StoreId;
    known: boolean;
  end;

  PendTable: record
    count: 0..PEND_DEPTH;
    slot: array [0..PEND_DEPTH-1] of PendEntry;
  end;

var
  copy: array [Part] of array [Word] of StoreId;
  issued: array [Source] of 0..STORES;
  pending: array [Part] of PendTable;
  uplink: array [Source] of Queue;
  lookup: array [Source] of LookupQueue;
  subscribers: Mask;
  ring_busy: boolean;
  ring_part: Part;
  ring_count: 0..RING_WRITES;
  next_token: Ordinal;
  dest_fifo: array [Part] of Queue;
  returns: array [Part] of Queue;
  dn_path: array [Part] of Queue;
  bank_queue: array [Part] of array [Bank] of Queue;

  -- ghost state: tokens are kept as their stamping ordinal, the
  -- hardware value is token_of() of it
  store_word: array [1..IDS] of Word;
  stamped: array [1..IDS] of Ordinal;
  expected: array [Part] of array [Word] of StoreId;
  always: array [Part] of boolean;
  latest: array [Word] of StoreId;

function token_of(ordinal: Ordinal): Token;
begin
  return (TOKEN_START + ordinal - 1) % TOKEN_MOD;
end;

-- serial compare on the hardware tokens, checked against stamping order
function older_ordinal(a: Ordinal; b: Ordinal): boolean;
var distance: 0..TOKEN_MOD-1;
var result: boolean;
begin
  distance := (token_of(b) + TOKEN_MOD - token_of(a)) % TOKEN_MOD;
  result := distance >= 1 & distance <= TOKEN_HALF - 1;
  if result != (a < b) then
    error "token compare wrong after wrap";
  end;
  return result;
end;

function older(a: StoreId; b: StoreId): boolean;
begin
  return older_ordinal(stamped[a], stamped[b]);
end;

-- word w of the page sits in bank w % 2, row w / 2
function bank_of(id: StoreId): Bank;
begin
  return store_word[id] % 2;
end;

function source_of(id: StoreId): Source;
begin
  return (id - 1) / STORES;
end;

procedure push(var q: Queue; depth: 0..QUEUE_MAX; id: StoreId);
begin
  if q.count >= depth then
    error "queue overflow";
  end;
  q.slot[q.count] := id;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i := 0 to QUEUE_MAX - 2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- oldest live token, as an ordinal
function oldest_live(): Ordinal;
var oldest: Ordinal;
begin
  oldest := next_token;
  for p: Part do
    for i := 0 to QUEUE_MAX - 1 do
      if i < dest_fifo[p].count & stamped[dest_fifo[p].slot[i]] < oldest then
        oldest := stamped[dest_fifo[p].slot[i]];
      end;
      if i < dn_path[p].count & stamped[dn_path[p].slot[i]] < oldest then
        oldest := stamped[dn_path[p].slot[i]];
      end;
      if i < returns[p].count & stamped[returns[p].slot[i]] < oldest then
        oldest := stamped[returns[p].slot[i]];
      end;
      for b: Bank do
        if i < bank_queue[p][b].count & stamped[bank_queue[p][b].slot[i]] < oldest then
          oldest := stamped[bank_queue[p][b].slot[i]];
        end;
      end;
    end;
    if pending[p].count > 0 & pending[p].slot[0].known & stamped[pending[p].slot[0].id] < oldest then
      oldest := stamped[pending[p].slot[0].id];
    end;
  end;
  return oldest;
end;

function watermark_now(p: Part): Ordinal;
begin
  if dest_fifo[p].count > 0 then
    return stamped[dest_fifo[p].slot[0]];
  end;
  return next_token;
end;

function masked(p: Part; id: StoreId): boolean;
begin
  for i := 0 to PEND_DEPTH - 1 do
    if i < pending[p].count & store_word[pending[p].slot[i].id] = store_word[id] then
      return true;
    end;
  end;
  return false;
end;

-- wait rule 0 never waits, 1 waits for the pending head, 2 for the oldest entry of the
-- write's bank, 3 for the oldest entry of the other bank, 4 for any entry of the write's
-- word, 5 for any entry of another row of the write's bank
function waits(p: Part; id: StoreId): boolean;
var entry: StoreId;
var same_bank: boolean;
var same_word: boolean;
begin
  for i := 0 to PEND_DEPTH - 1 do
    if i < pending[p].count then
      entry := pending[p].slot[i].id;
      same_bank := bank_of(entry) = bank_of(id);
      same_word := store_word[entry] = store_word[id];
      if WAIT_RULE = 1 | (WAIT_RULE = 2 & same_bank) | (WAIT_RULE = 3 & !same_bank) then
        return pending[p].slot[i].known & older(entry, id);
      end;
      if ((WAIT_RULE = 4 & same_word) | (WAIT_RULE = 5 & same_bank & !same_word))
         & pending[p].slot[i].known & older(entry, id) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- held by the oldest entry of its bank, which is in another row, and by no entry of its word
function held_by_other_row(p: Part; id: StoreId): boolean;
var entry: StoreId;
var found: boolean;
var held: boolean;
begin
  found := false;
  held := false;
  for i := 0 to PEND_DEPTH - 1 do
    if i < pending[p].count then
      entry := pending[p].slot[i].id;
      if !found & bank_of(entry) = bank_of(id) then
        found := true;
        held := store_word[entry] != store_word[id] & pending[p].slot[i].known & older(entry, id);
      end;
      if store_word[entry] = store_word[id] & pending[p].slot[i].known & older(entry, id) then
        return false;
      end;
    end;
  end;
  return held;
end;

-- the input path and the entry's own bank queue
function older_in_dn_path(p: Part; id: StoreId): boolean;
begin
  for i := 0 to QUEUE_MAX - 1 do
    if i < dn_path[p].count & older(dn_path[p].slot[i], id) then
      return true;
    end;
    if i < bank_queue[p][bank_of(id)].count & older(bank_queue[p][bank_of(id)].slot[i], id) then
      return true;
    end;
  end;
  return false;
end;

function return_waiting(p: Part; id: StoreId): boolean;
begin
  for i := 0 to QUEUE_MAX - 1 do
    if i < returns[p].count & older(returns[p].slot[i], id) then
      return true;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  for s: Source do
    if uplink[s].count > 0 | lookup[s].count > 0 then
      return false;
    end;
  end;
  for p: Part do
    if dest_fifo[p].count > 0 | dn_path[p].count > 0 | returns[p].count > 0 then
      return false;
    end;
    for b: Bank do
      if bank_queue[p][b].count > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  undefine copy;
  undefine pending;
  undefine uplink;
  undefine lookup;
  undefine dest_fifo;
  undefine returns;
  undefine dn_path;
  undefine bank_queue;
  undefine store_word;
  undefine stamped;
  undefine ring_part;

  for p: Part do
    for w: Word do
      copy[p][w] := 0;
      expected[p][w] := 0;
    end;
    for b: Bank do
      bank_queue[p][b].count := 0;
    end;
    pending[p].count := 0;
    dest_fifo[p].count := 0;
    returns[p].count := 0;
    dn_path[p].count := 0;
    subscribers[p] := p < INITIAL_SUBSCRIBERS;
    always[p] := p < INITIAL_SUBSCRIBERS;
  end;
  for s: Source do
    issued[s] := 0;
    uplink[s].count := 0;
    lookup[s].count := 0;
  end;
  for w: Word do
    latest[w] := 0;
  end;
  ring_busy := false;
  ring_count := 0;
  next_token := 1;
end;

-- core store: local write at once, pending entry, up-link queue
-- partition s writes words s and s + 1, so that the stores of partitions 0 and 1 meet on
-- word 1 in bank 1 and in the two rows of bank 0
ruleset s: Source; w: Word do
  rule "store"
    w >= s & w <= s + 1
    & issued[s] < STORES & pending[s].count < PEND_DEPTH & uplink[s].count < UPLINK_DEPTH
  ==>
  var id: StoreId;
  begin
    id := s * STORES + issued[s] + 1;
    issued[s] := issued[s] + 1;
    store_word[id] := w;
    copy[s][w] := id;
    pending[s].slot[pending[s].count].id := id;
    pending[s].slot[pending[s].count].known := false;
    pending[s].count := pending[s].count + 1;
    push(uplink[s], UPLINK_DEPTH, id);
  end;
end;

-- up-link and subscriber lookup
ruleset s: Source do
  rule "lookup"
    uplink[s].count > 0 & lookup[s].count < LOOKUP_DEPTH & !(DRAIN_RULE & ring_busy)
  ==>
  begin
    alias entry: lookup[s].slot[lookup[s].count] do
      entry.id := uplink[s].slot[0];
      for p: Part do
        entry.dest[p] := subscribers[p] & p != s;
      end;
    end;
    lookup[s].count := lookup[s].count + 1;
    pop(uplink[s]);
  end;
end;

-- sequencer
ruleset s: Source do
  rule "stamp"
    lookup[s].count > 0
    & next_token - oldest_live() < WINDOW
    & forall p: Part do !lookup[s].slot[0].dest[p] | dest_fifo[p].count < FIFO_DEPTH end
  ==>
  var id: StoreId;
  begin
    id := lookup[s].slot[0].id;
    stamped[id] := next_token;
    next_token := next_token + 1;
    for p: Part do
      if lookup[s].slot[0].dest[p] then
        push(dest_fifo[p], FIFO_DEPTH, id);
      end;
      if subscribers[p] | p = s then
        expected[p][store_word[id]] := id;
      end;
      if !subscribers[p] & p != s then
        always[p] := false;
      end;
    end;
    latest[store_word[id]] := id;
    push(returns[s], PEND_DEPTH, id);

    for i := 0 to LOOKUP_DEPTH - 1 do
      if i + 1 < lookup[s].count then
        lookup[s].slot[i] := lookup[s].slot[i + 1];
      end;
    end;
    lookup[s].count := lookup[s].count - 1;
    undefine lookup[s].slot[lookup[s].count];
  end;
end;

-- down-link, credits returned at once
ruleset p: Part do
  rule "down-link send"
    dest_fifo[p].count > 0 & dn_path[p].count < DN_DEPTH
  ==>
  begin
    if source_of(dest_fifo[p].slot[0]) = p then
      error "store forwarded back to its own partition";
    end;
    push(dn_path[p], DN_DEPTH, dest_fifo[p].slot[0]);
    pop(dest_fifo[p]);
  end;
end;

-- token return
ruleset p: Part do
  rule "token return"
    returns[p].count > 0
  ==>
  var found: boolean;
  begin
    found := false;
    for i := 0 to PEND_DEPTH - 1 do
      if i < pending[p].count & pending[p].slot[i].id = returns[p].slot[0] then
        if pending[p].slot[i].known then
          error "token return for an entry that has its token";
        end;
        pending[p].slot[i].known := true;
        found := true;
      end;
    end;
    if !found then
      error "token return without a pending entry";
    end;
    pop(returns[p]);
  end;
end;

-- input path into the bank queues, in order
ruleset p: Part do
  rule "distribute"
    dn_path[p].count > 0
    & bank_queue[p][bank_of(dn_path[p].slot[0])].count < BANK_DEPTH
  ==>
  begin
    push(bank_queue[p][bank_of(dn_path[p].slot[0])], BANK_DEPTH, dn_path[p].slot[0]);
    pop(dn_path[p]);
  end;
end;

-- merge at the head of the bank queue
ruleset p: Part; b: Bank do
  rule "merge"
    bank_queue[p][b].count > 0
    & !waits(p, bank_queue[p][b].slot[0])
    & !(RETURN_AHEAD & return_waiting(p, bank_queue[p][b].slot[0]))
  ==>
  var id: StoreId;
  var old: StoreId;
  begin
    id := bank_queue[p][b].slot[0];
    if !masked(p, id) then
      old := copy[p][store_word[id]];
      if old != 0 then
        if isundefined(stamped[old]) then
          error "forwarded write overwrites an unstamped local store";
        end;
        if stamped[old] > stamped[id] then
          error "older write overwrites a newer one";
        end;
      end;
      copy[p][store_word[id]] := id;
    end;
    pop(bank_queue[p][b]);
  end;
end;

-- pending table retire
ruleset p: Part do
  rule "retire"
    pending[p].count > 0
    & pending[p].slot[0].known
    & older_ordinal(stamped[pending[p].slot[0].id], watermark_now(p))
    & !(NEW_RETIRE & older_in_dn_path(p, pending[p].slot[0].id))
  ==>
  begin
    for i := 0 to PEND_DEPTH - 2 do
      if i + 1 < pending[p].count then
        pending[p].slot[i] := pending[p].slot[i + 1];
      end;
    end;
    pending[p].count := pending[p].count - 1;
    undefine pending[p].slot[pending[p].count];
  end;
end;

-- subscriber list write from the ring, one partition's bit per command
ruleset p: Part do
  rule "ring command"
    p >= RING_FIRST & ring_count < RING_WRITES & !ring_busy
  ==>
  begin
    ring_count := ring_count + 1;
    if DRAIN_RULE then
      ring_busy := true;
      ring_part := p;
    else
      subscribers[p] := !subscribers[p];
    end;
  end;
end;

rule "subscriber write"
  ring_busy & forall s: Source do lookup[s].count = 0 end
==>
begin
  subscribers[ring_part] := !subscribers[ring_part];
  ring_busy := false;
  undefine ring_part;
end;

rule "finished"
  quiet() & !ring_busy
  & forall s: Source do issued[s] = STORES end
  & forall p: Part do pending[p].count = 0 end
==>
begin
end;

invariant "each copy holds the latest write addressed to it"
  quiet() -> forall p: Part do forall w: Word do copy[p][w] = expected[p][w] end end;

invariant "copies subscribed throughout agree on the latest token"
  quiet() -> forall p: Part do forall w: Word do !always[p] | copy[p][w] = latest[w] end end;

invariant "token window"
  next_token - oldest_live() <= WINDOW;

-- a cover that is never hit fails the run, so every run shows that the wait on the bank's
-- oldest entry and the wait on the write's own word differ at this size
cover "forwarded write held by another row of its bank alone"
  exists p: Part do exists b: Bank do
    bank_queue[p][b].count > 0 & held_by_other_row(p, bank_queue[p][b].slot[0])
  end end;
