-- ============================================================================
-- queue_rate.m    Write queue occupancy at the full line rate
-- ============================================================================

const
  BANK_COUNT    : 4;
  WRITE_PORTS   : 3;
  QUEUE_ENTRIES : 16;
  FULL_DELAY    : 6;
  HALF_DELAY    : 7;
  LIST_SIZE     : QUEUE_ENTRIES + 1;

type
  Bank      : scalarset(BANK_COUNT);
  Stage     : 0..HALF_DELAY - 1;
  ListIndex : 0..LIST_SIZE - 1;
  Count     : 0..LIST_SIZE;
  Occupancy : 0..2 * LIST_SIZE + HALF_DELAY + 1;

  Line : record
    valid : boolean;
    bank  : Bank;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- The rule is the cycle that ends at edge x + 1. Its inputs are the line that
-- completes at edge x and the lookup registered at edge x, which holds its
-- bank in this cycle.
var
  half_rate    : boolean;

  -- Completed lines before their vectors are ready, newest at stage 0
  pipe         : array [Stage] of Line;

  -- Ready lines not yet chosen, in age order
  ready        : array [ListIndex] of Bank;
  ready_count  : Count;

  -- Chosen lines not yet committed
  chosen       : Count;

  -- A line committed at edge x + 1
  acknowledged : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

-- Lines completed at or before edge x and not committed at or before edge x
function occupancy() : Occupancy;
var count : Occupancy;
begin
  count := ready_count + chosen;
  for i : Stage do
    if pipe[i].valid then
      count := count + 1;
    end;
  end;
  if acknowledged then
    count := count + 1;
  end;
  return count;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

ruleset rate : boolean do
startstate "empty queue"
begin
  half_rate := rate;
  for i : Stage do
    pipe[i].valid := false;
    undefine pipe[i].bank;
  end;
  undefine ready;
  ready_count := 0;
  chosen := 0;
  acknowledged := false;
end;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

-- A lookup input equal to the line input stands for none when either is
-- idle, which keeps one rule per distinct pair.
ruleset hold : boolean; look : Bank; line : boolean; fill : Bank do
rule "cycle"
  ((hold & line) ? look != fill : look = fill)
  & !(line & half_rate & pipe[0].valid)
==>
var
  seen  : array [Bank] of boolean;
  picks : 0..WRITE_PORTS;
  count : Count;
  kept  : Count;
  stage : Stage;
  bank  : Bank;
begin
  stage := half_rate ? HALF_DELAY - 1 : FULL_DELAY - 1;

  -- Commit of the oldest chosen line
  acknowledged := chosen > 0;
  if chosen > 0 then
    chosen := chosen - 1;
  end;

  -- Vectors ready
  count := ready_count;
  if pipe[stage].valid then
    assert count < LIST_SIZE "ready list overflow";
    ready[count] := pipe[stage].bank;
    count := count + 1;
  end;

  -- Head of every free bank by age, up to the port count
  for b : Bank do
    seen[b] := false;
  end;
  picks := 0;
  kept := 0;
  for i : ListIndex do
    if i < count then
      bank := ready[i];
      if picks < WRITE_PORTS & !seen[bank] & !(hold & bank = look) then
        picks := picks + 1;
      else
        ready[kept] := bank;
        kept := kept + 1;
      end;
      seen[bank] := true;
    end;
  end;
  for i : ListIndex do
    if i >= kept & i < count then
      undefine ready[i];
    end;
  end;
  ready_count := kept;
  assert chosen + picks <= LIST_SIZE "chosen count overflow";
  chosen := chosen + picks;

  -- F1 to F6
  for i := HALF_DELAY - 1 to 1 by -1 do
    pipe[i] := pipe[i - 1];
  end;
  pipe[0].valid := line;
  if line then
    pipe[0].bank := fill;
  else
    undefine pipe[0].bank;
  end;
  if !half_rate then
    pipe[HALF_DELAY - 1].valid := false;
    undefine pipe[HALF_DELAY - 1].bank;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- fill_ready registered at edge x is high when the occupancy after edge x,
-- counting the line committed at that edge, leaves one entry free. At 32
-- offsets it is low by design in the cycle after a line.
invariant "fill_ready stays high"
  (half_rate & pipe[0].valid) | occupancy() + 1 <= QUEUE_ENTRIES;

invariant "allocated entries fit the queue"
  occupancy() - (acknowledged ? 1 : 0) <= QUEUE_ENTRIES;

cover "admission at its bound"
  !half_rate & occupancy() + 1 = QUEUE_ENTRIES;

invariant "backlog within the worst pattern"
  ready_count <= 7 & chosen <= 8 & (half_rate -> occupancy() <= 9);

cover "seven ready lines"
  ready_count = 7;

cover "eight chosen lines wait for the commit"
  chosen = 8;

cover "occupancy at its largest at 32 offsets"
  half_rate & occupancy() = 9;
