-- Partition lookup, write-back and eviction pipeline, one rule firing per clock cycle

const
  KEYS: 4;
  WAYS: 2;
  STASH: 1;
  ENTRIES: 2;
  INTAKE: 2;
  RSP_CREDITS: 2;
  WB_DEPTH: 2;
  MAX_KICKS: 2;

type
  Key: 0..KEYS-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Kind: enum { HIT, MISS, REPEAT };
  EntryState: enum { FREE, RESERVED, PENDING, KNOWN, OVERFLOW };
  KickPhase: enum { READ, WRITE };

  -- The dense ID of key k is k. Rows left from before reset hold another
  -- key's ID, so a hit on a stale row shows up as a wrong ID.
  Row: record
    key: Key;
    id: Key;
  end;

  PendingEntry: record
    state: EntryState;
    key: Key;
    id: Key;
  end;

  StashEntry: record
    valid: boolean;
    key: Key;
    id: Key;
  end;

  Lookup: record
    valid: boolean;
    key: Key;
    entry: Entry;
    rows: array [Way] of Row;
  end;

  Answer: record
    valid: boolean;
    key: Key;
    kind: Kind;
    id: Key;
    index: Entry;
  end;

  WriteBack: record
    index: Entry;
    id: Key;
  end;

var
  -- table
  sram: array [Way] of Row;
  row_valid: array [Way] of boolean;
  stash: array [0..STASH-1] of StashEntry;
  pending: array [Entry] of PendingEntry;

  -- pipeline
  intake: array [0..INTAKE-1] of Key;
  intake_count: 0..INTAKE;
  rsp_credits: 0..RSP_CREDITS;
  p2: Lookup;
  p3: Answer;
  wb_queue: array [0..WB_DEPTH-1] of WriteBack;
  wb_count: 0..WB_DEPTH;
  insert_valid: boolean;
  insert_entry: Entry;

  -- eviction chain
  chain_active: boolean;
  chain_pointer: Way;
  chain_way: Way;
  chain_phase: KickPhase;
  chain_kicks: 0..MAX_KICKS;
  chain_limit: 1..MAX_KICKS;
  chain_entry: Entry;
  carried: Row;
  victim: Row;

  -- top: held responses and MISSes waiting for their write-back
  top_held: 0..RSP_CREDITS;
  owed: array [Entry] of WriteBack;
  owed_count: 0..ENTRIES;

  -- reference
  missed: array [Key] of boolean;
  first_entry: array [Key] of Entry;

function lowest_free(): 0..ENTRIES;
begin
  for e: Entry do
    if pending[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function lowest_empty_way(): 0..WAYS;
begin
  for w: Way do
    if !row_valid[w] then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function lowest_free_stash(): 0..STASH;
begin
  for i := 0 to STASH - 1 do
    if !stash[i].valid then
      return i;
    endif;
  endfor;
  return STASH;
end;

procedure free_entry(e: Entry);
begin
  undefine pending[e];
  pending[e].state := FREE;
end;

procedure check_answer(a: Answer);
begin
  switch a.kind
  case MISS:
    assert !missed[a.key] "second MISS for a key";
  case REPEAT:
    assert missed[a.key] "REPEAT before the first MISS";
    assert first_entry[a.key] = a.index "REPEAT names another entry";
  case HIT:
    assert missed[a.key] "HIT for a key never given an ID";
    assert a.id = a.key "HIT with a wrong ID";
  endswitch;
end;

function drained(): boolean;
begin
  return intake_count = 0 & !p2.valid & !p3.valid & !chain_active & !insert_valid
         & wb_count = 0 & owed_count = 0;
end;

function all_overflowed(): boolean;
begin
  return forall e: Entry do pending[e].state = OVERFLOW endforall;
end;

ruleset stale0: Key; stale1: Key do
  startstate "reset"
  begin
    -- SRAM contents survive reset
    sram[0].key := stale0;
    sram[0].id := (stale0 + 1) % KEYS;
    sram[1].key := stale1;
    sram[1].id := (stale1 + 1) % KEYS;
    for w: Way do
      row_valid[w] := false;
    endfor;
    for i := 0 to STASH - 1 do
      undefine stash[i];
      stash[i].valid := false;
    endfor;
    for e: Entry do
      free_entry(e);
    endfor;

    undefine intake;
    intake_count := 0;
    rsp_credits := RSP_CREDITS;
    undefine p2;
    p2.valid := false;
    undefine p3;
    p3.valid := false;
    undefine wb_queue;
    wb_count := 0;
    insert_valid := false;
    undefine insert_entry;

    chain_active := false;
    chain_pointer := 0;
    undefine chain_way;
    undefine chain_phase;
    undefine chain_kicks;
    undefine chain_limit;
    undefine chain_entry;
    undefine carried;
    undefine victim;

    top_held := 0;
    undefine owed;
    owed_count := 0;

    for k: Key do
      missed[k] := false;
    endfor;
    undefine first_entry;
  end;
endruleset;

-- arrival = KEYS means no request this cycle
ruleset arrival: 0..KEYS; credit: boolean; send_wb: boolean; limit: 1..MAX_KICKS do
  rule "clock"
    (arrival = KEYS | intake_count < INTAKE)
    & (!credit | top_held > 0)
    & (!send_wb | (owed_count > 0 & wb_count < WB_DEPTH))
  ==>
  var
    answer: Answer;
    found: boolean;
    free: 0..ENTRIES;
    place: 0..WAYS;
    slot: 0..STASH;
    old_pending: array [Entry] of PendingEntry;
    old_chain: boolean;
    old_insert: boolean;
    admit: boolean;
  begin
    old_pending := pending;
    old_chain := chain_active;
    old_insert := insert_valid;

    -- P3 response leaves for the top
    if p3.valid then
      top_held := top_held + 1;
      if p3.kind = MISS then
        owed[owed_count].index := p3.index;
        owed[owed_count].id := p3.key;
        owed_count := owed_count + 1;
      endif;
    endif;
    undefine p3;
    p3.valid := false;

    -- P2 compare against ways, stash and pending table
    if p2.valid then
      undefine answer;
      answer.valid := true;
      answer.key := p2.key;
      found := false;
      for w: Way do
        if !found & row_valid[w] & p2.rows[w].key = p2.key then
          found := true;
          answer.kind := HIT;
          answer.id := p2.rows[w].id;
        endif;
      endfor;
      for i := 0 to STASH - 1 do
        if !found & stash[i].valid & stash[i].key = p2.key then
          found := true;
          answer.kind := HIT;
          answer.id := stash[i].id;
        endif;
      endfor;
      for e: Entry do
        if !found
           & (pending[e].state = PENDING | pending[e].state = KNOWN | pending[e].state = OVERFLOW)
           & pending[e].key = p2.key then
          found := true;
          if pending[e].state = PENDING then
            answer.kind := REPEAT;
            answer.index := e;
          else
            answer.kind := HIT;
            answer.id := pending[e].id;
          endif;
        endif;
      endfor;
      if found then
        free_entry(p2.entry);
      else
        answer.kind := MISS;
        answer.index := p2.entry;
        pending[p2.entry].state := PENDING;
        pending[p2.entry].key := p2.key;
      endif;
      check_answer(answer);
      if answer.kind = MISS then
        missed[answer.key] := true;
        first_entry[answer.key] := answer.index;
      endif;
      p3 := answer;
    endif;
    undefine p2;
    p2.valid := false;

    -- SRAM cycle: eviction step, then write-back insert, then lookup
    admit := false;
    if old_chain then
      if chain_phase = READ then
        victim := sram[chain_way];
        chain_phase := WRITE;
      else
        sram[chain_way] := carried;
        carried := victim;
        undefine victim;
        chain_kicks := chain_kicks + 1;
        place := lowest_empty_way();
        if place < WAYS then
          sram[place] := carried;
          row_valid[place] := true;
          free_entry(chain_entry);
          chain_active := false;
        elsif chain_kicks >= chain_limit then
          slot := lowest_free_stash();
          if slot < STASH then
            stash[slot].valid := true;
            stash[slot].key := carried.key;
            stash[slot].id := carried.id;
            free_entry(chain_entry);
          else
            pending[chain_entry].state := OVERFLOW;
            pending[chain_entry].key := carried.key;
            pending[chain_entry].id := carried.id;
          endif;
          chain_active := false;
        else
          chain_way := (chain_way + 1) % WAYS;
          chain_phase := READ;
        endif;
        if !chain_active then
          undefine chain_way;
          undefine chain_phase;
          undefine chain_kicks;
          undefine chain_limit;
          undefine chain_entry;
          undefine carried;
        endif;
      endif;
    elsif old_insert then
      place := lowest_empty_way();
      if place < WAYS then
        sram[place].key := pending[insert_entry].key;
        sram[place].id := pending[insert_entry].id;
        row_valid[place] := true;
        free_entry(insert_entry);
      else
        chain_active := true;
        chain_entry := insert_entry;
        chain_way := chain_pointer;
        chain_pointer := (chain_pointer + 1) % WAYS;
        chain_kicks := 0;
        chain_limit := limit;
        carried.key := pending[insert_entry].key;
        carried.id := pending[insert_entry].id;
        victim := sram[chain_way];
        chain_phase := WRITE;
      endif;
      insert_valid := false;
      undefine insert_entry;
    else
      -- P1 admission reserves a free entry and a response credit
      free := ENTRIES;
      for e: Entry do
        if free = ENTRIES & old_pending[e].state = FREE then
          free := e;
        endif;
      endfor;
      if intake_count > 0 & free < ENTRIES & rsp_credits > 0 then
        admit := true;
        p2.valid := true;
        p2.key := intake[0];
        p2.entry := free;
        p2.rows := sram;
        pending[free].state := RESERVED;
        rsp_credits := rsp_credits - 1;
      endif;
    endif;

    -- intake FIFO
    if admit then
      for i := 0 to INTAKE - 2 do
        if i + 1 < intake_count then
          intake[i] := intake[i + 1];
        else
          undefine intake[i];
        endif;
      endfor;
      undefine intake[INTAKE - 1];
      intake_count := intake_count - 1;
    endif;
    if arrival != KEYS then
      intake[intake_count] := arrival;
      intake_count := intake_count + 1;
    endif;

    -- write-back FIFO into the insert register; waits while a chain runs
    if !old_chain & !old_insert & wb_count > 0 then
      assert pending[wb_queue[0].index].state = PENDING "write-back for an entry that is not pending";
      pending[wb_queue[0].index].state := KNOWN;
      pending[wb_queue[0].index].id := wb_queue[0].id;
      insert_valid := true;
      insert_entry := wb_queue[0].index;
      for i := 0 to WB_DEPTH - 2 do
        wb_queue[i] := wb_queue[i + 1];
      endfor;
      undefine wb_queue[WB_DEPTH - 1];
      wb_count := wb_count - 1;
    endif;

    -- top: response credit and write-back in MISS order
    if credit then
      top_held := top_held - 1;
      rsp_credits := rsp_credits + 1;
    endif;
    if send_wb then
      wb_queue[wb_count] := owed[0];
      wb_count := wb_count + 1;
      for i := 0 to ENTRIES - 2 do
        owed[i] := owed[i + 1];
      endfor;
      undefine owed[ENTRIES - 1];
      owed_count := owed_count - 1;
    endif;
  end;
endruleset;

-- properties
invariant "one pending entry per key"
  forall i: Entry do forall j: Entry do
    (i != j
     & (pending[i].state = PENDING | pending[i].state = KNOWN)
     & (pending[j].state = PENDING | pending[j].state = KNOWN))
    -> pending[i].key != pending[j].key
  endforall endforall;

liveness "pipeline drains"
  drained() | all_overflowed();
