-- ============================================================================
-- queue_messages.m    Message model of the write queue and lookups
-- ============================================================================

const
  ENTRY_COUNT  : 3;
  SLOT_COUNT   : 2;
  TAG_COUNT    : 5;
  LOOKUP_COUNT : 2;
  NET_SIZE     : ENTRY_COUNT + 1;

type
  Slot        : 0..SLOT_COUNT - 1;
  LookupSlot  : 0..2 * SLOT_COUNT - 1;
  Bank        : 0..1;
  Tag         : 0..TAG_COUNT - 1;
  EntryIndex  : 0..ENTRY_COUNT - 1;
  EntryCount  : 0..ENTRY_COUNT;
  NetIndex    : 0..NET_SIZE - 1;
  LookupIndex : 0..LOOKUP_COUNT - 1;
  LookupCount : 0..LOOKUP_COUNT;

  EntryState  : enum { Waiting, Ready, Chosen, Written };
  MessageType : enum { Vectors, Write };
  Phase       : enum { Requested, Matched, Done };

  Entry : record
    state : EntryState;
    slot  : Slot;
    tag   : Tag;
  end;

  Message : record
    valid : boolean;
    kind  : MessageType;
    slot  : Slot;
    tag   : Tag;
  end;

  Line : record
    slot : Slot;
    tag  : Tag;
  end;

  Lookup : record
    phase  : Phase;
    slot   : LookupSlot;
    hit    : boolean;
    expect : Tag;
    data   : Tag;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  sweeping  : boolean;
  enable    : boolean;

  f0_valid  : boolean;
  f0_slot   : Slot;
  f0_tag    : Tag;

  -- Entries are kept in age order, oldest at index 0
  entries   : array [EntryIndex] of Entry;
  used      : EntryCount;

  net       : array [NetIndex] of Message;

  ack_valid : boolean;
  ack       : Line;

  lookups   : array [LookupIndex] of Lookup;
  look_count: LookupCount;
  held      : array [Bank] of LookupCount;

  -- Last line accepted, written, committed and acknowledged, per slot
  accepted  : array [Slot] of Tag;
  store     : array [Slot] of Tag;
  committed : array [Slot] of Tag;
  acked     : array [Slot] of Tag;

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

function find_entry(slot : Slot; tag : Tag) : 0..ENTRY_COUNT;
begin
  for i : EntryIndex do
    if i < used & entries[i].slot = slot & entries[i].tag = tag then
      return i;
    end;
  end;
  return ENTRY_COUNT;
end;

function chosen_on(bank : Bank) : boolean;
begin
  return exists i : EntryIndex do
    i < used & entries[i].state = Chosen & bank_of(entries[i].slot) = bank
  end;
end;

-- Head of a bank that no lookup holds and whose last write is done: its
-- oldest entry not yet chosen, when that entry is ready
function choice(bank : Bank) : 0..ENTRY_COUNT;
begin
  if held[bank] != 0 | chosen_on(bank) then
    return ENTRY_COUNT;
  end;
  for i : EntryIndex do
    if i < used & bank_of(entries[i].slot) = bank
       & (entries[i].state = Waiting | entries[i].state = Ready) then
      if entries[i].state = Ready then
        return i;
      end;
      return ENTRY_COUNT;
    end;
  end;
  return ENTRY_COUNT;
end;

-- Oldest chosen or written entry, which commits next
function oldest_chosen() : 0..ENTRY_COUNT;
begin
  for i : EntryIndex do
    if i < used & (entries[i].state = Chosen | entries[i].state = Written) then
      return i;
    end;
  end;
  return ENTRY_COUNT;
end;

function written_waiting(slot : Slot) : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for i : EntryIndex do
    if i < used & entries[i].slot = slot & entries[i].state = Written then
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

function waiting_acks(slot : Slot) : 0..1;
begin
  return (ack_valid & ack.slot = slot) ? 1 : 0;
end;

procedure send(kind : MessageType; slot : Slot; tag : Tag);
begin
  for n : NetIndex do
    if !net[n].valid then
      net[n].valid := true;
      net[n].kind := kind;
      net[n].slot := slot;
      net[n].tag := tag;
      return;
    end;
  end;
  error "network full";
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

procedure pop_lookup();
begin
  for i : LookupIndex do
    if i + 1 < look_count then
      lookups[i] := lookups[i + 1];
    end;
  end;
  look_count := look_count - 1;
  undefine lookups[look_count];
end;

-- Rotate each slot's tags so that its last acknowledged line is tag 0
procedure normalize();
var base : Tag;
begin
  if sweeping then
    return;
  end;
  for s : Slot do
    base := acked[s];
    for i : EntryIndex do
      if i < used & entries[i].slot = s then
        entries[i].tag := (entries[i].tag + TAG_COUNT - base) % TAG_COUNT;
      end;
    end;
    for n : NetIndex do
      if net[n].valid & net[n].slot = s then
        net[n].tag := (net[n].tag + TAG_COUNT - base) % TAG_COUNT;
      end;
    end;
    for i : LookupIndex do
      if i < look_count & lookups[i].slot = s
         & lookups[i].phase != Requested then
        if lookups[i].hit then
          lookups[i].expect := (lookups[i].expect + TAG_COUNT - base) % TAG_COUNT;
          if lookups[i].phase = Done then
            lookups[i].data := (lookups[i].data + TAG_COUNT - base) % TAG_COUNT;
          end;
        end;
      end;
    end;
    if f0_valid & f0_slot = s then
      f0_tag := (f0_tag + TAG_COUNT - base) % TAG_COUNT;
    end;
    if ack_valid & ack.slot = s then
      ack.tag := (ack.tag + TAG_COUNT - base) % TAG_COUNT;
    end;
    accepted[s] := (accepted[s] + TAG_COUNT - base) % TAG_COUNT;
    store[s] := (store[s] + TAG_COUNT - base) % TAG_COUNT;
    committed[s] := (committed[s] + TAG_COUNT - base) % TAG_COUNT;
    acked[s] := 0;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  sweeping := true;
  enable := true;
  f0_valid := false;
  undefine f0_slot;
  undefine f0_tag;
  undefine entries;
  used := 0;
  for n : NetIndex do
    net[n].valid := false;
    undefine net[n].kind;
    undefine net[n].slot;
    undefine net[n].tag;
  end;
  ack_valid := false;
  undefine ack;
  undefine lookups;
  look_count := 0;
  for b : Bank do
    held[b] := 0;
  end;
  for s : Slot do
    accepted[s] := 0;
    acked[s] := 0;
  end;
  undefine store;
  undefine committed;
end;

-- ============================================================================
-- Store sweep
-- ============================================================================

rule "sweep"
  sweeping
==>
begin
  assert held[0] = 0 & held[1] = 0 "lookup holds a bank during the sweep";
  for s : Slot do
    store[s] := 0;
    committed[s] := 0;
  end;
  sweeping := false;
end;

-- ============================================================================
-- Fills
-- ============================================================================

ruleset s : Slot do
rule "accept line"
  !sweeping & !f0_valid & used < ENTRY_COUNT
==>
begin
  accepted[s] := (accepted[s] + 1) % TAG_COUNT;
  f0_valid := true;
  f0_slot := s;
  f0_tag := accepted[s];
  normalize();
end;
end;

ruleset value : boolean do
rule "accept configuration"
  !sweeping & !f0_valid & enable != value
==>
begin
  enable := value;
end;
end;

rule "allocate"
  f0_valid
==>
begin
  if used = ENTRY_COUNT then
    error "line allocated with no free entry";
  end;
  entries[used].state := Waiting;
  entries[used].slot := f0_slot;
  entries[used].tag := f0_tag;
  used := used + 1;
  send(Vectors, f0_slot, f0_tag);
  f0_valid := false;
  undefine f0_slot;
  undefine f0_tag;
end;

-- Banks are chosen in any order, so writes of both banks can be in flight
ruleset b : Bank do
rule "choose"
  !sweeping & choice(b) != ENTRY_COUNT
==>
var index : EntryIndex;
begin
  index := choice(b);
  entries[index].state := Chosen;
  send(Write, entries[index].slot, entries[index].tag);
end;
end;

ruleset n : NetIndex do
rule "deliver"
  net[n].valid
==>
var index : 0..ENTRY_COUNT;
    kind  : MessageType;
    slot  : Slot;
    tag   : Tag;
begin
  kind := net[n].kind;
  slot := net[n].slot;
  tag := net[n].tag;
  net[n].valid := false;
  undefine net[n].kind;
  undefine net[n].slot;
  undefine net[n].tag;
  index := find_entry(slot, tag);

  -- Vectors from F6
  if kind = Vectors then
    if index = ENTRY_COUNT then
      error "vectors for no entry";
    elsif entries[index].state != Waiting then
      error "vectors for an entry that is not waiting";
    end;
    entries[index].state := Ready;
  end;

  -- Write from W1
  if kind = Write then
    if index = ENTRY_COUNT then
      error "write for no entry";
    elsif entries[index].state != Chosen then
      error "write for an entry that is not chosen";
    end;
    assert tag = (store[slot] + 1) % TAG_COUNT "write out of acceptance order";
    store[slot] := tag;
    entries[index].state := Written;
  end;

  normalize();
end;
end;

-- The oldest chosen line commits once written. It waits for the previous
-- acknowledge to be taken, since the port register is seen for one cycle
-- before the next commit.
rule "commit"
  !ack_valid & oldest_chosen() != ENTRY_COUNT
  & entries[oldest_chosen()].state = Written
==>
var index : EntryIndex;
    slot  : Slot;
    tag   : Tag;
begin
  index := oldest_chosen();
  slot := entries[index].slot;
  tag := entries[index].tag;
  assert tag = (committed[slot] + 1) % TAG_COUNT "commit out of acceptance order";
  committed[slot] := tag;
  remove_entry(index);
  ack_valid := true;
  ack.slot := slot;
  ack.tag := tag;
  normalize();
end;

rule "acknowledge"
  ack_valid
==>
begin
  if ack.tag != (acked[ack.slot] + 1) % TAG_COUNT then
    error "acknowledge out of acceptance order";
  end;
  acked[ack.slot] := ack.tag;
  ack_valid := false;
  undefine ack;
  normalize();
end;

-- ============================================================================
-- Lookups
-- ============================================================================

ruleset s : LookupSlot do
rule "request"
  look_count < LOOKUP_COUNT
==>
begin
  lookups[look_count].phase := Requested;
  lookups[look_count].slot := s;
  look_count := look_count + 1;
end;
end;

ruleset i : LookupIndex do
rule "match"
  i < look_count & lookups[i].phase = Requested
  & (i = 0 | lookups[i - 1].phase != Requested)
==>
var slot : LookupSlot;
begin
  slot := lookups[i].slot;
  if !sweeping & filled(slot) then
    assert in_flight(slot) = (accepted[slot] != committed[slot])
      "in-flight match disagrees with accepted and committed lines";
  end;
  lookups[i].hit := !in_flight(slot) & enable & !sweeping;
  if lookups[i].hit then
    held[bank_of(slot)] := held[bank_of(slot)] + 1;
    if filled(slot) then
      lookups[i].expect := accepted[slot];
    end;
  end;
  lookups[i].phase := Matched;
end;
end;

-- A write chosen before the lookup was matched is done first, as it is
-- in the pipeline.
rule "read"
  look_count > 0 & lookups[0].phase = Matched
  & !(lookups[0].hit & chosen_on(bank_of(lookups[0].slot)))
==>
begin
  if lookups[0].hit then
    assert !sweeping "read during the sweep";
    if filled(lookups[0].slot) then
      lookups[0].data := store[lookups[0].slot];
    end;
    held[bank_of(lookups[0].slot)] := held[bank_of(lookups[0].slot)] - 1;
  end;
  lookups[0].phase := Done;
end;

rule "respond"
  look_count > 0 & lookups[0].phase = Done
==>
begin
  if lookups[0].hit & filled(lookups[0].slot) then
    if lookups[0].data != lookups[0].expect then
      error "response carries a stale line";
    end;
  end;
  pop_lookup();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most one write of a bank in flight"
  forall i : EntryIndex do
    forall j : EntryIndex do
      (i < used & j < used & i != j
       & bank_of(entries[i].slot) = bank_of(entries[j].slot)) ->
        !(entries[i].state = Chosen & entries[j].state = Chosen)
    end
  end;

invariant "entries of the queue match accepted, written and committed lines"
  !sweeping ->
    forall s : Slot do
      (accepted[s] + TAG_COUNT - committed[s]) % TAG_COUNT = outstanding(s)
      & (store[s] + TAG_COUNT - committed[s]) % TAG_COUNT = written_waiting(s)
      & (committed[s] + TAG_COUNT - acked[s]) % TAG_COUNT = waiting_acks(s)
    end;

liveness "queue can drain"
  used = 0 & !f0_valid & !ack_valid;

cover "queue full"
  used = ENTRY_COUNT;

cover "vectors ready out of age order"
  exists i : EntryIndex do
    exists j : EntryIndex do
      i < j & j < used & entries[i].state = Waiting & entries[j].state = Ready
    end
  end;

cover "ready line behind a held bank"
  exists i : EntryIndex do
    i < used & entries[i].state = Ready & held[bank_of(entries[i].slot)] > 0
  end;

cover "lookup waits for a chosen write"
  look_count > 0 & lookups[0].phase = Matched & lookups[0].hit
  & chosen_on(bank_of(lookups[0].slot));

cover "two writes in flight"
  chosen_on(0) & chosen_on(1);

cover "written line waits for its commit"
  exists i : EntryIndex do
    i < used & entries[i].state = Written
  end;
