-- ===========================================================================
-- refill_order.m : refill order against packet starts, one bank
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

-- The starvation wait is cut from 16 to 2 cycles, the longest throttle to 2
-- cycles, and the response comes in cycle 3 of the refill lane, not cycle 6.
const
  VALUES       : 3;
  CODES        : 2;
  WAIT         : 2;
  THROTTLE_MAX : 2;
  HEAD_LIMIT   : WAIT + THROTTLE_MAX + 1;
  LANE         : 3;
  OUTSTANDING  : LANE + 2;

type
  Slot    : scalarset(2);
  Value   : 0..VALUES-1;
  Code    : 0..CODES-1;
  Queued  : 0..2;
  Head    : 0..1;
  Stage   : 1..LANE;
  Index   : 0..OUTSTANDING-1;

  Request : record
    slot : Slot;
    fill : Value;
    code : Code;
  end;

  Start : record
    valid  : boolean;
    slot   : Slot;
    code   : Code;
    expect : Value;
  end;

  -- fill and code until issue, data (the replaced word) after it
  Refill : record
    valid : boolean;
    slot  : Slot;
    fill  : Value;
    code  : Code;
    data  : Value;
  end;

  Pending : record
    slot    : Slot;
    ordered : boolean;
    expect  : Value;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- refill port and ingress
  queue     : array [Head] of Request;
  queued    : Queued;
  wait      : 0..HEAD_LIMIT;
  stall     : boolean;
  table     : array [Slot] of Code;

  -- lanes and bank
  packet    : array [1..2] of Start;
  lane      : array [Stage] of Refill;
  dynamic   : array [Slot] of Value;
  static    : array [Slot] of Code;

  -- registered conditions from the egress and the write buffer
  hold      : boolean;
  throttle  : boolean;
  throttled : 0..THROTTLE_MAX;

  -- DRAM agent and checker
  pending   : array [Index] of Pending;
  requested : 0..OUTSTANDING;
  reference : array [Slot] of Value;

-- ---------------------------------------------------------------------------
-- DRAM agent
-- ---------------------------------------------------------------------------

procedure Send(slot : Slot);
begin
  assert requested < OUTSTANDING "more requests outstanding than the port can hold";
  pending[requested].slot := slot;
  pending[requested].ordered := false;
  requested := requested + 1;
end;

procedure Ordered(slot : Slot; expect : Value);
var
  found : boolean;
begin
  found := false;
  for i : Index do
    if !found & i < requested then
      if !pending[i].ordered then
        assert pending[i].slot = slot "refill ordered out of request order";
        pending[i].ordered := true;
        pending[i].expect := expect;
        found := true;
      end;
    end;
  end;
  assert found "refill ordered that was never requested";
end;

procedure Receive(slot : Slot; data : Value);
begin
  assert requested > 0 "response without a request";
  assert pending[0].ordered "response before its request was ordered";
  assert pending[0].slot = slot "response out of request order";
  assert pending[0].expect = data "response differs from the ordered history";
  for i : Index do
    if i + 1 < requested then
      pending[i] := pending[i + 1];
    end;
  end;
  undefine pending[requested - 1];
  requested := requested - 1;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- response, issue on the bank and lane advance
procedure Lanes();
var
  slot : Slot;
begin
  if !hold then
    if lane[LANE].valid then
      Receive(lane[LANE].slot, lane[LANE].data);
    end;

    assert !(packet[2].valid & lane[2].valid) "two operations on the bank in one cycle";
    if packet[2].valid then
      slot := packet[2].slot;
      assert dynamic[slot] = packet[2].expect "packet numbers differ from the ordered history";
      assert static[slot] = packet[2].code "header size and static word disagree";
      dynamic[slot] := (dynamic[slot] + 1) % VALUES;
    end;
    if lane[2].valid then
      slot := lane[2].slot;
      lane[2].data := dynamic[slot];
      dynamic[slot] := lane[2].fill;
      static[slot] := lane[2].code;
      undefine lane[2].fill;
      undefine lane[2].code;
    end;

    for k : Stage do
      if k = LANE then
        undefine lane[1];
        lane[1].valid := false;
      else
        lane[LANE - k + 1] := lane[LANE - k];
      end;
    end;
    packet[2] := packet[1];
    undefine packet[1];
    packet[1].valid := false;
  end;
end;

-- packet start accepted at the port
procedure Accept(slot : Slot);
begin
  packet[1].valid := true;
  packet[1].slot := slot;
  packet[1].code := table[slot];
  packet[1].expect := reference[slot];
  reference[slot] := (reference[slot] + 1) % VALUES;
end;

-- refill order, starvation stall and registered conditions
procedure Settle(accepted : boolean; hold_next : boolean; throttle_next : boolean);
var
  slot : Slot;
begin
  if !hold then
    if queued > 0 then
      if !throttle & !accepted then
        slot := queue[0].slot;
        Ordered(slot, reference[slot]);
        reference[slot] := queue[0].fill;
        table[slot] := queue[0].code;
        lane[1].valid := true;
        lane[1].slot := slot;
        lane[1].fill := queue[0].fill;
        lane[1].code := queue[0].code;
        queue[0] := queue[1];
        undefine queue[1];
        queued := queued - 1;
        wait := 0;
      else
        assert wait + 1 < HEAD_LIMIT "head refill waits too long to be ordered";
        wait := wait + 1;
      end;
    end;

    -- the stall stays until the head is ordered
    stall := queued > 0 & wait >= WAIT;

    if throttle then
      throttled := throttled + 1;
    else
      throttled := 0;
    end;
    throttle := throttle_next;
  end;
  hold := hold_next;
end;

-- request transfer, refill_ready was high
procedure Transfer(slot : Slot; fill : Value; code : Code);
begin
  assert queued < 2 "request accepted with a full queue";
  queue[queued].slot := slot;
  queue[queued].fill := fill;
  queue[queued].code := code;
  queued := queued + 1;
  Send(slot);
end;

-- the throttle holds through held cycles and releases after a bounded run
function Allowed(throttle_next : boolean) : boolean;
begin
  if hold then
    return throttle_next = throttle;
  elsif throttle_next then
    return throttle -> throttled + 1 < THROTTLE_MAX;
  else
    return true;
  end;
end;

function Open() : boolean;
begin
  return !hold & !stall & !throttle;
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  undefine queue;
  queued := 0;
  wait := 0;
  stall := false;
  for s : Slot do
    table[s] := 0;
    dynamic[s] := 0;
    static[s] := 0;
    reference[s] := 0;
  end;
  for p : 1..2 do
    undefine packet[p];
    packet[p].valid := false;
  end;
  for k : Stage do
    undefine lane[k];
    lane[k].valid := false;
  end;
  hold := false;
  throttle := false;
  throttled := 0;
  undefine pending;
  requested := 0;
end;

ruleset h : boolean; t : boolean do
  rule "quiet"
    Allowed(t)
  ==>
  begin
    Lanes();
    Settle(false, h, t);
  end;

  ruleset s : Slot do
    rule "start"
      Allowed(t) & Open()
    ==>
    begin
      Lanes();
      Accept(s);
      Settle(true, h, t);
    end;
  end;

  -- A request's header-size code is taken from its dynamic word, which
  -- keeps the state space small.
  ruleset r : Slot; f : Value do
    rule "request"
      Allowed(t) & queued < 2
    ==>
    begin
      Lanes();
      Settle(false, h, t);
      Transfer(r, f, f % CODES);
    end;

    ruleset s : Slot do
      rule "start and request"
        Allowed(t) & Open() & queued < 2
      ==>
      begin
        Lanes();
        Accept(s);
        Settle(true, h, t);
        Transfer(r, f, f % CODES);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "queue and agent agree on unordered requests"
  queued <= requested;
