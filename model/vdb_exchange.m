-- Lookup, response and write-back exchange between the top and one partition

const
  KEYS: 2;
  SLOTS: 3;
  ENTRIES: 3;
  REQ_CREDITS: 2;
  RSP_CREDITS: 2;
  WB_CREDITS: 2;

type
  Key: 0..KEYS-1;
  DenseId: 0..KEYS-1;
  Slot: 0..SLOTS-1;
  Entry: 0..ENTRIES-1;
  Endpoint: enum { SRC, DST };
  Kind: enum { HIT, MISS, REPEAT };
  EntryState: enum { FREE, PENDING, KNOWN, OVERFLOW };

  Request: record
    slot: Slot;
    endpoint: Endpoint;
    key: Key;
  end;

  Response: record
    slot: Slot;
    endpoint: Endpoint;
    kind: Kind;
    id: DenseId;
    index: Entry;
  end;

  WriteBack: record
    index: Entry;
    id: DenseId;
  end;

  Result: record
    resolved: boolean;
    kind: Kind;
    id: DenseId;
    index: Entry;
  end;

  ReorderSlot: record
    busy: boolean;
    key: array [Endpoint] of Key;
    own_source: boolean;
    result: array [Endpoint] of Result;
  end;

  PendingEntry: record
    state: EntryState;
    key: Key;
    id: DenseId;
  end;

var
  -- channels
  req_queue: array [0..REQ_CREDITS-1] of Request;
  req_count: 0..REQ_CREDITS;
  rsp_queue: array [0..RSP_CREDITS-1] of Response;
  rsp_count: 0..RSP_CREDITS;
  wb_queue: array [0..WB_CREDITS-1] of WriteBack;
  wb_count: 0..WB_CREDITS;

  -- top
  req_credits: 0..REQ_CREDITS;
  wb_credits: 0..WB_CREDITS;
  slots: array [Slot] of ReorderSlot;
  head: Slot;
  in_flight: 0..SLOTS;
  next_id: 0..KEYS;
  mirror: array [Entry] of DenseId;

  -- partition
  rsp_credits: 0..RSP_CREDITS;
  table_valid: array [Key] of boolean;
  table_id: array [Key] of DenseId;
  pending: array [Entry] of PendingEntry;

  -- reference: dense ID of each key by first arrival at the ingress
  arrived: 0..KEYS;
  expected: array [Key] of DenseId;

procedure send_request(s: Slot; p: Endpoint; k: Key);
begin
  req_queue[req_count].slot := s;
  req_queue[req_count].endpoint := p;
  req_queue[req_count].key := k;
  req_count := req_count + 1;
  req_credits := req_credits - 1;
end;

procedure note_arrival(k: Key);
begin
  if isundefined(expected[k]) then
    expected[k] := arrived;
    arrived := arrived + 1;
  endif;
end;

procedure check_id(k: Key; kind: Kind; id: DenseId);
begin
  assert !isundefined(expected[k]) "key retired before it arrived";
  assert id = expected[k] "dense ID differs from first-arrival order";
end;

-- dense ID for one endpoint at retirement
function retire_endpoint(s: Slot; p: Endpoint): DenseId;
var
  id: DenseId;
begin
  switch slots[s].result[p].kind
  case HIT:
    id := slots[s].result[p].id;
  case MISS:
    assert next_id < KEYS "second dense ID for a key";
    id := next_id;
    next_id := next_id + 1;
    assert wb_count < WB_CREDITS "write-back queue overrun";
    wb_queue[wb_count].index := slots[s].result[p].index;
    wb_queue[wb_count].id := id;
    wb_count := wb_count + 1;
    wb_credits := wb_credits - 1;
  case REPEAT:
    assert !isundefined(mirror[slots[s].result[p].index]) "REPEAT names an entry never written";
    id := mirror[slots[s].result[p].index];
  endswitch;
  return id;
end;

startstate
begin
  undefine req_queue;
  req_count := 0;
  undefine rsp_queue;
  rsp_count := 0;
  undefine wb_queue;
  wb_count := 0;

  req_credits := REQ_CREDITS;
  wb_credits := WB_CREDITS;
  for s: Slot do
    undefine slots[s];
    slots[s].busy := false;
  endfor;
  head := 0;
  in_flight := 0;
  next_id := 0;
  undefine mirror;

  rsp_credits := RSP_CREDITS;
  for k: Key do
    table_valid[k] := false;
  endfor;
  undefine table_id;
  for e: Entry do
    undefine pending[e];
    pending[e].state := FREE;
  endfor;

  arrived := 0;
  undefine expected;
end;

-- ingress
ruleset source: Key; destination: Key do
  rule "accept edge"
    in_flight < SLOTS
    & req_credits >= (source = destination ? 1 : 2)
  ==>
  var
    s: Slot;
  begin
    s := (head + in_flight) % SLOTS;
    slots[s].busy := true;
    slots[s].key[SRC] := source;
    slots[s].key[DST] := destination;
    slots[s].own_source := source = destination;
    slots[s].result[SRC].resolved := false;
    slots[s].result[DST].resolved := false;
    in_flight := in_flight + 1;

    note_arrival(source);
    note_arrival(destination);

    send_request(s, SRC, source);
    if source != destination then
      send_request(s, DST, destination);
    endif;
  end;
endruleset;

-- partition lookup
-- The lookup is admitted only with a free entry reserved for it, even if it
-- then hits, because the partition cannot know the outcome at admission.
ruleset reserved: Entry do
  rule "partition answers lookup"
    req_count > 0
    & rsp_credits > 0
    & pending[reserved].state = FREE
  ==>
  var
    request: Request;
    response: Response;
    found: boolean;
  begin
    request := req_queue[0];
    for i := 0 to REQ_CREDITS - 2 do
      req_queue[i] := req_queue[i + 1];
    endfor;
    undefine req_queue[REQ_CREDITS - 1];
    req_count := req_count - 1;
    req_credits := req_credits + 1;

    undefine response;
    response.slot := request.slot;
    response.endpoint := request.endpoint;
    found := false;
    if table_valid[request.key] then
      response.kind := HIT;
      response.id := table_id[request.key];
      found := true;
    endif;
    for e: Entry do
      if !found & pending[e].state != FREE & pending[e].key = request.key then
        found := true;
        if pending[e].state = KNOWN | pending[e].state = OVERFLOW then
          response.kind := HIT;
          response.id := pending[e].id;
        else
          response.kind := REPEAT;
          response.index := e;
        endif;
      endif;
    endfor;
    if !found then
      response.kind := MISS;
      response.index := reserved;
      pending[reserved].state := PENDING;
      pending[reserved].key := request.key;
    endif;

    rsp_queue[rsp_count] := response;
    rsp_count := rsp_count + 1;
    rsp_credits := rsp_credits - 1;
  end;
endruleset;

-- top response buffer
rule "top takes response"
  rsp_count > 0
==>
var
  response: Response;
begin
  response := rsp_queue[0];
  for i := 0 to RSP_CREDITS - 2 do
    rsp_queue[i] := rsp_queue[i + 1];
  endfor;
  undefine rsp_queue[RSP_CREDITS - 1];
  rsp_count := rsp_count - 1;
  rsp_credits := rsp_credits + 1;

  assert slots[response.slot].busy "response for an idle slot";
  assert !slots[response.slot].result[response.endpoint].resolved "second response for one endpoint";
  assert !(response.endpoint = DST & slots[response.slot].own_source) "response for a referenced endpoint";
  slots[response.slot].result[response.endpoint].resolved := true;
  slots[response.slot].result[response.endpoint].kind := response.kind;
  if response.kind = HIT then
    slots[response.slot].result[response.endpoint].id := response.id;
  else
    slots[response.slot].result[response.endpoint].index := response.index;
  endif;
end;

-- retirement
rule "retire edge"
  in_flight > 0
  & slots[head].result[SRC].resolved
  & (slots[head].own_source | slots[head].result[DST].resolved)
  & wb_credits >= (slots[head].result[SRC].kind = MISS ? 1 : 0)
                + (!slots[head].own_source & slots[head].result[DST].kind = MISS ? 1 : 0)
==>
var
  source_id: DenseId;
  destination_id: DenseId;
  before: array [Entry] of DenseId;
  source_entry: Entry;
  source_missed: boolean;
begin
  -- mirror reads see the state before this retirement
  before := mirror;
  source_missed := slots[head].result[SRC].kind = MISS;
  undefine source_entry;
  if source_missed then
    source_entry := slots[head].result[SRC].index;
  endif;

  source_id := retire_endpoint(head, SRC);
  check_id(slots[head].key[SRC], slots[head].result[SRC].kind, source_id);
  if source_missed then
    mirror[source_entry] := source_id;
  endif;

  if slots[head].own_source then
    destination_id := source_id;
  elsif slots[head].result[DST].kind = REPEAT
        & source_missed
        & slots[head].result[DST].index = source_entry then
    -- The source reference in the hash stage catches this case first, so
    -- the same-retirement forward is never needed.
    error "destination repeats the entry its own source takes";
  elsif slots[head].result[DST].kind = REPEAT then
    assert !isundefined(before[slots[head].result[DST].index]) "REPEAT names an entry never written";
    destination_id := before[slots[head].result[DST].index];
  else
    destination_id := retire_endpoint(head, DST);
    if slots[head].result[DST].kind = MISS then
      mirror[slots[head].result[DST].index] := destination_id;
    endif;
  endif;
  check_id(slots[head].key[DST], slots[head].result[DST].kind, destination_id);

  undefine slots[head];
  slots[head].busy := false;
  head := (head + 1) % SLOTS;
  in_flight := in_flight - 1;
end;

-- partition write-back and insert
rule "partition takes write-back"
  wb_count > 0
==>
var
  write_back: WriteBack;
begin
  write_back := wb_queue[0];
  for i := 0 to WB_CREDITS - 2 do
    wb_queue[i] := wb_queue[i + 1];
  endfor;
  undefine wb_queue[WB_CREDITS - 1];
  wb_count := wb_count - 1;
  wb_credits := wb_credits + 1;

  assert pending[write_back.index].state = PENDING "write-back for an entry that is not pending";
  pending[write_back.index].state := KNOWN;
  pending[write_back.index].id := write_back.id;
end;

ruleset e: Entry do
  rule "partition inserts known key"
    pending[e].state = KNOWN
  ==>
  begin
    assert !table_valid[pending[e].key] "key inserted twice";
    table_valid[pending[e].key] := true;
    table_id[pending[e].key] := pending[e].id;
    undefine pending[e];
    pending[e].state := FREE;
  end;

  -- An eviction chain that ends with a full stash leaves the key in its
  -- pending entry for good.
  rule "partition overflows known key"
    pending[e].state = KNOWN
  ==>
  begin
    pending[e].state := OVERFLOW;
  end;
endruleset;

function overflowed(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if pending[e].state = OVERFLOW then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- properties
invariant "one entry per key"
  forall i: Entry do forall j: Entry do
    (i != j & pending[i].state != FREE & pending[j].state != FREE) -> pending[i].key != pending[j].key
  endforall endforall;

invariant "table and pending entry disjoint"
  forall e: Entry do
    pending[e].state != FREE -> !table_valid[pending[e].key]
  endforall;

invariant "stored IDs follow first arrival"
  forall k: Key do
    table_valid[k] -> table_id[k] = expected[k]
  endforall;

-- With one usable entry left, an edge whose source misses into it and whose
-- destination goes to the same partition stops the ingress for good, so the
-- partition only promises progress below that.
liveness "every edge in flight retires"
  in_flight = 0 | overflowed() >= ENTRIES - 1;
