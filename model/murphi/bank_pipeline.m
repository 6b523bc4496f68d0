-- ===========================================================================
-- bank_pipeline.m : one context bank, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- The buffer is cut from 8 entries at level 3 to 6 entries at level 1. The
-- five entries above the level that the throttle's reaction time needs are
-- kept.
const
  SLOTS          : 2;
  VALUES         : 3;
  DEPTH          : 6;
  LEVEL          : 1;
  THROTTLE_LIMIT : 8;

-- Set to true to write a write-back straight to the SRAM whenever no read
-- is issued, even while the buffer holds entries.
  R4_BUG         : false;

type
  Slot      : scalarset(SLOTS);
  Value     : 0..VALUES-1;
  Lane      : enum { PACKET, REFILL };
  Stage     : 1..5;
  Index     : 0..DEPTH-1;
  Position  : -1..DEPTH-1;
  Count     : 0..DEPTH;

  -- data is the SRAM read data in stage 3, the value after the cycle-3
  -- compare in stage 4 and the write-back value in stage 5
  Operation : record
    valid  : boolean;
    slot   : Slot;
    data   : Value;
    expect : Value;
    fill   : Value;
  end;

  Entry : record
    slot      : Slot;
    data      : Value;
    overtaken : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  pipe      : array [Lane] of array [Stage] of Operation;
  sram      : array [Slot] of Value;
  buffer    : array [Index] of Entry;
  count     : Count;
  throttle  : boolean;
  throttled : 0..THROTTLE_LIMIT;

  -- checker state
  reference : array [Slot] of Value;
  added     : Count;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

procedure Empty(var operation : Operation);
begin
  undefine operation;
  operation.valid := false;
end;

function Find(slot : Slot) : Position;
begin
  for i : Index do
    if i < count then
      if buffer[i].slot = slot then
        return i;
      end;
    end;
  end;
  return -1;
end;

-- newest value of a slot from the two lanes' stage 5
procedure Forward(slot : Slot; var value : Value);
begin
  for k : Lane do
    if pipe[k][5].valid then
      if pipe[k][5].slot = slot then
        value := pipe[k][5].data;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Advancing cycle
-- ---------------------------------------------------------------------------

procedure Advance();
var
  next     : array [Lane] of array [Stage] of Operation;
  read     : boolean;
  direct   : boolean;
  buffered : boolean;
  slot     : Slot;
  data     : Value;
  value    : Value;
  position : Position;
  before   : Count;
begin
  -- port use
  assert !(pipe[PACKET][2].valid & pipe[REFILL][2].valid)
    "two operations issued on the bank in one cycle";
  assert !(pipe[PACKET][5].valid & pipe[REFILL][5].valid)
    "two write-backs to the bank in one cycle";
  read := pipe[PACKET][2].valid | pipe[REFILL][2].valid;
  before := count;

  for l : Lane do

    -- cycle 2: issue reads the dynamic SRAM
    next[l][3] := pipe[l][2];
    if pipe[l][2].valid then
      next[l][3].data := sram[pipe[l][2].slot];
    end;

    -- cycle 3: write-buffer and two-ahead compare
    next[l][4] := pipe[l][3];
    if pipe[l][3].valid then
      value := pipe[l][3].data;
      position := Find(pipe[l][3].slot);
      if position >= 0 then
        value := buffer[position].data;
      end;
      Forward(pipe[l][3].slot, value);
      next[l][4].data := value;
    end;

    -- cycle 4: one-ahead compare and increment
    Empty(next[l][5]);
    if pipe[l][4].valid then
      value := pipe[l][4].data;
      Forward(pipe[l][4].slot, value);
      assert value = pipe[l][4].expect "selected value differs from the reference";
      next[l][5].valid := true;
      next[l][5].slot := pipe[l][4].slot;
      if l = PACKET then
        next[l][5].data := (value + 1) % VALUES;
      else
        next[l][5].data := pipe[l][4].fill;
      end;
    end;

    next[l][2] := pipe[l][1];
    Empty(next[l][1]);
  end;

  -- cycle 5: write-back
  direct := false;
  buffered := false;
  for l : Lane do
    if pipe[l][5].valid then
      slot := pipe[l][5].slot;
      data := pipe[l][5].data;
      if (R4_BUG | count = 0) & !read then
        direct := true;
        for i : Index do
          if i < count then
            if buffer[i].slot = slot then
              buffer[i].overtaken := true;
            end;
          end;
        end;
        sram[slot] := data;
      else
        buffered := true;
      end;
    end;
  end;

  -- drain the oldest entry
  if count > 0 & !read & !direct then
    assert !buffer[0].overtaken "buffered write-back older than the SRAM word";
    sram[buffer[0].slot] := buffer[0].data;
    for i : Index do
      if i + 1 < count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    undefine buffer[count - 1];
    count := count - 1;
  end;

  -- enter or replace in the buffer
  if buffered then
    position := Find(slot);
    if position >= 0 then
      buffer[position].data := data;
      buffer[position].overtaken := false;
    else
      assert count < DEPTH "write buffer overflow";
      buffer[count].slot := slot;
      buffer[count].data := data;
      buffer[count].overtaken := false;
      count := count + 1;
    end;
  end;

  -- write-backs buffered at or above the level, whatever their slots
  if before < LEVEL then
    added := 0;
  elsif buffered then
    assert LEVEL + added < DEPTH "throttle reacts too late for the buffer depth";
    added := added + 1;
  end;

  -- throttle register and its length
  if throttle then
    assert throttled + 1 < THROTTLE_LIMIT "throttle does not release";
    throttled := throttled + 1;
  else
    throttled := 0;
  end;
  throttle := count >= LEVEL;

  pipe := next;
end;

-- ---------------------------------------------------------------------------
-- Held cycle
-- ---------------------------------------------------------------------------

-- The SRAM repeats the read of the stage-3 operation. Nothing is written.
procedure Hold();
begin
  for l : Lane do
    if pipe[l][3].valid then
      pipe[l][3].data := sram[pipe[l][3].slot];
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Order at the port
-- ---------------------------------------------------------------------------

procedure Start(slot : Slot);
begin
  pipe[PACKET][1].valid := true;
  pipe[PACKET][1].slot := slot;
  pipe[PACKET][1].expect := reference[slot];
  reference[slot] := (reference[slot] + 1) % VALUES;
end;

procedure Refill(slot : Slot; fill : Value);
begin
  pipe[REFILL][1].valid := true;
  pipe[REFILL][1].slot := slot;
  pipe[REFILL][1].expect := reference[slot];
  pipe[REFILL][1].fill := fill;
  reference[slot] := fill;
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for l : Lane do
    for s : Stage do
      Empty(pipe[l][s]);
    end;
  end;
  for s : Slot do
    sram[s] := 0;
    reference[s] := 0;
  end;
  undefine buffer;
  count := 0;
  throttle := false;
  throttled := 0;
  added := 0;
end;

rule "held"
  true
==>
begin
  Hold();
end;

rule "idle"
  true
==>
begin
  Advance();
end;

ruleset s : Slot do
  rule "start"
    !throttle
  ==>
  begin
    Advance();
    Start(s);
  end;
end;

ruleset s : Slot; v : Value do
  rule "refill"
    !throttle
  ==>
  begin
    Advance();
    Refill(s, v);
  end;
end;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "buffer count bounded by the level and the buffered write-backs"
  count < LEVEL | count <= LEVEL + added;

invariant "at most one buffer entry per slot"
  forall i : Index do
    forall j : Index do
      (i < j & j < count) -> buffer[i].slot != buffer[j].slot
    end
  end;
