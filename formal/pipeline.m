-- SIZES
const
  QUEUE_DEPTH: 2;      -- oldest-first issue below is written for two entries
  RESPONSE_DEPTH: 2;

-- SLICE RULES
-- Each switch is true in every checked run, and false gives its counterexample.
  MARK_WHOLE_REGION: true;
  MARK_BUFFERED_FILLS: true;
  OWN_ENTRY_LAST: true;
  LOCK_REQUEST_HOLDS_ISSUE: true;
  CHECK_FILL_AGAINST_INV: true;

-- CONFIGURATION
-- The default runs invalidates without parity errors; a second run turns
-- parity errors and the page P1 on and invalidates off.
  INVALIDATES: true;
  PARITY_ERRORS: false;
  SMALL_PAGE_P1: false;

type
  Slot: 0..QUEUE_DEPTH-1;
  FillIndex: 0..1;
  Step: 0..3;
  Way: 0..1;
  Bad: 0..4;           -- parity error on none, 4 KB row, 2 MB row, spill way 0, spill way 1

  -- K0 and K1 share one 2 MB region of context 0, K2 is context 1
  Key: enum { K0, K1, K2 };
  -- P0 and P1 share main row M0; the 2 MB page R of K0/K1 and Q of K2 share M1
  Page: enum { EMPTY, P0, P1, R, Q };
  MainRow: enum { M0, M1 };
  SpillRow: enum { S0, S1 };
  -- by address of K1 mirrors K0, by address of K2 and by context 0 add no case
  InvOp: enum { ADDR_K0, CTX_C1, ALL };
  WalkResult: enum { SIZE_4K, SIZE_2M, FAULT };

  EntryState: enum { FREE, READY, ISSUED, WAITING };
  OpKind: enum { NO_OP, LOOKUP, ANSWER };
  FillPhase: enum { QUEUED, LOCKED, ANSWERING };
  LockOwner: enum { UNLOCKED, FILL_SEQ, INV_SEQ, PARITY_SEQ };
  InvState: enum { INV_IDLE, INV_WAITING, INV_ACTIVE };
  Quiet: enum { BUSY_PORTS, QUIET, QUIET_MISS_STALL, QUIET_FILL_STALL };
  Watch: enum { UNWATCHED, WATCH_OPEN, WATCH_DONE };

  Translation: record
    page: Page;
    dead: boolean;     -- the watched invalidate covered it after the walker read it
  end;

  QueueEntry: record
    state: EntryState;
    key: Key;
    slot: Slot;        -- miss slot while waiting
    after: boolean;    -- reached the lane after the watched invalidate's inv_done
  end;

  MissEntry: record
    valid: boolean;
    key: Key;
    marked: boolean;
    unsent: boolean;
    filled: boolean;   -- fill accepted into the fill buffer
  end;

  Walk: record
    busy: boolean;
    key: Key;
    dead_small: boolean;
    dead_large: boolean;
  end;

  FillEntry: record
    valid: boolean;
    slot: Slot;
    key: Key;
    fault: boolean;
    data: Translation;
    phase: FillPhase;
  end;

  SliceState: record
    lane_valid: boolean;
    lane_key: Key;
    lane_after: boolean;
    queue: array [Slot] of QueueEntry;
    oldest: Slot;
    pipe_kind: OpKind;
    pipe_entry: Slot;
    responses: 0..RESPONSE_DEPTH;
    misses: array [Slot] of MissEntry;
    walks: array [Slot] of Walk;
    fills: array [FillIndex] of FillEntry;
    lock: LockOwner;
    step: Step;
    victim: Translation;
    inv_state: InvState;
    inv_op: InvOp;
    parity_pending: boolean;
    parity_in_main: boolean;
    parity_main_row: MainRow;
    parity_spill_row: SpillRow;
    parity_way: Way;
    main: array [MainRow] of Translation;
    spill: array [SpillRow] of array [Way] of Translation;
    toggle: Way;
    watch: Watch;
    lock_wait: 0..2;
    quiet: Quiet;
    inv_input: boolean;          -- pins for the next edge
    inv_input_op: InvOp;
    inv_input_watched: boolean;
    fill_input: boolean;
    fill_input_slot: Slot;
    fill_input_result: WalkResult;
    parity_input: Bad;
  end;

var
  slice: SliceState;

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

function key_spill_row(key: Key): SpillRow;
begin
  if key = K2 then return S1; endif;
  return S0;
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

-- a by-address invalidate marks every miss of its context and 2 MB region
function inv_marks(op: InvOp; key: Key): boolean;
begin
  if op = ALL then return true; endif;
  if op = CTX_C1 then return key = K2; endif;
  if !MARK_WHOLE_REGION then return key = K0; endif;
  return key != K2;
end;

function copies(var state: SliceState; page: Page): 0..6;
var count: 0..6;
begin
  count := 0;
  for row: MainRow do
    if state.main[row].page = page then count := count + 1; endif;
  end;
  for row: SpillRow do
    for way: Way do
      if state.spill[row][way].page = page then count := count + 1; endif;
    end;
  end;
  return count;
end;

-- QUEUE ENTRY PROCEDURES
procedure free_entry(entry: Slot);
begin
  slice.queue[entry].state := FREE;
  undefine slice.queue[entry].key;
  undefine slice.queue[entry].slot;
  undefine slice.queue[entry].after;
end;

procedure answer(var old: SliceState; entry: Slot; data: Translation; fault: boolean);
begin
  if !fault then
    assert covers(data.page, old.queue[entry].key) "translation of another page returned";
    assert !(data.dead & old.queue[entry].after) "stale translation returned after inv_done";
  endif;
  slice.responses := slice.responses + 1;
  free_entry(entry);
end;

procedure clear_miss(slot: Slot);
begin
  slice.misses[slot].valid := false;
  undefine slice.misses[slot].key;
  undefine slice.misses[slot].marked;
  undefine slice.misses[slot].unsent;
  undefine slice.misses[slot].filled;
end;

procedure clear_fill(index: FillIndex);
begin
  slice.fills[index].valid := false;
  undefine slice.fills[index].slot;
  undefine slice.fills[index].key;
  undefine slice.fills[index].fault;
  undefine slice.fills[index].data;
  undefine slice.fills[index].phase;
end;

procedure record_parity(in_main: boolean; row: MainRow; spill_row: SpillRow; way: Way);
begin
  slice.parity_pending := true;
  slice.parity_in_main := in_main;
  if in_main then
    slice.parity_main_row := row;
  else
    slice.parity_spill_row := spill_row;
    slice.parity_way := way;
  endif;
end;

-- HIT RESULT
procedure hit_result(var old: SliceState; bad: Bad);
var entry: Slot; key: Key; found: boolean; data: Translation;
    row: SpillRow; replay: boolean; merged: boolean;
begin
  entry := old.pipe_entry;
  key := old.queue[entry].key;
  found := false;
  row := key_spill_row(key);

  -- probes in priority order
  if bad = 1 then
    record_parity(true, small_row_of(key), row, 0);
  elsif covers(old.main[small_row_of(key)].page, key) then
    found := true;
    data := old.main[small_row_of(key)];
  endif;
  if key != K2 then
    if bad = 2 then
      record_parity(true, M1, row, 0);
    elsif !found & covers(old.main[M1].page, key) then
      found := true;
      data := old.main[M1];
    endif;
  endif;
  for way: Way do
    if bad = 3 + way then
      record_parity(false, M0, row, way);
    elsif !found & covers(old.spill[row][way].page, key) then
      found := true;
      data := old.spill[row][way];
    endif;
  end;

  if found then
    answer(old, entry, data, false);
    return;
  endif;

  -- miss: replay while a fill of the same 2 MB region waits, else merge or new miss
  replay := exists f: FillIndex do
              old.fills[f].valid & same_region(old.fills[f].key, key)
            endexists;
  if replay then
    slice.queue[entry].state := READY;
    return;
  endif;
  merged := false;
  for slot: Slot do
    if !merged & old.misses[slot].valid & !old.misses[slot].marked
       & !old.misses[slot].filled & old.misses[slot].key = key then
      merged := true;
      slice.queue[entry].state := WAITING;
      slice.queue[entry].slot := slot;
    endif;
  end;
  if !merged then
    assert !old.misses[entry].valid "slot already holds an outstanding miss";
    slice.misses[entry].valid := true;
    slice.misses[entry].key := key;
    slice.misses[entry].marked := false;
    slice.misses[entry].unsent := true;
    slice.misses[entry].filled := false;
    slice.queue[entry].state := WAITING;
    slice.queue[entry].slot := entry;
  endif;
end;

-- LOCKED SEQUENCES
procedure release_lock();
begin
  slice.lock := UNLOCKED;
  undefine slice.step;
  undefine slice.victim;
end;

procedure insert_victim(row: SpillRow; victim: Translation);
begin
  if slice.spill[row][0].page = EMPTY then
    slice.spill[row][0] := victim;
  elsif slice.spill[row][1].page = EMPTY then
    slice.spill[row][1] := victim;
  else
    slice.spill[row][slice.toggle] := victim;
    slice.toggle := 1 - slice.toggle;
  endif;
end;

function covered_by_active_inv(var old: SliceState; page: Page): boolean;
begin
  return CHECK_FILL_AGAINST_INV & old.inv_state != INV_IDLE & inv_covers(old.inv_op, page);
end;

procedure fill_step(var old: SliceState; step: Step);
var fill: FillEntry; victim: Translation; row: SpillRow; move: boolean;
begin
  fill := old.fills[0];
  if step = 0 then
    -- read target row and the new page's spill row
    slice.victim := old.main[main_row_of(fill.data.page)];
    slice.step := 1;
  elsif step = 1 then
    if old.misses[fill.slot].marked | covered_by_active_inv(old, fill.data.page) then
      release_lock();
      slice.fills[0].phase := ANSWERING;
      return;
    endif;
    victim := old.victim;
    row := spill_row_of(fill.data.page);
    slice.main[main_row_of(fill.data.page)] := fill.data;
    for way: Way do
      if old.spill[row][way].page = fill.data.page then
        slice.spill[row][way].page := EMPTY;
        slice.spill[row][way].dead := false;
      endif;
    end;
    move := victim.page != EMPTY & victim.page != fill.data.page
            & !covered_by_active_inv(old, victim.page);
    if move & spill_row_of(victim.page) = row then
      insert_victim(row, victim);
      move := false;
    endif;
    if move then
      slice.step := 2;
    else
      release_lock();
      slice.fills[0].phase := ANSWERING;
    endif;
  elsif step = 2 then
    -- read the victim's own spill row
    slice.step := 3;
  else
    victim := old.victim;
    if !covered_by_active_inv(old, victim.page) then
      insert_victim(spill_row_of(victim.page), victim);
    endif;
    release_lock();
    slice.fills[0].phase := ANSWERING;
  endif;
end;

procedure clear_covered_main(var old: SliceState; row: MainRow);
begin
  if inv_covers(old.inv_op, old.main[row].page) then
    slice.main[row].page := EMPTY;
    slice.main[row].dead := false;
  endif;
end;

procedure clear_covered_spill(var old: SliceState; row: SpillRow);
begin
  for way: Way do
    if inv_covers(old.inv_op, old.spill[row][way].page) then
      slice.spill[row][way].page := EMPTY;
      slice.spill[row][way].dead := false;
    endif;
  end;
end;

procedure finish_inv();
begin
  release_lock();
  slice.inv_state := INV_IDLE;
  undefine slice.inv_op;
  if slice.watch = WATCH_OPEN then
    slice.watch := WATCH_DONE;
  endif;
end;

-- A probe reads three bank rows and the spill row, then writes. A walk takes
-- one step for the main rows and one for the spill rows here, since under the
-- lock no other unit sees the array between its rows.
procedure inv_step(var old: SliceState; step: Step);
begin
  if step = 0 then
    if old.inv_op != ADDR_K0 then
      for row: MainRow do clear_covered_main(old, row); end;
    endif;
    slice.step := 1;
  else
    if old.inv_op = ADDR_K0 then
      for row: MainRow do clear_covered_main(old, row); end;
    endif;
    for row: SpillRow do clear_covered_spill(old, row); end;
    finish_inv();
  endif;
end;

procedure parity_step(var old: SliceState; step: Step);
begin
  if old.parity_in_main then
    slice.main[old.parity_main_row].page := EMPTY;
    slice.main[old.parity_main_row].dead := false;
  elsif step = 0 then
    -- read the row under the lock, then clear the way
    slice.step := 1;
    return;
  else
    slice.spill[old.parity_spill_row][old.parity_way].page := EMPTY;
    slice.spill[old.parity_spill_row][old.parity_way].dead := false;
  endif;
  release_lock();
  slice.parity_pending := false;
  undefine slice.parity_in_main;
  undefine slice.parity_main_row;
  undefine slice.parity_spill_row;
  undefine slice.parity_way;
end;

procedure sequence_step(var old: SliceState; owner: LockOwner; step: Step);
begin
  assert old.pipe_kind != LOOKUP "locked sequence with a lookup between issue and hit result";
  if owner = FILL_SEQ then
    fill_step(old, step);
  elsif owner = INV_SEQ then
    inv_step(old, step);
  else
    parity_step(old, step);
  endif;
end;

-- INVALIDATE GHOST
-- One invalidate, chosen freely, is watched. A walk reads its page table entry
-- when the miss is sent, so every copy that exists when the watched invalidate
-- is accepted, and that it covers, holds the old translation.
procedure kill(var data: Translation; op: InvOp);
begin
  if inv_covers(op, data.page) then
    data.dead := true;
  endif;
end;

procedure kill_all(op: InvOp);
begin
  for row: MainRow do kill(slice.main[row], op); end;
  for row: SpillRow do
    for way: Way do kill(slice.spill[row][way], op); end;
  end;
  for index: FillIndex do
    if slice.fills[index].valid & !slice.fills[index].fault then
      kill(slice.fills[index].data, op);
    endif;
  end;
  if slice.lock = FILL_SEQ then
    kill(slice.victim, op);
  endif;
  for slot: Slot do
    if slice.walks[slot].busy then
      if inv_covers(op, walk_page(slice.walks[slot].key, SIZE_4K)) then
        slice.walks[slot].dead_small := true;
      endif;
      if slice.walks[slot].key != K2 & inv_covers(op, R) then
        slice.walks[slot].dead_large := true;
      endif;
    endif;
  end;
end;

function any_dead(var state: SliceState): boolean;
begin
  return (exists row: MainRow do state.main[row].dead endexists)
         | (exists row: SpillRow do exists way: Way do state.spill[row][way].dead endexists endexists)
         | (exists index: FillIndex do
              state.fills[index].valid & !state.fills[index].fault & state.fills[index].data.dead
            endexists)
         | (state.lock = FILL_SEQ & state.victim.dead)
         | (exists slot: Slot do
              state.walks[slot].busy & (state.walks[slot].dead_small | state.walks[slot].dead_large)
            endexists);
end;

-- Once no old copy is left the watch can end, which merges states.
procedure end_watch();
begin
  slice.watch := UNWATCHED;
  for e: Slot do
    if slice.queue[e].state != FREE then
      slice.queue[e].after := false;
    endif;
  end;
  if slice.lane_valid then
    slice.lane_after := false;
  endif;
end;

-- CLOCK
function free_entries(var state: SliceState): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for entry: Slot do
    if state.queue[entry].state = FREE then count := count + 1; endif;
  end;
  return count;
end;

function fill_installs(var state: SliceState): boolean;
begin
  return state.fills[0].valid & state.fills[0].phase = QUEUED
         & !state.fills[0].fault & !state.misses[state.fills[0].slot].marked;
end;

ruleset arrive: 0..3; response_taken: boolean; miss_taken: boolean do
rule "clock"
  (arrive = 0 | (slice.quiet = BUSY_PORTS & free_entries(slice) > (slice.lane_valid ? 1 : 0)))
  & (slice.quiet = BUSY_PORTS
     ? (!response_taken | slice.responses > 0)
     : response_taken = (slice.responses > 0))
  & (miss_taken
     ? (slice.quiet != QUIET_MISS_STALL
        & exists m: Slot do slice.misses[m].valid & slice.misses[m].unsent endexists)
     : (slice.quiet != QUIET & slice.quiet != QUIET_FILL_STALL
        | !exists m: Slot do slice.misses[m].valid & slice.misses[m].unsent endexists))
==>
var old: SliceState;
    bad: Bad; fill_slot: Slot; fill_result: WalkResult; inv_op: InvOp;
    request: boolean; owner: LockOwner; taken: boolean; issued: boolean;
    room: boolean; entry: Slot; found: boolean; lane_entry: Slot;
    head_slot: Slot; index: FillIndex; sent: boolean;
    key: Key; result_page: Page; last_answer: boolean;
begin
  old := slice;
  bad := old.parity_input;
  slice.parity_input := 0;
  last_answer := false;

  -- hit result stage
  if old.pipe_kind = LOOKUP then
    hit_result(old, bad);
  elsif old.pipe_kind = ANSWER then
    answer(old, old.pipe_entry, old.fills[0].data, old.fills[0].fault);
    last_answer := !exists e: Slot do
                     old.queue[e].state = WAITING & old.queue[e].slot = old.fills[0].slot
                   endexists;
  endif;
  slice.pipe_kind := NO_OP;
  undefine slice.pipe_entry;

  -- lane register into the queue
  if old.lane_valid then
    found := false;
    for e: Slot do
      if !found & old.queue[e].state = FREE then
        found := true;
        lane_entry := e;
      endif;
    end;
    assert found "lane request without a free queue entry";
    slice.queue[lane_entry].state := READY;
    slice.queue[lane_entry].key := old.lane_key;
    undefine slice.queue[lane_entry].slot;
    slice.queue[lane_entry].after := old.lane_after;
  endif;

  -- issue: locked sequencer, answers, oldest ready entry, lane bypass
  request := old.inv_state = INV_WAITING | fill_installs(old) | old.parity_pending;
  taken := false;
  issued := false;
  if old.lock != UNLOCKED then
    sequence_step(old, old.lock, old.step);
  elsif request & old.pipe_kind = NO_OP then
    if old.inv_state = INV_WAITING then
      owner := INV_SEQ;
      slice.inv_state := INV_ACTIVE;
    elsif fill_installs(old) then
      owner := FILL_SEQ;
      slice.fills[0].phase := LOCKED;
    else
      owner := PARITY_SEQ;
    endif;
    slice.lock := owner;
    taken := true;
    sequence_step(old, owner, 0);
  elsif !(request & LOCK_REQUEST_HOLDS_ISSUE) then
    room := old.responses + (old.pipe_kind = NO_OP ? 0 : 1) < RESPONSE_DEPTH;
    if room & old.fills[0].valid & old.fills[0].phase = ANSWERING then
      head_slot := old.fills[0].slot;
      for e: Slot do
        if old.queue[e].state = WAITING & old.queue[e].slot = head_slot then
          if !issued | (OWN_ENTRY_LAST & entry = head_slot) then
            entry := e;
            issued := true;
          endif;
        endif;
      end;
      if issued then
        slice.queue[entry].state := ISSUED;
        slice.pipe_kind := ANSWER;
        slice.pipe_entry := entry;
      endif;
    endif;
    if room & !issued then
      if old.queue[0].state = READY & old.queue[1].state = READY then
        entry := old.oldest;
        issued := true;
      elsif old.queue[0].state = READY | old.queue[1].state = READY then
        entry := old.queue[0].state = READY ? 0 : 1;
        issued := true;
      elsif old.lane_valid then
        entry := lane_entry;
        issued := true;
      endif;
      if issued then
        slice.queue[entry].state := ISSUED;
        slice.pipe_kind := LOOKUP;
        slice.pipe_entry := entry;
      endif;
    endif;
  endif;
  if request & old.lock = UNLOCKED & !taken then
    slice.lock_wait := old.lock_wait + 1;
  else
    slice.lock_wait := 0;
  endif;

  -- fill buffer: unwritten fills go straight to answers, and the slot is
  -- released on the edge that registers its last answer
  if old.fills[0].valid then
    head_slot := old.fills[0].slot;
    if old.fills[0].phase = QUEUED
       & (old.fills[0].fault | old.misses[head_slot].marked) then
      slice.fills[0].phase := ANSWERING;
    endif;
    if last_answer then
      clear_miss(head_slot);
      slice.fills[0] := slice.fills[1];
      clear_fill(1);
    endif;
  endif;

  -- response port
  if response_taken then
    slice.responses := slice.responses - 1;
  endif;

  -- miss port
  if miss_taken then
    sent := false;
    for m: Slot do
      if !sent & old.misses[m].valid & old.misses[m].unsent then
        sent := true;
        assert !old.walks[m].busy "walker holds a walk for the slot already";
        slice.misses[m].unsent := false;
        slice.walks[m].busy := true;
        slice.walks[m].key := old.misses[m].key;
        slice.walks[m].dead_small := false;
        slice.walks[m].dead_large := false;
      endif;
    end;
  endif;

  -- fill port
  if old.fill_input then
    fill_slot := old.fill_input_slot;
    fill_result := old.fill_input_result;
    slice.fill_input := false;
    undefine slice.fill_input_slot;
    undefine slice.fill_input_result;
    key := old.walks[fill_slot].key;
    assert old.misses[fill_slot].valid & !old.misses[fill_slot].filled
           & old.misses[fill_slot].key = key "fill for a slot without its miss";
    result_page := walk_page(key, fill_result);
    index := slice.fills[0].valid ? 1 : 0;
    slice.fills[index].valid := true;
    slice.fills[index].slot := fill_slot;
    slice.fills[index].key := key;
    slice.fills[index].fault := fill_result = FAULT;
    slice.fills[index].phase := QUEUED;
    if fill_result = FAULT then
      undefine slice.fills[index].data;
    else
      slice.fills[index].data.page := result_page;
      slice.fills[index].data.dead := fill_result = SIZE_2M
                                      ? old.walks[fill_slot].dead_large
                                      : old.walks[fill_slot].dead_small;
    endif;
    slice.misses[fill_slot].filled := true;
    slice.walks[fill_slot].busy := false;
    undefine slice.walks[fill_slot].key;
    undefine slice.walks[fill_slot].dead_small;
    undefine slice.walks[fill_slot].dead_large;
  endif;

  -- invalidate accepted: mark misses
  if old.inv_input then
    inv_op := old.inv_input_op;
    slice.inv_input := false;
    undefine slice.inv_input_op;
    slice.inv_state := INV_WAITING;
    slice.inv_op := inv_op;
    for m: Slot do
      if old.misses[m].valid & slice.misses[m].valid
         & (MARK_BUFFERED_FILLS | !old.misses[m].filled)
         & inv_marks(inv_op, old.misses[m].key) then
        slice.misses[m].marked := true;
      endif;
    end;
    if old.inv_input_watched then
      slice.watch := WATCH_OPEN;
      kill_all(inv_op);
    endif;
    undefine slice.inv_input_watched;
  endif;

  -- new lane request
  if arrive != 0 then
    slice.lane_valid := true;
    slice.lane_key := arrive = 1 ? K0 : (arrive = 2 ? K1 : K2);
    slice.lane_after := slice.watch = WATCH_DONE;
  else
    slice.lane_valid := false;
    undefine slice.lane_key;
    undefine slice.lane_after;
  endif;

  if slice.watch = WATCH_DONE & !any_dead(slice) then
    end_watch();
  endif;

  -- age order of the two entries
  if slice.queue[0].state = FREE & slice.queue[1].state = FREE then
    undefine slice.oldest;
  elsif slice.queue[0].state = FREE then
    slice.oldest := 1;
  elsif slice.queue[1].state = FREE then
    slice.oldest := 0;
  elsif old.lane_valid then
    slice.oldest := 1 - lane_entry;
  endif;
end;
end;

-- INPUTS FOR THE NEXT EDGE
-- Set apart from the clock rule to keep its choices few.
ruleset op: InvOp; watched: boolean do
rule "invalidate arrives"
  INVALIDATES & slice.quiet = BUSY_PORTS & !slice.inv_input & slice.inv_state = INV_IDLE
  & (!watched | slice.watch = UNWATCHED)
==>
begin
  slice.inv_input := true;
  slice.inv_input_op := op;
  slice.inv_input_watched := watched;
end;
end;

ruleset slot: Slot; result: WalkResult do
rule "fill arrives"
  !slice.fill_input & slice.quiet != QUIET_FILL_STALL & slice.walks[slot].busy
  & !slice.fills[1].valid & (result != SIZE_2M | slice.walks[slot].key != K2)
  & (result != SIZE_4K | slice.walks[slot].key != K1 | SMALL_PAGE_P1)
==>
begin
  slice.fill_input := true;
  slice.fill_input_slot := slot;
  slice.fill_input_result := result;
end;
end;

ruleset bad: 1..4 do
rule "parity error on a probed entry"
  PARITY_ERRORS & slice.quiet = BUSY_PORTS & slice.parity_input = 0 & slice.pipe_kind = LOOKUP & !slice.parity_pending
  & (bad != 2 | slice.queue[slice.pipe_entry].key != K2)
==>
begin
  slice.parity_input := bad;
end;
end;

-- QUIET ENVIRONMENT
-- From any state the lookup and invalidate sources may stop for good, with the
-- response and miss ports ready from then on. The miss port or the fill port
-- may stall for good instead, to show that neither waits for the other. The
-- invalidate ghost is dropped, which merges the quiet states.
procedure drop_ghost();
begin
  for row: MainRow do slice.main[row].dead := false; end;
  for row: SpillRow do
    for way: Way do slice.spill[row][way].dead := false; end;
  end;
  for index: FillIndex do
    if slice.fills[index].valid & !slice.fills[index].fault then
      slice.fills[index].data.dead := false;
    endif;
  end;
  if slice.lock = FILL_SEQ then
    slice.victim.dead := false;
  endif;
  for slot: Slot do
    if slice.walks[slot].busy then
      slice.walks[slot].dead_small := false;
      slice.walks[slot].dead_large := false;
    endif;
  end;
  end_watch();
end;

ruleset mode: Quiet do
rule "environment goes quiet"
  mode != BUSY_PORTS & slice.quiet = BUSY_PORTS
  & !slice.inv_input & !slice.fill_input & slice.parity_input = 0
==>
begin
  slice.quiet := mode;
  drop_ghost();
end;
end;

-- RESET STATE
startstate "array cleared"
begin
  undefine slice;
  slice.lane_valid := false;
  for e: Slot do
    slice.queue[e].state := FREE;
    slice.misses[e].valid := false;
    slice.walks[e].busy := false;
  end;
  slice.pipe_kind := NO_OP;
  slice.responses := 0;
  for f: FillIndex do
    slice.fills[f].valid := false;
  end;
  slice.lock := UNLOCKED;
  slice.inv_state := INV_IDLE;
  slice.parity_pending := false;
  for row: MainRow do
    slice.main[row].page := EMPTY;
    slice.main[row].dead := false;
  end;
  for row: SpillRow do
    for way: Way do
      slice.spill[row][way].page := EMPTY;
      slice.spill[row][way].dead := false;
    end;
  end;
  slice.toggle := 0;
  slice.watch := UNWATCHED;
  slice.lock_wait := 0;
  slice.quiet := BUSY_PORTS;
  slice.inv_input := false;
  slice.fill_input := false;
  slice.parity_input := 0;
end;

-- OWNERSHIP
invariant "one copy of a page in the slice"
  forall page: Page do page = EMPTY | copies(slice, page) <= 1 endforall;

-- ORDER
-- DEADLOCK
invariant "locked sequence waits at most one cycle for the drain"
  slice.lock_wait <= 1;

function slice_idle(var state: SliceState): boolean;
begin
  return !state.lane_valid
         & (forall e: Slot do state.queue[e].state = FREE endforall)
         & (forall m: Slot do !state.misses[m].valid endforall)
         & !state.fills[0].valid & state.inv_state = INV_IDLE
         & state.responses = 0 & state.lock = UNLOCKED;
end;

-- Every lookup is answered, every fill consumed and every invalidate done.
liveness "slice drains"
  slice.quiet != QUIET | slice_idle(slice);

liveness "fills consumed while the miss port stalls"
  slice.quiet != QUIET_MISS_STALL | (!slice.fills[0].valid & slice.inv_state = INV_IDLE);

liveness "misses sent while the fill port stalls"
  slice.quiet != QUIET_FILL_STALL
  | forall m: Slot do !slice.misses[m].valid | !slice.misses[m].unsent endforall;
