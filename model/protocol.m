-- Quiesce, shadow, replay and restore rules of one slice, as messages.

-- SIZES
const
  QUEUES: 2;
  SHADOW_DEPTH: 3;
  ISSUE_LIMIT: 3;             -- stands for the issue limit 48
  DELIVER_LIMIT: 2;           -- stands for the delivery limit 32
  ALIVE_LIMIT: SHADOW_DEPTH + 1;   -- records of one queue and kind alive, enough to fill shadow and buffer
  OTHER_LIMIT: 1;             -- shadow entries held by another function

-- RULE SWITCHES
-- Each is true in the design. The model target clears one at a time with sed
-- and expects the checker to fail, so every switch must stay on its own line.
const
  GATE_EJECT: true;
  DELIVER_GATE: true;
  ISSUE_GATE: true;
  COUNT_DELIVERED: true;
  EJECT_RULE: true;
  REPLAY_BEFORE_NEW: true;
  GUEST_WAITS_FOR_RESUME: true;
  DISCARD_SEES_BUFFER: true;

type
  queue_t: scalarset(QUEUES);
  slot_t: 0..SHADOW_DEPTH-1;
  used_t: 0..SHADOW_DEPTH;
  sequence_t: 0..ALIVE_LIMIT-1;
  count_t: 0..ISSUE_LIMIT;
  kind_t: enum {DOORBELL, COMPLETION};
  run_t: enum {RUN, STOPPING, STOPPED};
  function_t: enum {FUNCTION_IDLE, FUNCTION_STOPPING, FUNCTION_STOPPED, FUNCTION_SAVED};
  origin_t: enum {ARRIVED, RESTORING};
  image_t: enum {NO_IMAGE, IMAGE_COPY, IMAGE_OWNED};
  operation_t: enum {READ_CONTEXT, WRITE_RETIRE, WRITE_ISSUE};
  action_t: enum {WAIT, DELIVER, TO_SHADOW, EJECT};

  record_t: record
    queue: queue_t;
    kind: kind_t;
    sequence: sequence_t;
  end;

  entry_t: record
    item: record_t;
    saved: boolean;
    origin: origin_t;
  end;

  buffer_t: record
    valid: boolean;
    item: record_t;
  end;

  request_t: record
    valid: boolean;
    operation: operation_t;
    queue: queue_t;
  end;

var
  -- quiesce tracker
  run: array [queue_t] of run_t;
  count: array [queue_t] of count_t;
  function_state: function_t;

  -- host and queue engine
  guest_paused: boolean;
  dma_open: array [queue_t] of count_t;       -- issued, completion not yet sent
  pending: array [queue_t] of count_t;        -- delivered, not yet retired
  read_done: array [queue_t] of boolean;
  pipe: request_t;
  alive: array [queue_t] of array [kind_t] of 0..ALIVE_LIMIT;   -- sent, not yet delivered

  -- slice buffers
  doorbell_buffer: buffer_t;
  completion_buffer: buffer_t;

  -- shadow, in arrival order
  shadow: array [slot_t] of entry_t;
  used: used_t;
  reserved: used_t;
  other: 0..OTHER_LIMIT;

  -- image in host memory
  image_state: image_t;
  image: array [slot_t] of record_t;
  image_used: used_t;
  written: used_t;
  restoring: boolean;
  discarded: boolean;

-- QUERIES

function free_entries(): used_t;
begin
  return SHADOW_DEPTH - used - reserved - other;
end;

function replaying(): boolean;
begin
  return function_state = FUNCTION_IDLE & used > 0;
end;

-- Oldest entry of one queue, or of one kind; SHADOW_DEPTH if none
function oldest_of_queue(queue: queue_t): used_t;
var best: used_t;
begin
  best := SHADOW_DEPTH;
  for slot: slot_t do
    if slot < used then
      if shadow[slot].item.queue = queue & shadow[slot].origin != RESTORING then
        if best = SHADOW_DEPTH then
          best := slot;
        end;
      end;
    end;
  end;
  return best;
end;

function oldest_of_kind(kind: kind_t): used_t;
var best: used_t;
begin
  best := SHADOW_DEPTH;
  for slot: slot_t do
    if slot < used then
      if shadow[slot].item.kind = kind & shadow[slot].origin != RESTORING then
        if best = SHADOW_DEPTH then
          best := slot;
        end;
      end;
    end;
  end;
  return best;
end;

-- A replayed record waits at the head of its kind for the delivery limit
function replay_ready(kind: kind_t): boolean;
var slot: used_t;
begin
  if !replaying() then
    return false;
  end;
  slot := oldest_of_kind(kind);
  if slot = SHADOW_DEPTH then
    return false;
  end;
  return run[shadow[slot].item.queue] = RUN & count[shadow[slot].item.queue] < DELIVER_LIMIT;
end;

function write_in_pipe(queue: queue_t): boolean;
begin
  return pipe.valid & pipe.queue = queue & pipe.operation != READ_CONTEXT;
end;

-- Where a doorbell at the head of its slice buffer goes
function doorbell_action(queue: queue_t): action_t;
begin
  if run[queue] = RUN & !(REPLAY_BEFORE_NEW & replaying()) then
    if count[queue] < DELIVER_LIMIT | !DELIVER_GATE then
      return DELIVER;
    end;
    return WAIT;
  end;
  if free_entries() > 0 then
    return TO_SHADOW;
  end;
  if run[queue] = STOPPED then
    return WAIT;
  end;
  if oldest_of_queue(queue) != SHADOW_DEPTH then
    if !EJECT_RULE then
      return WAIT;
    end;
    if count[queue] < DELIVER_LIMIT | !GATE_EJECT then
      return EJECT;
    end;
    return WAIT;
  end;
  if count[queue] < DELIVER_LIMIT | !DELIVER_GATE then
    return DELIVER;
  end;
  return WAIT;
end;

-- Where a completion goes once its DMA has left the count. The ejected record
-- takes the place of the completion's DMA in the count, so it needs no gate.
function completion_action(queue: queue_t): action_t;
begin
  if run[queue] = RUN & !(REPLAY_BEFORE_NEW & replaying()) then
    return DELIVER;
  end;
  if free_entries() > 0 then
    return TO_SHADOW;
  end;
  if oldest_of_queue(queue) != SHADOW_DEPTH then
    if !EJECT_RULE then
      return WAIT;
    end;
    return EJECT;
  end;
  return DELIVER;
end;

-- Occurrences of one record that the slice or the image owns
function owners(queue: queue_t; kind: kind_t; sequence: sequence_t): 0..8;
var total: 0..8;
begin
  total := 0;
  if doorbell_buffer.valid & kind = DOORBELL then
    if doorbell_buffer.item.queue = queue & doorbell_buffer.item.sequence = sequence then
      total := total + 1;
    end;
  end;
  if completion_buffer.valid & kind = COMPLETION then
    if completion_buffer.item.queue = queue & completion_buffer.item.sequence = sequence then
      total := total + 1;
    end;
  end;
  for slot: slot_t do
    if slot < used then
      if shadow[slot].origin != RESTORING & shadow[slot].item.queue = queue & shadow[slot].item.kind = kind & shadow[slot].item.sequence = sequence then
        total := total + 1;
      end;
    end;
  end;
  if image_state = IMAGE_OWNED then
    for slot: slot_t do
      if slot < image_used then
        if image[slot].queue = queue & image[slot].kind = kind & image[slot].sequence = sequence then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

-- SHADOW UPDATES

procedure remove_entry(slot: slot_t);
begin
  for later: slot_t do
    if later >= slot & later + 1 < used then
      shadow[later] := shadow[later + 1];
    end;
  end;
  undefine shadow[used - 1];
  used := used - 1;
end;

procedure append_entry(item: record_t; origin: origin_t);
begin
  assert used < SHADOW_DEPTH "shadow overflow";
  shadow[used].item := item;
  shadow[used].saved := false;
  shadow[used].origin := origin;
  used := used + 1;
end;

-- Sequence numbers count from the next record the engine expects, so that
-- states differ only in what matters. Delivery moves every later record down
-- by one, and the delivered copy is removed by the caller.
procedure renumber(queue: queue_t; kind: kind_t);
begin
  alive[queue][kind] := alive[queue][kind] - 1;
  if doorbell_buffer.valid & kind = DOORBELL & doorbell_buffer.item.queue = queue & doorbell_buffer.item.sequence > 0 then
    doorbell_buffer.item.sequence := doorbell_buffer.item.sequence - 1;
  end;
  if completion_buffer.valid & kind = COMPLETION & completion_buffer.item.queue = queue & completion_buffer.item.sequence > 0 then
    completion_buffer.item.sequence := completion_buffer.item.sequence - 1;
  end;
  for slot: slot_t do
    if slot < used then
      if shadow[slot].item.queue = queue & shadow[slot].item.kind = kind & shadow[slot].item.sequence > 0 then
        shadow[slot].item.sequence := shadow[slot].item.sequence - 1;
      end;
    end;
    if slot < image_used then
      if image[slot].queue = queue & image[slot].kind = kind & image[slot].sequence > 0 then
        image[slot].sequence := image[slot].sequence - 1;
      end;
    end;
  end;
end;

-- Delivery to the queue engine adds one to the count
procedure deliver(item: record_t);
begin
  assert item.sequence = 0 "record out of order";
  renumber(item.queue, item.kind);
  if COUNT_DELIVERED then
    assert count[item.queue] < ISSUE_LIMIT "count past the issue limit";
    count[item.queue] := count[item.queue] + 1;
  end;
  pending[item.queue] := pending[item.queue] + 1;
end;

-- The arriving record is passed by reference because the delivery renumbers it
procedure eject_and_append(var item: record_t);
var slot: used_t;
begin
  slot := oldest_of_queue(item.queue);
  deliver(shadow[slot].item);
  remove_entry(slot);
  append_entry(item, ARRIVED);
end;

procedure clear_image();
begin
  image_state := NO_IMAGE;
  image_used := 0;
  undefine image;
end;

-- START

startstate
begin
  undefine shadow;
  undefine image;
  undefine doorbell_buffer.item;
  undefine completion_buffer.item;
  undefine pipe.operation;
  undefine pipe.queue;
  for queue: queue_t do
    run[queue] := RUN;
    count[queue] := 0;
    dma_open[queue] := 0;
    pending[queue] := 0;
    read_done[queue] := false;
    for kind: kind_t do
      alive[queue][kind] := 0;
    end;
  end;
  function_state := FUNCTION_IDLE;
  guest_paused := false;
  doorbell_buffer.valid := false;
  completion_buffer.valid := false;
  pipe.valid := false;
  used := 0;
  reserved := 0;
  other := 0;
  image_state := NO_IMAGE;
  image_used := 0;
  written := 0;
  restoring := false;
  discarded := false;
end;

-- HOST

ruleset queue: queue_t do
  rule "host rings doorbell"
    !guest_paused & !doorbell_buffer.valid & alive[queue][DOORBELL] < ALIVE_LIMIT
  ==>
  begin
    doorbell_buffer.valid := true;
    doorbell_buffer.item.queue := queue;
    doorbell_buffer.item.kind := DOORBELL;
    doorbell_buffer.item.sequence := alive[queue][DOORBELL];
    alive[queue][DOORBELL] := alive[queue][DOORBELL] + 1;
  end;

  rule "host completes DMA"
    dma_open[queue] > 0 & !completion_buffer.valid & alive[queue][COMPLETION] < ALIVE_LIMIT
  ==>
  begin
    dma_open[queue] := dma_open[queue] - 1;
    completion_buffer.valid := true;
    completion_buffer.item.queue := queue;
    completion_buffer.item.kind := COMPLETION;
    completion_buffer.item.sequence := alive[queue][COMPLETION];
    alive[queue][COMPLETION] := alive[queue][COMPLETION] + 1;
  end;
end;

rule "other function takes an entry"
  other < OTHER_LIMIT & free_entries() > 0
==>
begin
  other := other + 1;
end;

rule "other function frees its entry"
  other > 0
==>
begin
  other := other - 1;
end;

-- RECORDS AT THE SLICE

rule "doorbell reaches slice"
  doorbell_buffer.valid & doorbell_action(doorbell_buffer.item.queue) != WAIT
==>
var item: record_t;
begin
  item := doorbell_buffer.item;
  switch doorbell_action(item.queue)
  case DELIVER:
    deliver(item);
  case TO_SHADOW:
    append_entry(item, ARRIVED);
  case EJECT:
    eject_and_append(doorbell_buffer.item);
  end;
  doorbell_buffer.valid := false;
  undefine doorbell_buffer.item;
end;

rule "completion reaches slice"
  completion_buffer.valid & completion_action(completion_buffer.item.queue) != WAIT
==>
var item: record_t;
begin
  item := completion_buffer.item;
  assert count[item.queue] > 0 "completion found a zero count";
  assert run[item.queue] != STOPPED "completion for a stopped queue";
  count[item.queue] := count[item.queue] - 1;
  switch completion_action(item.queue)
  case DELIVER:
    deliver(item);
  case TO_SHADOW:
    append_entry(item, ARRIVED);
  case EJECT:
    eject_and_append(completion_buffer.item);
  end;
  completion_buffer.valid := false;
  undefine completion_buffer.item;
end;

ruleset kind: kind_t do
  rule "replay oldest record"
    replay_ready(kind)
  ==>
  var slot: used_t;
  begin
    slot := oldest_of_kind(kind);
    deliver(shadow[slot].item);
    remove_entry(slot);
  end;
end;

-- QUEUE ENGINE AND CONTEXT PORT

ruleset queue: queue_t do
  rule "engine reads context"
    !pipe.valid & pending[queue] > 0 & !read_done[queue]
  ==>
  begin
    pipe.valid := true;
    pipe.operation := READ_CONTEXT;
    pipe.queue := queue;
  end;

  rule "engine writes and retires"
    !pipe.valid & read_done[queue]
  ==>
  begin
    pipe.valid := true;
    pipe.operation := WRITE_RETIRE;
    pipe.queue := queue;
  end;

  -- issues are tried one past the limit to see BUSY
  rule "engine writes handle and issues"
    !pipe.valid & dma_open[queue] + pending[queue] < ISSUE_LIMIT + 1
  ==>
  begin
    pipe.valid := true;
    pipe.operation := WRITE_ISSUE;
    pipe.queue := queue;
  end;
end;

rule "context pipeline answers"
  pipe.valid
==>
var queue: queue_t;
begin
  queue := pipe.queue;
  switch pipe.operation
  case READ_CONTEXT:
    read_done[queue] := true;
  case WRITE_RETIRE:
    assert run[queue] != STOPPED "retiring write dropped as STOPPED";
    if COUNT_DELIVERED then
      assert count[queue] > 0 "retiring write found a zero count";
      count[queue] := count[queue] - 1;
    end;
    pending[queue] := pending[queue] - 1;
    read_done[queue] := false;
  case WRITE_ISSUE:
    if run[queue] = STOPPED then
      -- status STOPPED, the engine keeps its work
    elsif count[queue] >= ISSUE_LIMIT & ISSUE_GATE then
      -- status BUSY
    else
      assert count[queue] < ISSUE_LIMIT "count past the issue limit";
      count[queue] := count[queue] + 1;
      dma_open[queue] := dma_open[queue] + 1;
    end;
  end;
  pipe.valid := false;
  undefine pipe.operation;
  undefine pipe.queue;
end;

-- QUIESCE

ruleset queue: queue_t do
  rule "queue stops"
    run[queue] = STOPPING & count[queue] = 0 & !write_in_pipe(queue)
  ==>
  begin
    run[queue] := STOPPED;
  end;
end;

rule "function quiesced"
  function_state = FUNCTION_STOPPING & forall queue: queue_t do run[queue] = STOPPED end
==>
begin
  function_state := FUNCTION_STOPPED;
end;

-- COMMANDS

rule "STOP"
  function_state = FUNCTION_IDLE
==>
begin
  for queue: queue_t do
    run[queue] := STOPPING;
  end;
  function_state := FUNCTION_STOPPING;
end;

rule "guest paused"
  !guest_paused
==>
begin
  guest_paused := true;
end;

rule "SAVE"
  (function_state = FUNCTION_STOPPED | function_state = FUNCTION_SAVED) & !restoring & image_state != IMAGE_OWNED
==>
begin
  undefine image;
  for slot: slot_t do
    if slot < used then
      image[slot] := shadow[slot].item;
      shadow[slot].saved := true;
    end;
  end;
  image_used := used;
  image_state := IMAGE_COPY;
  function_state := FUNCTION_SAVED;
end;

rule "DISCARD"
  function_state = FUNCTION_SAVED & guest_paused
==>
var refused: boolean;
begin
  refused := exists slot: slot_t do slot < used & !shadow[slot].saved end;
  if DISCARD_SEES_BUFFER & doorbell_buffer.valid then
    refused := true;
  end;
  if !refused then
    while used > 0 do
      remove_entry(0);
    end;
    image_state := IMAGE_OWNED;
    function_state := FUNCTION_STOPPED;
    discarded := true;
  end;
end;

rule "RESUME"
  (function_state = FUNCTION_STOPPED | function_state = FUNCTION_SAVED) & !restoring & image_state != IMAGE_OWNED
==>
begin
  for queue: queue_t do
    run[queue] := RUN;
  end;
  for slot: slot_t do
    if slot < used then
      shadow[slot].saved := false;
    end;
  end;
  clear_image();
  function_state := FUNCTION_IDLE;
  guest_paused := false;
end;

-- RESERVE is refused with no effect when the image does not fit
rule "RESTORE"
  function_state = FUNCTION_STOPPED & image_state = IMAGE_OWNED & !restoring & free_entries() >= image_used
==>
begin
  reserved := image_used;
  written := 0;
  restoring := true;
  discarded := false;
  if !GUEST_WAITS_FOR_RESUME then
    guest_paused := false;
  end;
end;

rule "restore writes a record"
  restoring & written < image_used
==>
begin
  assert reserved > 0 "restore record without a reserved entry";
  append_entry(image[written], RESTORING);
  reserved := reserved - 1;
  written := written + 1;
end;

rule "restore ends"
  restoring & written = image_used
==>
begin
  for slot: slot_t do
    if slot < used then
      shadow[slot].origin := ARRIVED;
    end;
  end;
  clear_image();
  restoring := false;
  written := 0;
end;

-- A device restore that fails sends RELEASE
rule "restore fails, RELEASE"
  restoring
==>
var slot: 0..SHADOW_DEPTH;
begin
  slot := 0;
  while slot < used do
    if shadow[slot].origin = RESTORING then
      remove_entry(slot);
    else
      slot := slot + 1;
    end;
  end;
  reserved := 0;
  written := 0;
  restoring := false;
end;

-- OWNERSHIP, DATA AND ORDER

invariant "every record has exactly one owner"
  forall queue: queue_t do forall kind: kind_t do forall sequence: sequence_t do
    owners(queue, kind, sequence) = (sequence < alive[queue][kind] ? 1 : 0)
  end end end;

invariant "restoring entries come from the image"
  forall slot: slot_t do
    slot < used -> (shadow[slot].origin = RESTORING ->
      (restoring & image_state = IMAGE_OWNED & exists position: slot_t do position < written & image[position] = shadow[slot].item end))
  end;

invariant "count is open DMAs plus delivered records"
  COUNT_DELIVERED -> forall queue: queue_t do
    count[queue] = dma_open[queue] + pending[queue]
      + ((completion_buffer.valid & completion_buffer.item.queue = queue) ? 1 : 0)
  end;

invariant "a stopped queue has no open work"
  forall queue: queue_t do
    run[queue] = STOPPED -> (count[queue] = 0 & pending[queue] = 0 & dma_open[queue] = 0)
  end;

invariant "nothing of the function is left behind after DISCARD"
  discarded -> (used = 0 & !doorbell_buffer.valid & !completion_buffer.valid);

invariant "shadow entries add up"
  used + reserved + other <= SHADOW_DEPTH;

-- PROGRESS

liveness "slice can drain"
  !doorbell_buffer.valid & !completion_buffer.valid & !pipe.valid & used = 0
    & forall queue: queue_t do pending[queue] = 0 end;

liveness "STOP ends"
  function_state != FUNCTION_STOPPING;

cover "eject under a full shadow"
  used = SHADOW_DEPTH & function_state = FUNCTION_STOPPING & doorbell_buffer.valid;

cover "restore beside another function's entry"
  restoring & other > 0;

cover "replay waits at the delivery limit"
  replaying() & exists queue: queue_t do count[queue] >= DELIVER_LIMIT end;
