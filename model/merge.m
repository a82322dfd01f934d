-- stores 1..LOCAL come from this partition's cores, the rest from other partitions
-- local stores write words 0 and 1 and remote stores words 1 and 2, so that a forwarded
-- write meets local stores of its own word in bank 1 and of the other row in bank 0

const
  LOCAL: 2;
  REMOTE: 3;
  IDS: 5;

  TOKEN_MOD: 16;
  TOKEN_HALF: 8;
  TOKEN_START: 14;
  WINDOW: 3;

  PEND_DEPTH: 2;
  LOOKUP_CYCLES: 5;
  FIFO_DEPTH: 2;
  DN_CREDITS: 2;
  QUEUE_DEPTH: 2;
  AGE_LIMIT: 4;
  QUEUE_MAX: 2;

  RETIRE_RULE: 2;
  WAIT_RULE: 4;
  RETURN_EXTRA: false;
  DOWN_EXTRA: false;
  WMARK_EARLY: false;

type
  Bank: 0..1;
  Word: 0..2;
  Access: 0..2;
  StoreId: 0..IDS;
  Ordinal: 1..IDS+1;
  Token: 0..TOKEN_MOD-1;

  Queue: record
    count: 0..QUEUE_MAX;
    slot: array [0..QUEUE_MAX-1] of StoreId;
  end;

  PendEntry: record
    id: StoreId;
    known: boolean;
  end;

  UplinkEntry: record
    id: StoreId;
    wait: 0..LOOKUP_CYCLES;
  end;

var
  copy: array [Word] of StoreId;
  bank_busy: array [Bank] of boolean;
  core_take: array [Bank] of boolean;
  local_count: 0..LOCAL;
  remote_count: 0..REMOTE;

  pending_count: 0..PEND_DEPTH;
  pending: array [0..PEND_DEPTH-1] of PendEntry;
  uplink_count: 0..LOCAL;
  uplink: array [0..LOCAL-1] of UplinkEntry;

  remote_head: StoreId;
  next_token: Ordinal;
  ret_top: StoreId;
  ret_in: StoreId;
  ret_extra: StoreId;
  fifo: Queue;
  dn_credit: 0..DN_CREDITS;
  dn_reg: StoreId;
  dn_reg_wmark: Ordinal;
  dn_mid: StoreId;
  dn_mid_wmark: Ordinal;
  dn_in: StoreId;
  dn_in_wmark: Ordinal;
  buffer: Queue;
  bank_queue: array [Bank] of Queue;
  head_age: array [Bank] of 0..AGE_LIMIT+4;
  credit_part: boolean;
  credit_top: boolean;

  -- ghost state
  store_word: array [1..IDS] of Word;
  stamped: array [1..IDS] of Ordinal;
  latest: array [Word] of StoreId;

function token_of(ordinal: Ordinal): Token;
begin
  return (TOKEN_START + ordinal - 1) % TOKEN_MOD;
end;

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

function masked(id: StoreId): boolean;
begin
  for i := 0 to PEND_DEPTH - 1 do
    if i < pending_count & store_word[pending[i].id] = store_word[id] then
      return true;
    end;
  end;
  return false;
end;

-- wait rule 0 never waits, 1 waits for the pending head, 2 for the oldest entry of the
-- write's bank, 3 for the oldest entry of the other bank, 4 for any entry of the write's
-- word, 5 for any entry of another row of the write's bank
function waits(id: StoreId): boolean;
var entry: StoreId;
var same_bank: boolean;
var same_word: boolean;
begin
  for i := 0 to PEND_DEPTH - 1 do
    if i < pending_count then
      entry := pending[i].id;
      same_bank := bank_of(entry) = bank_of(id);
      same_word := store_word[entry] = store_word[id];
      if WAIT_RULE = 1 | (WAIT_RULE = 2 & same_bank) | (WAIT_RULE = 3 & !same_bank) then
        return pending[i].known & older(entry, id);
      end;
      if ((WAIT_RULE = 4 & same_word) | (WAIT_RULE = 5 & same_bank & !same_word))
         & pending[i].known & older(entry, id) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- held by the oldest entry of its bank, which is in another row, and by no entry of its word
function held_by_other_row(id: StoreId): boolean;
var entry: StoreId;
var found: boolean;
var held: boolean;
begin
  found := false;
  held := false;
  for i := 0 to PEND_DEPTH - 1 do
    if i < pending_count then
      entry := pending[i].id;
      if !found & bank_of(entry) = bank_of(id) then
        found := true;
        held := store_word[entry] != store_word[id] & pending[i].known & older(entry, id);
      end;
      if store_word[entry] = store_word[id] & pending[i].known & older(entry, id) then
        return false;
      end;
    end;
  end;
  return held;
end;

-- retire rule 0 checks no forwarded write, 1 the entry's bank queue, 2 the whole down-link path
function older_in_dn_path(id: StoreId): boolean;
begin
  if RETIRE_RULE >= 2 & dn_in != 0 & older(dn_in, id) then
    return true;
  end;
  for i := 0 to QUEUE_MAX - 1 do
    if RETIRE_RULE >= 2 & i < buffer.count & older(buffer.slot[i], id) then
      return true;
    end;
    if RETIRE_RULE >= 1 & i < bank_queue[bank_of(id)].count & older(bank_queue[bank_of(id)].slot[i], id) then
      return true;
    end;
  end;
  return false;
end;

function partition_wmark(): Ordinal;
begin
  if WMARK_EARLY then
    return dn_reg_wmark;
  end;
  return dn_in_wmark;
end;

function retirable(i: 0..PEND_DEPTH-1): boolean;
begin
  return i < pending_count
       & pending[i].known
       & older_ordinal(stamped[pending[i].id], partition_wmark())
       & !older_in_dn_path(pending[i].id);
end;

function input_head(): StoreId;
begin
  if buffer.count > 0 then
    return buffer.slot[0];
  end;
  return dn_in;
end;

function window(): 0..IDS;
begin
  if fifo.count > 0 then
    return next_token - stamped[fifo.slot[0]];
  end;
  return 0;
end;

function idle(): boolean;
begin
  return local_count = LOCAL & remote_count = REMOTE
       & uplink_count = 0 & remote_head = 0 & ret_top = 0 & ret_in = 0 & ret_extra = 0
       & fifo.count = 0 & dn_reg = 0 & dn_mid = 0 & dn_in = 0 & buffer.count = 0
       & forall b: Bank do bank_queue[b].count = 0 & !bank_busy[b] end;
end;

startstate
begin
  undefine pending;
  undefine uplink;
  undefine fifo;
  undefine buffer;
  undefine bank_queue;
  undefine store_word;
  undefine stamped;

  for w: Word do
    copy[w] := 0;
    latest[w] := 0;
  end;
  for b: Bank do
    bank_busy[b] := false;
    core_take[b] := true;
    bank_queue[b].count := 0;
    head_age[b] := 0;
  end;
  local_count := 0;
  remote_count := 0;
  pending_count := 0;
  uplink_count := 0;
  remote_head := 0;
  next_token := 1;
  ret_top := 0;
  ret_in := 0;
  ret_extra := 0;
  fifo.count := 0;
  dn_credit := DN_CREDITS;
  dn_reg := 0;
  dn_reg_wmark := 1;
  dn_mid := 0;
  dn_mid_wmark := 1;
  dn_in := 0;
  dn_in_wmark := 1;
  buffer.count := 0;
  credit_part := false;
  credit_top := false;
end;

-- access per bank: 0 none, 1 load, 2 store, at most one store a cycle
-- arrival: 0 none, else a remote store to that word, ready at the sequencer
-- first: 1 when the remote head wins the rotating priority
-- stall: 1 when another destination's FIFO holds the local head back
ruleset access0: Access; access1: Access; arrival: 0..2; first: 0..1; stall: 0..1 do
  rule "cycle"
    !(access0 = 2 & access1 = 2)
    & (access0 = 0 | (core_take[0] & !bank_busy[0]))
    & (access1 = 0 | (core_take[1] & !bank_busy[1]))
    & ((access0 < 2 & access1 < 2) | (local_count < LOCAL & pending_count < PEND_DEPTH))
    & (arrival = 0 | (remote_count < REMOTE & remote_head = 0))
    & (stall = 0 | (uplink_count > 0 & uplink[0].wait = 0))
    & (first = 0 | (remote_head != 0 & uplink_count > 0 & uplink[0].wait = 0 & stall = 0))
  ==>
  var access: array [Bank] of Access;
  var source: StoreId;
  var from_buffer: boolean;
  var candidate: array [Bank] of StoreId;
  var bypass: array [Bank] of boolean;
  var go: array [Bank] of boolean;
  var priority: array [Bank] of boolean;
  var applied: array [Bank] of boolean;
  var old_head: array [Bank] of StoreId;
  var source_taken: boolean;
  var leaves_buffer: boolean;
  var id: StoreId;
  var old: StoreId;
  var popped: StoreId;
  var wmark: Ordinal;
  var local_go: boolean;
  var remote_go: boolean;
  var stamped_local: StoreId;
  var known_id: StoreId;
  var retire: 0..2;
  var fifo_space: boolean;
  begin
    access[0] := access0;
    access[1] := access1;
    fifo_space := fifo.count < FIFO_DEPTH;

    -- head of the input path
    source := input_head();
    from_buffer := buffer.count > 0;

    -- merge candidates, bank queue head or bypass
    for b: Bank do
      candidate[b] := 0;
      bypass[b] := false;
      old_head[b] := 0;
      if bank_queue[b].count > 0 then
        candidate[b] := bank_queue[b].slot[0];
        old_head[b] := bank_queue[b].slot[0];
      elsif source != 0 & bank_of(source) = b then
        candidate[b] := source;
        bypass[b] := true;
      end;
      go[b] := candidate[b] != 0 & !waits(candidate[b]);

      -- cores held off while the pending head waits for this write
      priority[b] := candidate[b] != 0
                   & pending_count > 0 & pending[0].known & bank_of(pending[0].id) = b
                   & older(candidate[b], pending[0].id);
    end;

    -- banks
    for b: Bank do
      applied[b] := false;
      if bank_busy[b] then
        bank_busy[b] := false;
      elsif access[b] = 2 then
        local_count := local_count + 1;
        id := local_count;
        store_word[id] := b;
        copy[store_word[id]] := id;
        pending[pending_count].id := id;
        pending[pending_count].known := false;
        pending_count := pending_count + 1;
        uplink[uplink_count].id := id;
        uplink[uplink_count].wait := LOOKUP_CYCLES;
        uplink_count := uplink_count + 1;
        bank_busy[b] := true;
      elsif access[b] = 0 & go[b] then
        applied[b] := true;
        if !masked(candidate[b]) then
          old := copy[store_word[candidate[b]]];
          if old != 0 then
            if isundefined(stamped[old]) then
              error "forwarded write overwrites an unstamped local store";
            end;
            if stamped[old] > stamped[candidate[b]] then
              error "older write overwrites a newer one";
            end;
          end;
          copy[store_word[candidate[b]]] := candidate[b];
          bank_busy[b] := true;
        end;
      end;
      if applied[b] then
        priority[b] := false;
      end;
    end;

    -- retire, up to two, from the state at the start of the cycle
    retire := 0;
    if retirable(0) then
      retire := 1;
      if PEND_DEPTH > 1 & retirable(1) then
        retire := 2;
      end;
    end;

    -- token return into the pending table
    if RETURN_EXTRA then
      known_id := ret_extra;
    else
      known_id := ret_in;
    end;
    if known_id != 0 then
      for i := 0 to PEND_DEPTH - 1 do
        if i < pending_count & pending[i].id = known_id then
          if pending[i].known then
            error "token return for an entry that has its token";
          end;
          pending[i].known := true;
          known_id := 0;
        end;
      end;
      if known_id != 0 then
        error "token return without a pending entry";
      end;
    end;
    for r := 1 to 2 do
      if r <= retire then
        for i := 0 to PEND_DEPTH - 2 do
          if i + 1 < pending_count then
            pending[i] := pending[i + 1];
          end;
        end;
        pending_count := pending_count - 1;
        undefine pending[pending_count];
      end;
    end;

    -- down-link path in the partition
    source_taken := false;
    for b: Bank do
      if applied[b] & bypass[b] then
        source_taken := true;
      elsif applied[b] then
        pop(bank_queue[b]);
      end;
    end;
    if source_taken & from_buffer then
      pop(buffer);
    end;
    leaves_buffer := source_taken;
    if !leaves_buffer & buffer.count > 0 & bank_queue[bank_of(buffer.slot[0])].count < QUEUE_DEPTH then
      push(bank_queue[bank_of(buffer.slot[0])], QUEUE_DEPTH, buffer.slot[0]);
      pop(buffer);
      leaves_buffer := true;
    end;
    if dn_in != 0 & !(source_taken & !from_buffer) then
      if buffer.count >= DN_CREDITS then
        error "down-link write arrives at a full input buffer";
      end;
      push(buffer, DN_CREDITS, dn_in);
    end;

    -- forwarded queue ages and the core decision for the next cycle
    for b: Bank do
      if bank_queue[b].count = 0 then
        head_age[b] := 0;
      elsif bank_queue[b].slot[0] != old_head[b] then
        head_age[b] := 0;
      else
        head_age[b] := head_age[b] + 1;
      end;
      core_take[b] := !(bank_queue[b].count = QUEUE_DEPTH | head_age[b] >= AGE_LIMIT | priority[b]);
    end;

    -- down-link registers and credits
    if DOWN_EXTRA then
      dn_in := dn_mid;
      dn_in_wmark := dn_mid_wmark;
      dn_mid := dn_reg;
      dn_mid_wmark := dn_reg_wmark;
    else
      dn_in := dn_reg;
      dn_in_wmark := dn_reg_wmark;
    end;
    popped := 0;
    if fifo.count > 0 & dn_credit > 0 then
      popped := fifo.slot[0];
      pop(fifo);
      dn_credit := dn_credit - 1;
    end;
    if fifo.count > 0 then
      wmark := stamped[fifo.slot[0]];
    else
      wmark := next_token;
    end;
    dn_reg := popped;
    dn_reg_wmark := wmark;
    if credit_top then
      dn_credit := dn_credit + 1;
    end;
    credit_top := credit_part;
    credit_part := leaves_buffer;

    -- sequencer
    local_go := uplink_count > 0 & uplink[0].wait = 0 & stall = 0;
    remote_go := remote_head != 0 & fifo_space;
    stamped_local := 0;
    if first = 1 & remote_go & window() < WINDOW then
      stamped[remote_head] := next_token;
      next_token := next_token + 1;
      latest[store_word[remote_head]] := remote_head;
      push(fifo, FIFO_DEPTH, remote_head);
      remote_head := 0;
    end;
    if local_go & window() < WINDOW then
      stamped_local := uplink[0].id;
      stamped[stamped_local] := next_token;
      next_token := next_token + 1;
      latest[store_word[stamped_local]] := stamped_local;
      for i := 0 to LOCAL - 2 do
        if i + 1 < uplink_count then
          uplink[i] := uplink[i + 1];
        end;
      end;
      uplink_count := uplink_count - 1;
      undefine uplink[uplink_count];
    end;
    if first = 0 & remote_go & window() < WINDOW then
      stamped[remote_head] := next_token;
      next_token := next_token + 1;
      latest[store_word[remote_head]] := remote_head;
      push(fifo, FIFO_DEPTH, remote_head);
      remote_head := 0;
    end;

    -- up-link and lookup delay
    for i := 0 to LOCAL - 1 do
      if i < uplink_count & uplink[i].wait > 0 then
        uplink[i].wait := uplink[i].wait - 1;
      end;
    end;

    -- token return registers
    if RETURN_EXTRA then
      ret_extra := ret_in;
    end;
    ret_in := ret_top;
    ret_top := stamped_local;

    -- remote store arrives at the sequencer
    if arrival != 0 then
      remote_count := remote_count + 1;
      id := LOCAL + remote_count;
      store_word[id] := arrival;
      remote_head := id;
    end;
  end;
end;

invariant "copy holds the latest token per word when idle"
  idle() -> forall w: Word do copy[w] = latest[w] end;

invariant "forwarded head waits at most the age limit"
  forall b: Bank do head_age[b] <= AGE_LIMIT + 1 end;

liveness "every store can complete"
  idle() & pending_count = 0;

-- a cover that is never hit fails the run, so every run shows that the wait on the bank's
-- oldest entry and the wait on the write's own word differ at this size
cover "forwarded write held by another row of its bank alone"
  exists b: Bank do
    bank_queue[b].count > 0 & held_by_other_row(bank_queue[b].slot[0])
    | bank_queue[b].count = 0 & input_head() != 0 & bank_of(input_head()) = b
      & held_by_other_row(input_head())
  end;
