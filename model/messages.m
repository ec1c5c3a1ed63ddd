-- =============================================================================
-- messages.m  VC tracker message rules, two VCs
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- The ring is cut from 16 slots to 4 and the longest message from 5 flits to
-- 3, the smallest sizes at which a ring fills, wraps and holds a message that
-- crosses the wrap. count = MAX_LENGTH then stands for the sixth flit.
const
  VC_COUNT   : 2;
  RING_SIZE  : 4;
  MAX_LENGTH : 3;
  ID_COUNT   : 2;

-- VARIANT 0 is the design. The other values each plant one known fault, or
-- restore a rule as first written, for make model-variants.
  VARIANT    : 0;

type
  VcIndex      : scalarset(VC_COUNT);
  Pointer      : 0 .. 2 * RING_SIZE - 1;
  Slot         : 0 .. RING_SIZE - 1;
  Count        : 0 .. MAX_LENGTH;
  Length       : 1 .. MAX_LENGTH;
  FlitIndex    : 0 .. MAX_LENGTH - 1;
  MessageId    : 0 .. ID_COUNT - 1;
  DoneIndex    : 0 .. RING_SIZE - 1;
  DoneCount    : 0 .. RING_SIZE;
  TrackerState : enum { IDLE, OPEN, DROPPING };

  -- flit held in a ring slot, as message id and position
  Flit : record
    id    : MessageId;
    index : FlitIndex;
  end;

  -- completion queue entry, with the message id for the checks
  Descriptor : record
    slot   : Slot;
    length : Length;
    id     : MessageId;
  end;

  Tracker : record
    state      : TrackerState;
    wptr       : Pointer;
    rptr       : Pointer;
    start      : Pointer;
    count      : Count;
    ring       : array [Slot] of Flit;
    done       : array [DoneIndex] of Descriptor;
    done_count : DoneCount;
    open_id    : MessageId;
    open_start : Pointer;
    next_id    : MessageId;
    next_out   : MessageId;
  end;

var
  vc : array [VcIndex] of Tracker;

-- -----------------------------------------------------------------------------
-- Pointer arithmetic
-- -----------------------------------------------------------------------------

function Held(var t : Tracker) : 0 .. 2 * RING_SIZE;
begin
  return (t.wptr + 2 * RING_SIZE - t.rptr) % (2 * RING_SIZE);
end;

function Full(var t : Tracker) : boolean;
begin
  if VARIANT = 3 then
    return Held(t) > RING_SIZE;
  end;
  return Held(t) = RING_SIZE;
end;

function NextPointer(p : Pointer; step : 0 .. 2 * RING_SIZE) : Pointer;
begin
  return (p + step) % (2 * RING_SIZE);
end;

function NextId(id : MessageId) : MessageId;
begin
  return (id + 1) % ID_COUNT;
end;

-- -----------------------------------------------------------------------------
-- Tracker actions
-- -----------------------------------------------------------------------------

procedure ClearOpen(var t : Tracker);
begin
  undefine t.start;
  undefine t.count;
  undefine t.open_id;
  undefine t.open_start;
end;

-- The slots are emptied from the model's own record of where the message
-- began, so that a wrong restore pointer leaves its mark in the ring. The
-- dropped message's id is taken back, which keeps the ids of the messages
-- that complete on one VC consecutive.
procedure Restore(var t : Tracker);
begin
  for k : FlitIndex do
    if k < t.count then
      undefine t.ring[(t.open_start + k) % RING_SIZE];
    end;
  end;

  if VARIANT = 1 then
    t.wptr := (t.wptr / RING_SIZE) * RING_SIZE + t.start % RING_SIZE;
  else
    t.wptr := t.start;
  end;
  assert t.wptr = t.open_start "restored write pointer is not the message start";

  t.next_id := t.open_id;
  ClearOpen(t);
end;

procedure EndDrop(var t : Tracker; last : boolean);
begin
  if last then
    t.state := IDLE;
  else
    t.state := DROPPING;
  end;
end;

procedure Write(var t : Tracker);
var slot : Slot;
begin
  slot := t.wptr % RING_SIZE;
  assert isundefined(t.ring[slot].id) "flit written over a held flit";
  t.ring[slot].id := t.open_id;
  t.ring[slot].index := t.count;
  t.wptr := NextPointer(t.wptr, 1);
  t.count := t.count + 1;
end;

procedure StartMessage(var t : Tracker);
begin
  t.start := t.wptr;
  t.open_start := t.wptr;
  t.open_id := t.next_id;
  t.next_id := NextId(t.next_id);
  t.count := 0;
  Write(t);
end;

procedure Complete(var t : Tracker);
begin
  assert t.done_count < RING_SIZE "completion queue entries exceed the ring";
  t.done[t.done_count].slot := t.start % RING_SIZE;
  t.done[t.done_count].length := t.count;
  t.done[t.done_count].id := t.open_id;
  t.done_count := t.done_count + 1;
  t.state := IDLE;
  ClearOpen(t);
end;

-- -----------------------------------------------------------------------------
-- State table
-- -----------------------------------------------------------------------------

-- Rows in the order of the specification's table. Row 6 as first written
-- also matched an illegal or sixth flit on a full ring (VARIANT 5).
function RowMatches(var t : Tracker; first, last, illegal : boolean; row : 1 .. 7) : boolean;
var limit : boolean;
begin
  limit := (t.state = OPEN) & (t.count = MAX_LENGTH);
  switch row
  case 1: return first & !illegal;
  case 2: return first & illegal;
  case 3: return t.state = IDLE & !first;
  case 4: return t.state = DROPPING & !first;
  case 5: return t.state = OPEN & !first & (illegal | limit);
  case 6:
    if VARIANT = 5 then
      return t.state = OPEN & !first & Full(t);
    end;
    return t.state = OPEN & !first & !illegal & !limit & Full(t);
  else
    return t.state = OPEN & !first & !illegal & !limit & !Full(t);
  end;
end;

procedure Accept(var t : Tracker; first, last, illegal : boolean);
var matches : 0 .. 7;
    row     : 1 .. 7;
begin
  matches := 0;
  for r : 1 .. 7 do
    if RowMatches(t, first, last, illegal, r) then
      matches := matches + 1;
      row := r;
    end;
  end;
  assert matches != 0 "flit with no action in the state table";
  assert matches = 1 "flit with more than one action in the state table";

  -- Earlier rule: a dropping VC ignores every flit up to a last flit.
  if VARIANT = 2 & t.state = DROPPING then
    if last then
      t.state := IDLE;
    end;
    return;
  end;

  switch row
  case 1:
    if t.state = OPEN & VARIANT != 4 then
      Restore(t);
    end;
    if Full(t) then
      EndDrop(t, last);
    else
      StartMessage(t);
      if last then
        Complete(t);
      else
        t.state := OPEN;
      end;
    end;
  case 2:
    if t.state = OPEN then
      Restore(t);
    end;
    EndDrop(t, last);
  case 3:
    EndDrop(t, last);
  case 4:
    if last then
      t.state := IDLE;
    end;
  case 5, 6:
    Restore(t);
    EndDrop(t, last);
  else
    Write(t);
    if last then
      Complete(t);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reader
-- -----------------------------------------------------------------------------

-- The reader takes the oldest descriptor of the VC and releases its slots.
procedure ReadOut(var t : Tracker);
var slot : Slot;
begin
  alias head : t.done[0] do
    assert head.id = t.next_out "message left out of order";
    assert head.slot = t.rptr % RING_SIZE "message does not start at the read pointer";
    for k : FlitIndex do
      if k < head.length then
        slot := (head.slot + k) % RING_SIZE;
        assert !isundefined(t.ring[slot].id) "message flit missing from the ring";
        assert t.ring[slot].id = head.id & t.ring[slot].index = k "ring holds a wrong flit";
        undefine t.ring[slot];
      end;
    end;
    t.rptr := NextPointer(t.rptr, head.length);
  end;

  for i : DoneIndex do
    if i < RING_SIZE - 1 then
      t.done[i] := t.done[i + 1];
    end;
  end;
  undefine t.done[RING_SIZE - 1];
  t.done_count := t.done_count - 1;
  t.next_out := NextId(t.next_out);
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

procedure ResetTracker(var t : Tracker);
begin
  undefine t;
  t.state := IDLE;
  t.wptr := 0;
  t.rptr := 0;
  t.done_count := 0;
  t.next_id := 0;
  t.next_out := 0;
end;

procedure LinkReset(var t : Tracker);
begin
  if t.state = OPEN then
    Restore(t);
    t.state := IDLE;
  elsif t.state = DROPPING & VARIANT != 2 then
    t.state := IDLE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

-- Walk the ring from the read pointer: the completed messages in queue
-- order, then the open message, then nothing but empty slots.
function RingConsistent(var t : Tracker) : boolean;
var position : Pointer;
    used     : 0 .. 2 * RING_SIZE;
    id       : MessageId;
    slot     : Slot;
begin
  position := t.rptr;
  used := 0;
  id := t.next_out;

  for i : DoneIndex do
    if i < t.done_count then
      if t.done[i].id != id | t.done[i].slot != position % RING_SIZE then
        return false;
      end;
      for k : FlitIndex do
        if k < t.done[i].length then
          slot := (position + k) % RING_SIZE;
          if isundefined(t.ring[slot].id) then
            return false;
          end;
          if t.ring[slot].id != id | t.ring[slot].index != k then
            return false;
          end;
        end;
      end;
      position := NextPointer(position, t.done[i].length);
      used := used + t.done[i].length;
      id := NextId(id);
    end;
  end;

  if t.state = OPEN then
    if t.open_id != id | t.start != position | t.open_start != position then
      return false;
    end;
    for k : FlitIndex do
      if k < t.count then
        slot := (position + k) % RING_SIZE;
        if isundefined(t.ring[slot].id) then
          return false;
        end;
        if t.ring[slot].id != id | t.ring[slot].index != k then
          return false;
        end;
      end;
    end;
    position := NextPointer(position, t.count);
    used := used + t.count;
    id := NextId(id);
  end;

  if position != t.wptr | t.next_id != id | used > RING_SIZE then
    return false;
  end;
  for k : 0 .. RING_SIZE - 1 do
    if k >= used & !isundefined(t.ring[(position + k - used + RING_SIZE) % RING_SIZE].id) then
      return false;
    end;
  end;
  return true;
end;

-- After the reader has drained the VC, a legal message of the greatest
-- length must complete, whatever state the VC was left in.
function RecoversWithLegalMessage(var current : Tracker) : boolean;
var t : Tracker;
begin
  t := current;
  while t.done_count > 0 do
    ReadOut(t);
  end;

  Accept(t, true, false, false);
  for k : FlitIndex do
    if k > 0 & k < MAX_LENGTH - 1 then
      Accept(t, false, false, false);
    end;
  end;
  Accept(t, false, true, false);

  return t.state = IDLE & t.done_count = 1 & t.done[0].length = MAX_LENGTH;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

startstate "core reset released"
begin
  for v : VcIndex do
    ResetTracker(vc[v]);
  end;
end;

ruleset v : VcIndex; first : boolean; last : boolean; illegal : boolean do
  rule "flit"
    true
  ==>
  begin
    Accept(vc[v], first, last, illegal);
  end;
end;

ruleset v : VcIndex do
  rule "reader takes the oldest message"
    vc[v].done_count > 0
  ==>
  begin
    ReadOut(vc[v]);
  end;
end;

-- Flits cannot arrive during a link reset, so one step stands for all of it.
rule "link reset"
  true
==>
begin
  for v : VcIndex do
    LinkReset(vc[v]);
  end;
end;

rule "core reset"
  true
==>
begin
  for v : VcIndex do
    ResetTracker(vc[v]);
  end;
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "ring holds exactly the completed and open messages"
  forall v : VcIndex do RingConsistent(vc[v]) end;

invariant "a legal message completes on an idle link"
  forall v : VcIndex do RecoversWithLegalMessage(vc[v]) end;
