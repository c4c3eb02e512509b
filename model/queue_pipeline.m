-- ============================================================================
-- queue_pipeline.m    Cycle model of the write queue and lookups
-- ============================================================================

const
  ENTRY_COUNT  : 3;
  WRITE_PORTS  : 3;
  SLOT_COUNT   : 2;
  TAG_COUNT    : 5;
  VECTOR_DELAY : 5;
  SWEEP_CYCLES : 2;
  WAIT_LIMIT   : ENTRY_COUNT - 1;

  -- Fill inputs 0 and 1 are lines to that slot
  FILL_IDLE    : SLOT_COUNT;
  FILL_CLEAR   : SLOT_COUNT + 1;
  FILL_SET     : SLOT_COUNT + 2;

  -- Lookup slots 2 and 3 lie in banks 0 and 1 and never get a fill
  LOOKUP_IDLE  : 2 * SLOT_COUNT;

type
  Slot       : 0..SLOT_COUNT - 1;
  LookupSlot : 0..2 * SLOT_COUNT - 1;
  Bank       : 0..1;
  Tag        : 0..TAG_COUNT - 1;
  EntryIndex : 0..ENTRY_COUNT - 1;
  EntryCount : 0..ENTRY_COUNT;
  Delay      : 0..VECTOR_DELAY;
  Waits      : 0..WAIT_LIMIT;
  FillInput  : 0..FILL_SET;
  LookInput  : 0..LOOKUP_IDLE;

  Entry : record
    chosen  : boolean;
    written : boolean;
    slot    : Slot;
    tag     : Tag;
    delay   : Delay;
    waits   : Waits;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  sweep      : 0..SWEEP_CYCLES;
  enable     : boolean;
  fill_ready : boolean;

  f0_valid   : boolean;
  f0_slot    : Slot;
  f0_tag     : Tag;

  -- Entries are kept in age order, oldest at index 0
  entries    : array [EntryIndex] of Entry;
  used       : EntryCount;
  w1_count   : 0..WRITE_PORTS;

  l0_valid   : boolean;
  l0_slot    : LookupSlot;
  l1_valid   : boolean;
  l1_slot    : LookupSlot;
  l1_read    : boolean;
  l1_expect  : Tag;

  -- Last line accepted, written and committed, per slot
  accepted   : array [Slot] of Tag;
  store      : array [Slot] of Tag;
  committed  : array [Slot] of Tag;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(slot : LookupSlot) : Bank;
begin
  return slot % 2;
end;

function filled(slot : LookupSlot) : boolean;
begin
  return slot < SLOT_COUNT;
end;

function in_flight(slot : LookupSlot) : boolean;
begin
  if !filled(slot) then
    return false;
  end;
  if f0_valid & f0_slot = slot then
    return true;
  end;
  for i : EntryIndex do
    if i < used & entries[i].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function written_waiting(slot : Slot) : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for i : EntryIndex do
    if i < used & entries[i].slot = slot & entries[i].written then
      count := count + 1;
    end;
  end;
  return count;
end;

function outstanding(slot : Slot) : 0..ENTRY_COUNT + 1;
var count : 0..ENTRY_COUNT + 1;
begin
  count := 0;
  if f0_valid & f0_slot = slot then
    count := count + 1;
  end;
  for i : EntryIndex do
    if i < used & entries[i].slot = slot then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure remove_entry(index : EntryIndex);
begin
  for i : EntryIndex do
    if i >= index & i + 1 < used then
      entries[i] := entries[i + 1];
    end;
  end;
  used := used - 1;
  undefine entries[used];
end;

-- Rotate each slot's tags so that its committed line is tag 0. Only
-- differences within a slot are compared, so this loses nothing.
procedure normalize();
var base : Tag;
begin
  for s : Slot do
    base := committed[s];
    for i : EntryIndex do
      if i < used & entries[i].slot = s then
        entries[i].tag := (entries[i].tag + TAG_COUNT - base) % TAG_COUNT;
      end;
    end;
    if f0_valid & f0_slot = s then
      f0_tag := (f0_tag + TAG_COUNT - base) % TAG_COUNT;
    end;
    if l1_valid & l1_read & l1_slot = s then
      l1_expect := (l1_expect + TAG_COUNT - base) % TAG_COUNT;
    end;
    accepted[s] := (accepted[s] + TAG_COUNT - base) % TAG_COUNT;
    store[s] := (store[s] + TAG_COUNT - base) % TAG_COUNT;
    committed[s] := 0;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  sweep := SWEEP_CYCLES;
  enable := true;
  fill_ready := false;
  f0_valid := false;
  undefine f0_slot;
  undefine f0_tag;
  undefine entries;
  used := 0;
  w1_count := 0;
  l0_valid := false;
  undefine l0_slot;
  l1_valid := false;
  undefine l1_slot;
  undefine l1_read;
  undefine l1_expect;
  for s : Slot do
    accepted[s] := 0;
  end;
  undefine store;
  undefine committed;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset fill_in : FillInput; look_in : LookInput do
rule "edge"
  true
==>
var
  hit        : boolean;
  claim      : boolean;
  take_bank  : Bank;
  expect     : Tag;
  commit     : 0..ENTRY_COUNT;
  in_w1      : 0..ENTRY_COUNT;
  pick       : array [EntryIndex] of boolean;
  picks      : 0..WRITE_PORTS;
  seen       : array [Bank] of boolean;
  written_on : array [Bank] of boolean;
  ready_sum  : -2..ENTRY_COUNT + 1;
  accepting  : boolean;
  line_in_f0 : boolean;
  free_now   : EntryCount;
  commit_now : boolean;
begin

  -- L0 status
  hit := false;
  undefine take_bank;
  undefine expect;
  if l0_valid then
    take_bank := bank_of(l0_slot);
    if sweep = 0 & filled(l0_slot) then
      assert in_flight(l0_slot) = (accepted[l0_slot] != committed[l0_slot])
        "in-flight match disagrees with accepted and committed lines";
    end;
    hit := !in_flight(l0_slot) & enable & sweep = 0;
    if hit & filled(l0_slot) then
      expect := accepted[l0_slot];
    end;
  end;
  claim := hit;

  -- Oldest chosen entry commits, and W1 holds the lines chosen last cycle
  commit := ENTRY_COUNT;
  in_w1 := 0;
  for b : Bank do
    written_on[b] := false;
  end;
  for i : EntryIndex do
    if i < used & entries[i].chosen then
      if commit = ENTRY_COUNT then
        commit := i;
      end;
      if !entries[i].written then
        in_w1 := in_w1 + 1;
        assert !written_on[bank_of(entries[i].slot)]
          "two writes on one bank at one edge";
        written_on[bank_of(entries[i].slot)] := true;
      end;
    end;
  end;
  assert in_w1 = w1_count "W1 and chosen entries disagree";

  -- Macro read
  if l1_valid & l1_read then
    assert sweep = 0 "read during the sweep";
    assert !written_on[bank_of(l1_slot)] "read and write on one bank at one edge";
    if filled(l1_slot) then
      assert store[l1_slot] = l1_expect "hit returned a stale line";
    end;
  end;

  -- Write choice, the head of every bank that the L0 lookup leaves free
  picks := 0;
  for b : Bank do
    seen[b] := false;
  end;
  for i : EntryIndex do
    pick[i] := false;
    if i < used & !entries[i].chosen then
      if entries[i].delay = 0
         & !seen[bank_of(entries[i].slot)]
         & !(claim & take_bank = bank_of(entries[i].slot))
         & picks < WRITE_PORTS then
        pick[i] := true;
        picks := picks + 1;
      end;
      seen[bank_of(entries[i].slot)] := true;
    end;
  end;
  for i : EntryIndex do
    if pick[i] then
      assert !entries[i].chosen "entry chosen twice";
    end;
  end;

  -- Progress bound
  -- A cycle counts against a ready line when no hitting lookup holds its
  -- bank. The head of its bank, at least as old, is chosen in each such cycle.
  for i : EntryIndex do
    if i < used & !entries[i].chosen & entries[i].delay = 0 & !pick[i]
       & !(hit & take_bank = bank_of(entries[i].slot)) then
      assert entries[i].waits < WAIT_LIMIT "ready line passed over too often";
      entries[i].waits := entries[i].waits + 1;
    end;
  end;

  -- Admission terms, from the state before the edge
  free_now := ENTRY_COUNT - used;
  commit_now := commit != ENTRY_COUNT;
  line_in_f0 := f0_valid;
  accepting := fill_ready & fill_in < SLOT_COUNT;

  -- Store writes from W1
  for i : EntryIndex do
    if i < used & entries[i].chosen & !entries[i].written then
      assert sweep = 0 "write during the sweep";
      assert entries[i].tag = (store[entries[i].slot] + 1) % TAG_COUNT
        "write out of acceptance order";
      store[entries[i].slot] := entries[i].tag;
      entries[i].written := true;
    end;
  end;

  -- W1 load
  w1_count := picks;
  for i : EntryIndex do
    if pick[i] then
      entries[i].chosen := true;
      entries[i].written := false;
      undefine entries[i].waits;
    end;
  end;

  -- Commit and acknowledge
  if commit != ENTRY_COUNT then
    assert entries[commit].written "commit before the write";
    assert entries[commit].tag = (committed[entries[commit].slot] + 1) % TAG_COUNT
      "commit out of acceptance order";
    committed[entries[commit].slot] := entries[commit].tag;
    remove_entry(commit);
  end;

  -- F1 to F6
  for i : EntryIndex do
    if i < used & entries[i].delay > 0 then
      entries[i].delay := entries[i].delay - 1;
    end;
  end;

  -- Allocation
  if f0_valid then
    assert used < ENTRY_COUNT "queue overflow";
    entries[used].chosen := false;
    entries[used].written := false;
    entries[used].slot := f0_slot;
    entries[used].tag := f0_tag;
    entries[used].delay := VECTOR_DELAY;
    entries[used].waits := 0;
    used := used + 1;
  end;

  -- Acceptance at F0
  f0_valid := false;
  undefine f0_slot;
  undefine f0_tag;
  if fill_ready & fill_in < SLOT_COUNT then
    accepted[fill_in] := (accepted[fill_in] + 1) % TAG_COUNT;
    f0_valid := true;
    f0_slot := fill_in;
    f0_tag := accepted[fill_in];
  elsif fill_ready & fill_in = FILL_CLEAR then
    enable := false;
  elsif fill_ready & fill_in = FILL_SET then
    enable := true;
  end;

  -- Lookup stages
  l1_valid := l0_valid;
  if l0_valid then
    l1_slot := l0_slot;
    l1_read := hit;
    if hit & filled(l0_slot) then
      l1_expect := expect;
    else
      undefine l1_expect;
    end;
  else
    undefine l1_slot;
    undefine l1_read;
    undefine l1_expect;
  end;
  l0_valid := look_in != LOOKUP_IDLE;
  if l0_valid then
    l0_slot := look_in;
  else
    undefine l0_slot;
  end;

  -- Store sweep
  if sweep > 0 then
    for s : Slot do
      store[s] := 0;
      committed[s] := 0;
    end;
    sweep := sweep - 1;
  end;

  -- Admission
  ready_sum := free_now + (commit_now ? 1 : 0) - (line_in_f0 ? 1 : 0)
               - (accepting ? 1 : 0);
  fill_ready := sweep = 0 & ready_sum >= 1;

  if sweep = 0 then
    normalize();
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "entries beyond the count are empty"
  forall i : EntryIndex do
    i >= used -> isundefined(entries[i].slot)
  end;

invariant "entries of the queue match accepted, written and committed lines"
  sweep = 0 ->
    forall s : Slot do
      (accepted[s] + TAG_COUNT - committed[s]) % TAG_COUNT = outstanding(s)
      & (store[s] + TAG_COUNT - committed[s]) % TAG_COUNT = written_waiting(s)
    end;

liveness "queue can drain"
  used = 0 & !f0_valid;

cover "queue full"
  used = ENTRY_COUNT;

cover "admission closed after the sweep"
  sweep = 0 & !fill_ready;

cover "hitting lookup holds a bank with a ready line"
  l0_valid & !in_flight(l0_slot) & enable & sweep = 0
  & exists i : EntryIndex do
      i < used & !entries[i].chosen & entries[i].delay = 0
      & bank_of(entries[i].slot) = bank_of(l0_slot)
    end;

cover "ready line at the wait limit"
  exists i : EntryIndex do
    i < used & !entries[i].chosen & entries[i].waits = WAIT_LIMIT
  end;

cover "hit on a filled slot"
  l1_valid & l1_read & filled(l1_slot);

cover "lookup of a slot in flight"
  l0_valid & sweep = 0 & in_flight(l0_slot);

cover "two writes in one cycle"
  w1_count = 2;

cover "written line waits for its commit"
  exists i : EntryIndex do
    i < used & entries[i].written
  end;

cover "lookup of a written line before its commit"
  l0_valid & filled(l0_slot)
  & exists i : EntryIndex do
      i < used & entries[i].written & entries[i].slot = l0_slot
    end;
