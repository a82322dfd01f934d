-- stores 1..LOCAL come from this partition's cores, the rest from other partitions

const
  LOCAL: 3;
  REMOTE: 3;
  IDS: 6;

  TOKEN_MOD: 16;
  TOKEN_HALF: 8;
  TOKEN_START: 14;
  WINDOW: 3;

  PEND_DEPTH: 3;
  LOOKUP_CYCLES: 5;
  FIFO_DEPTH: 2;
  DN_CREDITS: 2;
  QUEUE_DEPTH: 2;
  AGE_LIMIT: 4;
  QUEUE_MAX: 2;

  RETIRE_RULE: 2;
  RETURN_EXTRA: false;
  DOWN_EXTRA: false;
  WMARK_EARLY: false;

type
  Byte: 0..1;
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
  copy: array [Byte] of StoreId;
  bank_busy: boolean;
  core_take: boolean;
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
  bank_queue: Queue;
  head_age: 0..AGE_LIMIT+4;
  credit_part: boolean;
  credit_top: boolean;

  -- ghost state
  store_byte: array [1..IDS] of Byte;
  stamped: array [1..IDS] of Ordinal;
  latest: array [Byte] of StoreId;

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
    if i < pending_count & store_byte[pending[i].id] = store_byte[id] then
      return true;
    end;
  end;
  return false;
end;

-- retire rule 0 checks no forwarded write, 1 the bank queue, 2 the whole down-link path
function older_in_dn_path(id: StoreId): boolean;
begin
  if RETIRE_RULE >= 2 & dn_in != 0 & older(dn_in, id) then
    return true;
  end;
  for i := 0 to QUEUE_MAX - 1 do
    if RETIRE_RULE >= 2 & i < buffer.count & older(buffer.slot[i], id) then
      return true;
    end;
    if RETIRE_RULE >= 1 & i < bank_queue.count & older(bank_queue.slot[i], id) then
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
       & fifo.count = 0 & dn_reg = 0 & dn_mid = 0 & dn_in = 0 & buffer.count = 0 & bank_queue.count = 0
       & !bank_busy;
end;

startstate
begin
  undefine pending;
  undefine uplink;
  undefine fifo;
  undefine buffer;
  undefine bank_queue;
  undefine store_byte;
  undefine stamped;

  for b: Byte do
    copy[b] := 0;
    latest[b] := 0;
  end;
  bank_busy := false;
  core_take := true;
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
  bank_queue.count := 0;
  head_age := 0;
  credit_part := false;
  credit_top := false;
end;

-- core: 0 none, 1 load, 2 store to byte 0, 3 store to byte 1
-- arrival: 0 none, 1 remote store to byte 0, 2 to byte 1, ready at the sequencer
-- first: 1 when the remote head wins the rotating priority
-- stall: 1 when another destination's FIFO holds the local head back
ruleset core: 0..3; arrival: 0..2; first: 0..1; stall: 0..1 do
  rule "cycle"
    (core = 0 | (core_take & !bank_busy))
    & (core < 2 | (local_count < LOCAL & pending_count < PEND_DEPTH))
    & (arrival = 0 | (remote_count < REMOTE & remote_head = 0))
    & (stall = 0 | (uplink_count > 0 & uplink[0].wait = 0))
    & (first = 0 | (remote_head != 0 & uplink_count > 0 & uplink[0].wait = 0 & stall = 0))
  ==>
  var candidate: StoreId;
  var from_queue: boolean;
  var from_buffer: boolean;
  var applied: boolean;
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
  var old_head: StoreId;
  var fifo_space: boolean;
  begin
    fifo_space := fifo.count < FIFO_DEPTH;

    -- merge candidate, bank queue head or bypass
    candidate := 0;
    from_queue := false;
    from_buffer := false;
    if bank_queue.count > 0 then
      candidate := bank_queue.slot[0];
      from_queue := true;
    elsif buffer.count > 0 then
      candidate := buffer.slot[0];
      from_buffer := true;
    elsif dn_in != 0 then
      candidate := dn_in;
    end;
    if bank_queue.count > 0 then
      old_head := bank_queue.slot[0];
    else
      old_head := 0;
    end;

    -- bank
    applied := false;
    if bank_busy then
      bank_busy := false;
    elsif core != 0 then
      if core >= 2 then
        local_count := local_count + 1;
        id := local_count;
        store_byte[id] := core - 2;
        copy[core - 2] := id;
        pending[pending_count].id := id;
        pending[pending_count].known := false;
        pending_count := pending_count + 1;
        uplink[uplink_count].id := id;
        uplink[uplink_count].wait := LOOKUP_CYCLES;
        uplink_count := uplink_count + 1;
        bank_busy := true;
      end;
    elsif candidate != 0 then
      if !(pending_count > 0 & pending[0].known & older(pending[0].id, candidate)) then
        applied := true;
        if !masked(candidate) then
          old := copy[store_byte[candidate]];
          if old != 0 then
            if isundefined(stamped[old]) then
              error "forwarded write overwrites an unstamped local store";
            end;
            if stamped[old] > stamped[candidate] then
              error "older write overwrites a newer one";
            end;
          end;
          copy[store_byte[candidate]] := candidate;
          bank_busy := true;
        end;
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
    leaves_buffer := false;
    if applied & from_queue then
      pop(bank_queue);
    elsif applied & from_buffer then
      pop(buffer);
      leaves_buffer := true;
    elsif applied then
      leaves_buffer := true;
    end;
    if !leaves_buffer & buffer.count > 0 & bank_queue.count < QUEUE_DEPTH then
      push(bank_queue, QUEUE_DEPTH, buffer.slot[0]);
      pop(buffer);
      leaves_buffer := true;
    end;
    if dn_in != 0 & !(applied & !from_queue & !from_buffer) then
      if buffer.count >= DN_CREDITS then
        error "down-link write arrives at a full input buffer";
      end;
      push(buffer, DN_CREDITS, dn_in);
    end;

    -- forwarded queue age and the core decision for the next cycle
    if bank_queue.count = 0 then
      head_age := 0;
    elsif bank_queue.slot[0] != old_head then
      head_age := 0;
    else
      head_age := head_age + 1;
    end;
    core_take := !(bank_queue.count = QUEUE_DEPTH | head_age >= AGE_LIMIT);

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
      latest[store_byte[remote_head]] := remote_head;
      push(fifo, FIFO_DEPTH, remote_head);
      remote_head := 0;
    end;
    if local_go & window() < WINDOW then
      stamped_local := uplink[0].id;
      stamped[stamped_local] := next_token;
      next_token := next_token + 1;
      latest[store_byte[stamped_local]] := stamped_local;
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
      latest[store_byte[remote_head]] := remote_head;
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
      store_byte[id] := arrival - 1;
      remote_head := id;
    end;
  end;
end;

invariant "copy holds the latest token per byte when idle"
  idle() -> forall b: Byte do copy[b] = latest[b] end;

invariant "forwarded head waits at most the age limit"
  head_age <= AGE_LIMIT + 1;

liveness "every store can complete"
  idle() & pending_count = 0;
