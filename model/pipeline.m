-- =============================================================================
-- pipeline.m  Tracker, completion queue and reader by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- Two VCs, a ring of 4 slots, messages of 1 to 3 flits of which at most 2
-- are read, and a queue of 4: the smallest sizes at which a write lands on a
-- slot two edges after its last read and the reads owed reach their bound.
const
  VC_COUNT    : 2;
  RING_SIZE   : 4;
  MAX_LENGTH  : 3;
  MAX_READS   : 2;
  QUEUE_SIZE  : 4;
  ID_COUNT    : 2;
  GHOST_SIZE  : 8;

-- Both bounds follow the specification's derivation with 32 VCs, 4 reads
-- and 5 flits replaced by the reduced sizes.
  HELD_BOUND  : VC_COUNT * (MAX_LENGTH - 1) + 1;
  OWED_BOUND  : VC_COUNT * (MAX_READS - 1) + 2;

-- VARIANT 0 is the design. The other values each plant one known fault, or
-- check a bound as first stated, for make model-variants.
  VARIANT     : 0;

type
  VcIndex      : scalarset(VC_COUNT);
  Pointer      : 0 .. 2 * RING_SIZE - 1;
  Slot         : 0 .. RING_SIZE - 1;
  Count        : 0 .. MAX_LENGTH;
  Length       : 1 .. MAX_LENGTH;
  FlitIndex    : 0 .. MAX_LENGTH - 1;
  ReadIndex    : 0 .. MAX_READS - 1;
  MessageId    : 0 .. ID_COUNT - 1;
  QueueIndex   : 0 .. QUEUE_SIZE - 1;
  QueueCount   : 0 .. QUEUE_SIZE;
  GhostIndex   : 0 .. GHOST_SIZE - 1;
  GhostCount   : 0 .. GHOST_SIZE;
  TrackerState : enum { IDLE, OPEN, DROPPING };
  InputKind    : enum { NO_FLIT, FLIT, LINK_RESET };

  -- flit data as source VC, message id and position
  Flit : record
    vc    : VcIndex;
    id    : MessageId;
    index : FlitIndex;
  end;

  Tracker : record
    state      : TrackerState;
    wptr       : Pointer;
    rptr       : Pointer;
    start      : Pointer;
    count      : Count;
    open_id    : MessageId;
    open_start : Pointer;
    next_id    : MessageId;
  end;

  WriteRequest : record
    valid : boolean;
    vc    : VcIndex;
    slot  : Slot;
    data  : Flit;
    store : boolean;
  end;

  Descriptor : record
    vc     : VcIndex;
    slot   : Slot;
    length : Length;
  end;

  DescriptorRegister : record
    valid : boolean;
    entry : Descriptor;
  end;

  Reader : record
    busy  : boolean;
    entry : Descriptor;
    index : ReadIndex;
  end;

  ReadData : record
    valid  : boolean;
    index  : ReadIndex;
    last   : boolean;
    vc     : VcIndex;
    length : Length;
    data   : Flit;
  end;

  MessageRegister : record
    valid  : boolean;
    vc     : VcIndex;
    length : Length;
    flit   : array [ReadIndex] of Flit;
  end;

  -- completed message as the reference expects it at the message register
  Expected : record
    vc     : VcIndex;
    id     : MessageId;
    length : Length;
  end;

var
  tracker     : array [VcIndex] of Tracker;
  memory      : array [VcIndex] of array [Slot] of Flit;
  read_age    : array [VcIndex] of array [Slot] of 0 .. 1;
  write       : WriteRequest;
  descriptor  : DescriptorRegister;
  queue       : array [QueueIndex] of Descriptor;
  queue_count : QueueCount;
  reader      : Reader;
  read_data   : ReadData;
  message     : MessageRegister;
  ghost       : array [GhostIndex] of Expected;
  ghost_count : GhostCount;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function Held(var t : Tracker) : 0 .. 2 * RING_SIZE;
begin
  return (t.wptr + 2 * RING_SIZE - t.rptr) % (2 * RING_SIZE);
end;

function NextPointer(p : Pointer; step : 0 .. 2 * RING_SIZE) : Pointer;
begin
  return (p + step) % (2 * RING_SIZE);
end;

function Reads(length : Length) : 1 .. MAX_READS;
begin
  if length < MAX_READS then
    return length;
  end;
  return MAX_READS;
end;

function OpenCredit(var t : Tracker) : 0 .. MAX_READS - 1;
begin
  if t.state != OPEN then
    return 0;
  end;
  if t.count < MAX_READS - 1 then
    return t.count;
  end;
  return MAX_READS - 1;
end;

-- Reads still owed by the descriptor register, the queue and the reader,
-- plus what each open message can add beyond its own remaining flits.
function ReadsOwed() : 0 .. 64;
var total : 0 .. 64;
begin
  total := 0;
  if descriptor.valid then
    total := total + Reads(descriptor.entry.length);
  end;
  for i : QueueIndex do
    if i < queue_count then
      total := total + Reads(queue[i].length);
    end;
  end;
  if reader.busy then
    total := total + Reads(reader.entry.length) - reader.index;
  end;
  for v : VcIndex do
    total := total + OpenCredit(tracker[v]);
  end;
  return total;
end;

function HeldFlits() : 0 .. 64;
var total : 0 .. 64;
begin
  total := 0;
  for v : VcIndex do
    total := total + Held(tracker[v]);
  end;
  return total;
end;

-- -----------------------------------------------------------------------------
-- Tracker
-- -----------------------------------------------------------------------------

procedure ClearOpen(var t : Tracker);
begin
  undefine t.start;
  undefine t.count;
  undefine t.open_id;
  undefine t.open_start;
end;

-- The dropped flits are emptied from the model's own record of the message
-- start, and a write of the message still in the request register is not
-- stored, so that any flit the reader later finds came from a live message.
procedure Restore(v : VcIndex);
begin
  alias t : tracker[v] do
    for k : FlitIndex do
      if k < t.count then
        undefine memory[v][(t.open_start + k) % RING_SIZE];
      end;
    end;
    if write.valid then
      if write.vc = v & write.data.id = t.open_id then
        write.store := false;
      end;
    end;

    if VARIANT = 5 then
      t.wptr := (t.wptr / RING_SIZE) * RING_SIZE + t.start % RING_SIZE;
    else
      t.wptr := t.start;
    end;
    assert t.wptr = t.open_start "restored write pointer is not the message start";

    t.next_id := t.open_id;
    ClearOpen(t);
  end;
end;

procedure EndDrop(var t : Tracker; last : boolean);
begin
  if last then
    t.state := IDLE;
  else
    t.state := DROPPING;
  end;
end;

procedure WriteFlit(v : VcIndex; var request : WriteRequest);
begin
  alias t : tracker[v] do
    request.valid := true;
    request.vc := v;
    request.slot := t.wptr % RING_SIZE;
    request.data.vc := v;
    request.data.id := t.open_id;
    request.data.index := t.count;
    request.store := t.count < MAX_READS;
    t.wptr := NextPointer(t.wptr, 1);
    t.count := t.count + 1;
  end;
end;

procedure Complete(v : VcIndex; var next_descriptor : DescriptorRegister);
begin
  alias t : tracker[v] do
    next_descriptor.valid := true;
    next_descriptor.entry.vc := v;
    next_descriptor.entry.slot := t.start % RING_SIZE;
    next_descriptor.entry.length := t.count;

    assert ghost_count < GHOST_SIZE "reference list overflow";
    ghost[ghost_count].vc := v;
    ghost[ghost_count].id := t.open_id;
    ghost[ghost_count].length := t.count;
    ghost_count := ghost_count + 1;

    t.state := IDLE;
    ClearOpen(t);
  end;
end;

-- The state table without illegal classes. The full check uses the read
-- pointer from before this cycle's release.
procedure Accept(v : VcIndex; first, last : boolean;
                 var request : WriteRequest; var next_descriptor : DescriptorRegister);
begin
  alias t : tracker[v] do
    if first then
      if t.state = OPEN then
        Restore(v);
      end;
      if Held(t) = RING_SIZE then
        EndDrop(t, last);
      else
        t.start := t.wptr;
        t.open_start := t.wptr;
        t.open_id := t.next_id;
        t.next_id := (t.next_id + 1) % ID_COUNT;
        t.count := 0;
        WriteFlit(v, request);
        if last then
          Complete(v, next_descriptor);
        else
          t.state := OPEN;
        end;
      end;

    elsif t.state = IDLE then
      EndDrop(t, last);

    elsif t.state = DROPPING then
      if last then
        t.state := IDLE;
      end;

    elsif t.count = MAX_LENGTH | Held(t) = RING_SIZE then
      Restore(v);
      EndDrop(t, last);

    else
      WriteFlit(v, request);
      if last then
        Complete(v, next_descriptor);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------

procedure Cycle(kind : InputKind; v : VcIndex; first, last : boolean);
var next_write      : WriteRequest;
    next_descriptor : DescriptorRegister;
    read_valid      : boolean;
    read_vc         : VcIndex;
    read_slot       : Slot;
    next_read_data  : ReadData;
    release_valid   : boolean;
    release_vc      : VcIndex;
    release_length  : Length;
begin
  undefine next_write;
  undefine next_descriptor;
  undefine next_read_data;
  next_write.valid := false;
  next_descriptor.valid := false;
  next_read_data.valid := false;
  read_valid := false;
  release_valid := false;

  -- Message register check
  if message.valid then
    assert ghost_count > 0 "message left that never completed";
    assert message.vc = ghost[0].vc & message.length = ghost[0].length
      "message left out of completion order";
    for k : ReadIndex do
      if k < Reads(message.length) then
        assert !isundefined(message.flit[k].id) "message register flit missing";
        assert message.flit[k].vc = ghost[0].vc & message.flit[k].id = ghost[0].id
               & message.flit[k].index = k "message register holds a wrong flit";
      else
        assert isundefined(message.flit[k].id) "unused message flit not cleared";
      end;
    end;
    for i : GhostIndex do
      if i < GHOST_SIZE - 1 then
        ghost[i] := ghost[i + 1];
      end;
    end;
    undefine ghost[GHOST_SIZE - 1];
    ghost_count := ghost_count - 1;
    undefine message;
    message.valid := false;
  end;

  -- Reader
  if !reader.busy & queue_count > 0 then
    reader.busy := true;
    reader.entry := queue[0];
    reader.index := 0;
    for i : QueueIndex do
      if i < QUEUE_SIZE - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE_SIZE - 1];
    queue_count := queue_count - 1;
  end;

  if reader.busy then
    read_valid := true;
    read_vc := reader.entry.vc;
    read_slot := (reader.entry.slot + reader.index) % RING_SIZE;
    next_read_data.valid := true;
    next_read_data.index := reader.index;
    next_read_data.last := reader.index + 1 = Reads(reader.entry.length);
    next_read_data.vc := reader.entry.vc;
    next_read_data.length := reader.entry.length;

    if next_read_data.last then
      release_valid := true;
      release_vc := reader.entry.vc;
      release_length := reader.entry.length;
    end;

    if next_read_data.last then
      undefine reader;
      reader.busy := false;
    else
      reader.index := reader.index + 1;
    end;
  end;

  -- Tracker
  if VARIANT = 1 & release_valid then
    tracker[release_vc].rptr := NextPointer(tracker[release_vc].rptr, release_length);
    release_valid := false;
  end;
  if kind = FLIT then
    Accept(v, first, last, next_write, next_descriptor);
  elsif kind = LINK_RESET then
    for u : VcIndex do
      if tracker[u].state = OPEN then
        Restore(u);
      end;
      tracker[u].state := IDLE;
    end;
  end;

  -- Edge: read age
  for u : VcIndex do
    for s : Slot do
      if !isundefined(read_age[u][s]) then
        if read_age[u][s] = 0 then
          read_age[u][s] := 1;
        else
          undefine read_age[u][s];
        end;
      end;
    end;
  end;

  -- Edge: bank read capture
  if read_valid then
    assert !isundefined(memory[read_vc][read_slot].id) "read of a slot that holds no flit";
    next_read_data.data := memory[read_vc][read_slot];
    undefine memory[read_vc][read_slot];
  end;

  -- Edge: bank write
  if write.valid then
    assert !(read_valid & read_vc = write.vc & read_slot = write.slot)
      "slot read and written at one edge";
    assert isundefined(memory[write.vc][write.slot].id) "slot written before its flit was read";
    assert isundefined(read_age[write.vc][write.slot]) | read_age[write.vc][write.slot] != 1
      "slot written one edge after its last read";
    if write.store then
      memory[write.vc][write.slot] := write.data;
    end;
  end;
  if read_valid then
    read_age[read_vc][read_slot] := 0;
  end;

  -- Edge: message register load
  if read_data.valid then
    if read_data.index = 0 then
      undefine message.flit;
    end;
    message.vc := read_data.vc;
    message.length := read_data.length;
    message.flit[read_data.index] := read_data.data;
    message.valid := read_data.last;
  end;

  -- Edge: queue push and registers
  if VARIANT = 2 then
    descriptor := next_descriptor;
  end;
  if descriptor.valid then
    assert queue_count < QUEUE_SIZE "completion queue overflow";
    queue[queue_count] := descriptor.entry;
    queue_count := queue_count + 1;
  end;
  write := next_write;
  if VARIANT = 2 then
    descriptor.valid := false;
  else
    descriptor := next_descriptor;
  end;
  read_data := next_read_data;

  -- Edge: release
  if release_valid then
    tracker[release_vc].rptr := NextPointer(tracker[release_vc].rptr, release_length);
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

procedure CoreReset();
begin
  undefine tracker;
  undefine memory;
  undefine read_age;
  undefine write;
  undefine descriptor;
  undefine queue;
  undefine reader;
  undefine read_data;
  undefine message;
  undefine ghost;
  for v : VcIndex do
    tracker[v].state := IDLE;
    tracker[v].wptr := 0;
    tracker[v].rptr := 0;
    tracker[v].next_id := 0;
  end;
  write.valid := false;
  descriptor.valid := false;
  queue_count := 0;
  reader.busy := false;
  read_data.valid := false;
  message.valid := false;
  ghost_count := 0;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

startstate "core reset released"
begin
  CoreReset();
end;

ruleset v : VcIndex; first : boolean; last : boolean do
  rule "flit"
    true
  ==>
  begin
    Cycle(FLIT, v, first, last);
  end;
end;

ruleset v : VcIndex do
  rule "no flit"
    true
  ==>
  begin
    Cycle(NO_FLIT, v, false, false);
  end;

  rule "link reset"
    true
  ==>
  begin
    Cycle(LINK_RESET, v, false, false);
  end;
end;

rule "core reset"
  true
==>
begin
  CoreReset();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "reads owed within the derived bound"
  ReadsOwed() <= OWED_BOUND;

invariant "held flits within the stated bound"
  VARIANT != 3 | HeldFlits() <= HELD_BOUND;

cover "reads owed reach the derived bound"
  ReadsOwed() = OWED_BOUND;

cover "queue holds three descriptors"
  queue_count = 3;

cover "held flits exceed the stated bound"
  HeldFlits() > HELD_BOUND;

cover "slot written two edges after its last read"
  write.valid & !isundefined(read_age[write.vc][write.slot]) & read_age[write.vc][write.slot] = 1;

liveness "reader drains"
  queue_count = 0 & !reader.busy & !descriptor.valid & !message.valid;
