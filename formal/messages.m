-- SIZES
const
  QUEUE_DEPTH: 2;

-- SLICE RULES
  MARK_BUFFERED_FILLS: true;
  OWN_ENTRY_LAST: true;
  RELEASE_WITH_LAST_ANSWER: true;

-- ENVIRONMENT
-- The walker is reset with rst_n. WALKER_RESET false keeps its walks across the
-- reset and lets them return afterwards, which is outside the protocol.
  WALKER_RESET: true;

-- CONFIGURATION
  INVALIDATES: true;
  CORE_RESET: true;
  SMALL_PAGE_P1: false;

type
  Slot: 0..QUEUE_DEPTH-1;
  Id: 0..QUEUE_DEPTH-1;
  Way: 0..1;

  Key: enum { K0, K1, K2 };
  Page: enum { EMPTY, P0, P1, R, Q };
  MainRow: enum { M0, M1 };
  SpillRow: enum { S0, S1 };
  InvOp: enum { ADDR_K0, CTX_C1, ALL };
  WalkResult: enum { SIZE_4K, SIZE_2M, FAULT };

  EntryState: enum { FREE, READY, WAITING };
  FillPhase: enum { QUEUED, ANSWERING };
  Watch: enum { UNWATCHED, WATCH_OPEN, WATCH_DONE };
  Quiet: enum { BUSY_PORTS, QUIET, QUIET_MISS_STALL, QUIET_FILL_STALL };
  ResetState: enum { RUNNING, RESET_WINDOW, ARRAY_CLEAR };

  Translation: record
    page: Page;
    dead: boolean;
  end;

  Lookup: record
    open: boolean;
    key: Key;
    after: boolean;     -- accepted after the watched invalidate's inv_done
  end;

  QueueEntry: record
    state: EntryState;
    id: Id;
    key: Key;
    slot: Slot;
  end;

  MissEntry: record
    valid: boolean;
    key: Key;
    marked: boolean;
    unsent: boolean;
    filled: boolean;
  end;

  Walk: record
    busy: boolean;
    key: Key;
    dead_small: boolean;
    dead_large: boolean;
  end;

  FillMessage: record
    valid: boolean;
    slot: Slot;
    key: Key;
    fault: boolean;
    data: Translation;
  end;

  BufferedFill: record
    valid: boolean;
    slot: Slot;
    key: Key;
    fault: boolean;
    data: Translation;
    phase: FillPhase;
  end;

var
  -- lookup port
  lookups: array [Id] of Lookup;
  request_valid: boolean;
  request_id: Id;
  request_key: Key;
  response_valid: boolean;
  response_id: Id;
  response_fault: boolean;
  response_data: Translation;

  -- slice
  queue: array [Slot] of QueueEntry;
  misses: array [Slot] of MissEntry;
  fill_buffer: BufferedFill;
  main: array [MainRow] of Translation;
  spill: array [SpillRow] of array [Way] of Translation;
  toggle: Way;
  slice_inv: boolean;
  slice_inv_op: InvOp;

  -- walker and its ports
  miss_valid: boolean;
  miss_slot: Slot;
  miss_key: Key;
  walks: array [Slot] of Walk;
  orphans: array [Slot] of Walk;   -- walks kept across a reset by a walker that is not reset
  fill: FillMessage;

  -- invalidate source and its ports
  inv_open: boolean;
  inv_valid: boolean;
  inv_op: InvOp;
  inv_done: boolean;

  -- reset, ghost, environment
  reset_state: ResetState;
  watch: Watch;
  quiet: Quiet;

-- ADDRESS MAP
function covers(page: Page; key: Key): boolean;
begin
  if page = P0 then return key = K0; endif;
  if page = P1 then return key = K1; endif;
  if page = R then return key != K2; endif;
  if page = Q then return key = K2; endif;
  return false;
end;

function same_region(first: Key; second: Key): boolean;
begin
  return (first = K2) = (second = K2);
end;

function main_row_of(page: Page): MainRow;
begin
  if page = P0 | page = P1 then return M0; endif;
  return M1;
end;

function spill_row_of(page: Page): SpillRow;
begin
  if page = Q then return S1; endif;
  return S0;
end;

function small_row_of(key: Key): MainRow;
begin
  if key = K2 then return M1; endif;
  return M0;
end;

function walk_page(key: Key; result: WalkResult): Page;
begin
  if result = FAULT then return EMPTY; endif;
  if result = SIZE_2M then return R; endif;
  if key = K0 then return P0; endif;
  if key = K1 then return P1; endif;
  return Q;
end;

function inv_covers(op: InvOp; page: Page): boolean;
begin
  if page = EMPTY then return false; endif;
  if op = ALL then return true; endif;
  if op = CTX_C1 then return page = Q; endif;
  return page = P0 | page = R;
end;

function inv_marks(op: InvOp; key: Key): boolean;
begin
  if op = ALL then return true; endif;
  if op = CTX_C1 then return key = K2; endif;
  return key != K2;
end;

function copies(page: Page): 0..6;
var count: 0..6;
begin
  count := 0;
  for row: MainRow do
    if main[row].page = page then count := count + 1; endif;
  end;
  for row: SpillRow do
    for way: Way do
      if spill[row][way].page = page then count := count + 1; endif;
    end;
  end;
  return count;
end;

-- CLEARING
procedure clear_entry(entry: Slot);
begin
  queue[entry].state := FREE;
  undefine queue[entry].id;
  undefine queue[entry].key;
  undefine queue[entry].slot;
end;

procedure clear_miss(slot: Slot);
begin
  misses[slot].valid := false;
  undefine misses[slot].key;
  undefine misses[slot].marked;
  undefine misses[slot].unsent;
  undefine misses[slot].filled;
end;

procedure clear_walk(var walk: Walk);
begin
  walk.busy := false;
  undefine walk.key;
  undefine walk.dead_small;
  undefine walk.dead_large;
end;

procedure clear_fill_message();
begin
  fill.valid := false;
  undefine fill.slot;
  undefine fill.key;
  undefine fill.fault;
  undefine fill.data;
end;

procedure clear_fill_buffer();
begin
  fill_buffer.valid := false;
  undefine fill_buffer.slot;
  undefine fill_buffer.key;
  undefine fill_buffer.fault;
  undefine fill_buffer.data;
  undefine fill_buffer.phase;
end;

procedure clear_response();
begin
  response_valid := false;
  undefine response_id;
  undefine response_fault;
  undefine response_data;
end;

procedure clear_array();
begin
  for row: MainRow do
    main[row].page := EMPTY;
    main[row].dead := false;
  end;
  for row: SpillRow do
    for way: Way do
      spill[row][way].page := EMPTY;
      spill[row][way].dead := false;
    end;
  end;
  toggle := 0;
end;

-- Every slice table and every message in flight inside the block.
procedure reset_block();
begin
  request_valid := false;
  undefine request_id;
  undefine request_key;
  clear_response();
  for e: Slot do
    clear_entry(e);
    clear_miss(e);
  end;
  clear_fill_buffer();
  slice_inv := false;
  undefine slice_inv_op;
  miss_valid := false;
  undefine miss_slot;
  undefine miss_key;
  clear_fill_message();
  inv_valid := false;
  undefine inv_op;
  inv_done := false;
end;

-- INVALIDATE GHOST
-- One invalidate, chosen freely, is watched. The walker reads the page table
-- when it takes a miss, so every copy that exists when the watched invalidate
-- is accepted at the port, and that it covers, holds the old translation.
procedure kill(var data: Translation; op: InvOp);
begin
  if inv_covers(op, data.page) then
    data.dead := true;
  endif;
end;

procedure kill_walk(var walk: Walk; op: InvOp);
begin
  if walk.busy then
    if inv_covers(op, walk_page(walk.key, SIZE_4K)) then walk.dead_small := true; endif;
    if walk.key != K2 & inv_covers(op, R) then walk.dead_large := true; endif;
  endif;
end;

procedure kill_all(op: InvOp);
begin
  for row: MainRow do kill(main[row], op); end;
  for row: SpillRow do
    for way: Way do kill(spill[row][way], op); end;
  end;
  if fill_buffer.valid & !fill_buffer.fault then kill(fill_buffer.data, op); endif;
  if fill.valid & !fill.fault then kill(fill.data, op); endif;
  if response_valid & !response_fault then kill(response_data, op); endif;
  for slot: Slot do
    kill_walk(walks[slot], op);
    kill_walk(orphans[slot], op);
  end;
end;

function any_dead(): boolean;
begin
  return (exists row: MainRow do main[row].dead endexists)
         | (exists row: SpillRow do exists way: Way do spill[row][way].dead endexists endexists)
         | (fill_buffer.valid & !fill_buffer.fault & fill_buffer.data.dead)
         | (fill.valid & !fill.fault & fill.data.dead)
         | (response_valid & !response_fault & response_data.dead)
         | (exists slot: Slot do
              (walks[slot].busy & (walks[slot].dead_small | walks[slot].dead_large))
              | (orphans[slot].busy & (orphans[slot].dead_small | orphans[slot].dead_large))
            endexists);
end;

-- Once no old copy is left the watch can end, which merges states.
procedure end_watch_if_clean();
begin
  if watch = WATCH_DONE & !any_dead() then
    watch := UNWATCHED;
    for id: Id do
      if lookups[id].open then lookups[id].after := false; endif;
    end;
  endif;
end;

-- LOOKUP PORT
ruleset key: Key; id: Id do
rule "port sends a lookup"
  reset_state = RUNNING & quiet = BUSY_PORTS & !request_valid & !lookups[id].open
  & (id = 0 | lookups[id - 1].open)
==>
begin
  lookups[id].open := true;
  lookups[id].key := key;
  lookups[id].after := watch = WATCH_DONE;
  request_valid := true;
  request_id := id;
  request_key := key;
end;
end;

rule "port receives a response"
  response_valid
==>
begin
  -- after rst_n falls the port has ended every lookup and ignores responses
  if reset_state = RUNNING then
    assert lookups[response_id].open "response for no open lookup";
    if !response_fault then
      assert covers(response_data.page, lookups[response_id].key) "translation of another page returned";
      assert !(response_data.dead & lookups[response_id].after) "stale translation returned after inv_done";
    endif;
    lookups[response_id].open := false;
    undefine lookups[response_id].key;
    undefine lookups[response_id].after;
  endif;
  clear_response();
  end_watch_if_clean();
end;

-- SLICE
ruleset entry: Slot do
rule "slice accepts a lookup"
  reset_state != ARRAY_CLEAR & request_valid & queue[entry].state = FREE
  & forall e: Slot do e >= entry | queue[e].state != FREE endforall
==>
begin
  queue[entry].state := READY;
  queue[entry].id := request_id;
  queue[entry].key := request_key;
  request_valid := false;
  undefine request_id;
  undefine request_key;
end;
end;

procedure respond(entry: Slot; fault: boolean; data: Translation);
begin
  response_valid := true;
  response_id := queue[entry].id;
  response_fault := fault;
  if fault then
    undefine response_data;
  else
    response_data := data;
  endif;
  clear_entry(entry);
end;

ruleset entry: Slot do
rule "slice looks up"
  reset_state != ARRAY_CLEAR & queue[entry].state = READY & !response_valid
  -- replays while a fill of the same 2 MB region waits
  & !(fill_buffer.valid & same_region(fill_buffer.key, queue[entry].key))
==>
var key: Key; found: boolean; data: Translation; row: SpillRow; merged: boolean;
begin
  key := queue[entry].key;
  row := key = K2 ? S1 : S0;
  found := false;
  if covers(main[small_row_of(key)].page, key) then
    found := true;
    data := main[small_row_of(key)];
  elsif key != K2 & covers(main[M1].page, key) then
    found := true;
    data := main[M1];
  else
    for way: Way do
      if !found & covers(spill[row][way].page, key) then
        found := true;
        data := spill[row][way];
      endif;
    end;
  endif;
  if found then
    respond(entry, false, data);
    return;
  endif;

  merged := false;
  for slot: Slot do
    if !merged & misses[slot].valid & !misses[slot].marked & !misses[slot].filled
       & misses[slot].key = key then
      merged := true;
      queue[entry].state := WAITING;
      queue[entry].slot := slot;
    endif;
  end;
  if !merged then
    assert !misses[entry].valid "slot already holds an outstanding miss";
    misses[entry].valid := true;
    misses[entry].key := key;
    misses[entry].marked := false;
    misses[entry].unsent := true;
    misses[entry].filled := false;
    queue[entry].state := WAITING;
    queue[entry].slot := entry;
  endif;
end;
end;

ruleset slot: Slot do
rule "slice sends a miss"
  reset_state != ARRAY_CLEAR & !miss_valid & misses[slot].valid & misses[slot].unsent
==>
begin
  misses[slot].unsent := false;
  miss_valid := true;
  miss_slot := slot;
  miss_key := misses[slot].key;
end;
end;

rule "slice accepts a fill"
  reset_state != ARRAY_CLEAR & fill.valid & !fill_buffer.valid
==>
var slot: Slot;
begin
  slot := fill.slot;
  if !(misses[slot].valid & !misses[slot].filled & misses[slot].key = fill.key) then
    -- only a walker that was not reset sends this; the slice drops and counts it
    assert !WALKER_RESET "fill for a slot without its miss";
  else
    misses[slot].filled := true;
    fill_buffer.valid := true;
    fill_buffer.slot := slot;
    fill_buffer.key := fill.key;
    fill_buffer.fault := fill.fault;
    fill_buffer.data := fill.data;
    fill_buffer.phase := QUEUED;
  endif;
  clear_fill_message();
end;

procedure insert_victim(row: SpillRow; victim: Translation);
begin
  if spill[row][0].page = EMPTY then
    spill[row][0] := victim;
  elsif spill[row][1].page = EMPTY then
    spill[row][1] := victim;
  else
    spill[row][toggle] := victim;
    toggle := 1 - toggle;
  endif;
end;

-- The locked fill sequence as one step: the pipeline model shows it atomic.
rule "slice writes a fill"
  reset_state != ARRAY_CLEAR & fill_buffer.valid & fill_buffer.phase = QUEUED
==>
var victim: Translation; row: MainRow;
begin
  if !fill_buffer.fault & !misses[fill_buffer.slot].marked then
    row := main_row_of(fill_buffer.data.page);
    victim := main[row];
    main[row] := fill_buffer.data;
    for way: Way do
      if spill[spill_row_of(fill_buffer.data.page)][way].page = fill_buffer.data.page then
        spill[spill_row_of(fill_buffer.data.page)][way].page := EMPTY;
        spill[spill_row_of(fill_buffer.data.page)][way].dead := false;
      endif;
    end;
    if victim.page != EMPTY & victim.page != fill_buffer.data.page then
      insert_victim(spill_row_of(victim.page), victim);
    endif;
  endif;
  fill_buffer.phase := ANSWERING;
end;

rule "slice answers a waiting lookup"
  reset_state != ARRAY_CLEAR & fill_buffer.valid & fill_buffer.phase = ANSWERING
  & !response_valid
==>
var found: boolean; entry: Slot;
begin
  found := false;
  for e: Slot do
    if queue[e].state = WAITING & queue[e].slot = fill_buffer.slot then
      if !found | (OWN_ENTRY_LAST & entry = fill_buffer.slot) then
        entry := e;
        found := true;
      endif;
    endif;
  end;
  if !found then
    clear_miss(fill_buffer.slot);
    clear_fill_buffer();
    return;
  endif;
  respond(entry, fill_buffer.fault, fill_buffer.data);

  -- the slot is released with the last answer
  if RELEASE_WITH_LAST_ANSWER
     & !exists e: Slot do queue[e].state = WAITING & queue[e].slot = fill_buffer.slot endexists then
    clear_miss(fill_buffer.slot);
    clear_fill_buffer();
  endif;
end;

rule "slice accepts an invalidate"
  reset_state != ARRAY_CLEAR & inv_valid & !slice_inv
==>
begin
  slice_inv := true;
  slice_inv_op := inv_op;
  for m: Slot do
    if misses[m].valid & (MARK_BUFFERED_FILLS | !misses[m].filled)
       & inv_marks(inv_op, misses[m].key) then
      misses[m].marked := true;
    endif;
  end;
  inv_valid := false;
  undefine inv_op;
end;

rule "slice clears an invalidate and pulses inv_done"
  reset_state != ARRAY_CLEAR & slice_inv & !inv_done
==>
begin
  for row: MainRow do
    if inv_covers(slice_inv_op, main[row].page) then
      main[row].page := EMPTY;
      main[row].dead := false;
    endif;
  end;
  for row: SpillRow do
    for way: Way do
      if inv_covers(slice_inv_op, spill[row][way].page) then
        spill[row][way].page := EMPTY;
        spill[row][way].dead := false;
      endif;
    end;
  end;
  slice_inv := false;
  undefine slice_inv_op;
  inv_done := true;
end;

-- WALKER
rule "walker takes a miss"
  miss_valid & quiet != QUIET_MISS_STALL
==>
begin
  if reset_state = RUNNING then
    assert !walks[miss_slot].busy "walker holds a walk for the slot already";
    walks[miss_slot].busy := true;
    walks[miss_slot].key := miss_key;
    walks[miss_slot].dead_small := false;
    walks[miss_slot].dead_large := false;
  elsif !WALKER_RESET & !orphans[miss_slot].busy then
    -- a walker that is not reset keeps a miss taken in the window
    orphans[miss_slot].busy := true;
    orphans[miss_slot].key := miss_key;
    orphans[miss_slot].dead_small := false;
    orphans[miss_slot].dead_large := false;
  endif;
  miss_valid := false;
  undefine miss_slot;
  undefine miss_key;
end;

procedure send_fill(slot: Slot; var walk: Walk; result: WalkResult);
begin
  fill.valid := true;
  fill.slot := slot;
  fill.key := walk.key;
  fill.fault := result = FAULT;
  if result = FAULT then
    undefine fill.data;
  else
    fill.data.page := walk_page(walk.key, result);
    fill.data.dead := result = SIZE_2M ? walk.dead_large : walk.dead_small;
  endif;
  clear_walk(walk);
end;

ruleset slot: Slot; result: WalkResult; orphan: boolean do
rule "walker sends a fill"
  reset_state = RUNNING & quiet != QUIET_FILL_STALL & !fill.valid
  & (orphan ? orphans[slot].busy : walks[slot].busy)
  & (result != SIZE_2M | (orphan ? orphans[slot].key : walks[slot].key) != K2)
  & (result != SIZE_4K | (orphan ? orphans[slot].key : walks[slot].key) != K1 | SMALL_PAGE_P1)
==>
begin
  if orphan then
    send_fill(slot, orphans[slot], result);
  else
    send_fill(slot, walks[slot], result);
  endif;
end;
end;

-- INVALIDATE SOURCE
ruleset op: InvOp; watched: boolean do
rule "source sends an invalidate"
  INVALIDATES & reset_state = RUNNING & quiet = BUSY_PORTS & !inv_open
  & (!watched | watch = UNWATCHED)
==>
begin
  inv_open := true;
  inv_valid := true;
  inv_op := op;
  if watched then
    watch := WATCH_OPEN;
    kill_all(op);
  endif;
end;
end;

rule "source receives inv_done"
  inv_done
==>
begin
  -- after rst_n falls the source has ended its invalidate and ignores inv_done
  if reset_state = RUNNING then
    assert inv_open "inv_done with no open invalidate";
    inv_open := false;
    if watch = WATCH_OPEN then
      watch := WATCH_DONE;
    endif;
  endif;
  inv_done := false;
  end_watch_if_clean();
end;

procedure clear_dead();
begin
  for row: MainRow do main[row].dead := false; end;
  for row: SpillRow do
    for way: Way do spill[row][way].dead := false; end;
  end;
  if fill_buffer.valid & !fill_buffer.fault then fill_buffer.data.dead := false; endif;
  if fill.valid & !fill.fault then fill.data.dead := false; endif;
  if response_valid & !response_fault then response_data.dead := false; endif;
  for slot: Slot do
    if walks[slot].busy then
      walks[slot].dead_small := false;
      walks[slot].dead_large := false;
    endif;
    if orphans[slot].busy then
      orphans[slot].dead_small := false;
      orphans[slot].dead_large := false;
    endif;
  end;
end;

-- CORE RESET
-- Port, walker and source end every open transfer when rst_n falls. The block
-- may still complete transfers on the next two edges (the window), then resets
-- every table and message inside it and clears the arrays.
rule "rst_n falls"
  CORE_RESET & reset_state = RUNNING & quiet = BUSY_PORTS
==>
begin
  reset_state := RESET_WINDOW;
  for id: Id do
    lookups[id].open := false;
    undefine lookups[id].key;
    undefine lookups[id].after;
  end;
  inv_open := false;
  -- an invalidate ended by the reset owes nothing
  if watch = WATCH_OPEN then
    clear_dead();
    watch := UNWATCHED;
  endif;
  for slot: Slot do
    if !WALKER_RESET & walks[slot].busy & !orphans[slot].busy then
      orphans[slot] := walks[slot];
    endif;
    clear_walk(walks[slot]);
  end;
end;

rule "reset reaches the slice"
  reset_state = RESET_WINDOW
==>
begin
  reset_state := ARRAY_CLEAR;
  reset_block();
end;

rule "array clear done, readies rise"
  reset_state = ARRAY_CLEAR
==>
begin
  clear_array();
  reset_state := RUNNING;
  end_watch_if_clean();
end;

-- QUIET ENVIRONMENT
-- The port, the source and the reset may stop for good; the walker may stall
-- its miss side or its fill side for good.
ruleset mode: Quiet do
rule "environment goes quiet"
  mode != BUSY_PORTS & quiet = BUSY_PORTS & reset_state = RUNNING
==>
begin
  quiet := mode;
  clear_dead();
  watch := WATCH_DONE;
  end_watch_if_clean();
end;
end;

-- POWER ON
startstate "after the array clear"
begin
  for id: Id do
    lookups[id].open := false;
  end;
  reset_block();
  clear_array();
  for slot: Slot do
    clear_walk(walks[slot]);
    clear_walk(orphans[slot]);
  end;
  inv_open := false;
  reset_state := RUNNING;
  watch := UNWATCHED;
  quiet := BUSY_PORTS;
end;

-- OWNERSHIP
invariant "one copy of a page in the slice"
  forall page: Page do page = EMPTY | copies(page) <= 1 endforall;

-- ORDER
invariant "one invalidate open, its inv_done only while open"
  !(inv_done & slice_inv) & ((inv_valid | slice_inv | inv_done) -> (inv_open | reset_state != RUNNING));

-- DEADLOCK
function all_done(): boolean;
begin
  return (forall id: Id do !lookups[id].open endforall)
         & !inv_open & !fill_buffer.valid & !fill.valid
         & (forall slot: Slot do !walks[slot].busy & !misses[slot].valid endforall);
end;

liveness "every lookup answered, fill consumed and invalidate done"
  quiet != QUIET | all_done();

liveness "fills consumed while the miss port stalls"
  quiet != QUIET_MISS_STALL | (!fill_buffer.valid & !fill.valid & !inv_open);

liveness "misses sent while the fill port stalls"
  quiet != QUIET_FILL_STALL | (!miss_valid & forall slot: Slot do !misses[slot].valid | !misses[slot].unsent endforall);
