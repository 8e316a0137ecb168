-- Slice context pipeline, cycle by cycle, against the in-order port rules.

-- SIZES
const
  QUEUES: 2;
  ISSUE_LIMIT: 2;             -- stands for the issue limit 48
  DELIVER_LIMIT: 1;           -- stands for the delivery limit 32
  RESERVE_AHEAD: 3;
  LATENCY: 5;
  AFTER_BANK_EDGE: 3;         -- S2 to S4 have no input and no stall, so they are not modelled

-- RULE SWITCHES
-- Each is true in the design. The model target clears one at a time with sed
-- and expects the checker to fail, so every switch must stay on its own line.
const
  READY_FROM_RESERVATION: true;
  STOP_WATCHES_LOOKUP: true;
  STOP_SEES_SAME_CYCLE_COUNT: true;
  WRITE_AT_READ_EDGE: true;
  COUNT_ADDS_ALL_CHANGES: true;

type
  queue_t: 0..QUEUES-1;
  data_t: 0..1;
  count_t: 0..ISSUE_LIMIT;
  age_t: 0..LATENCY;
  run_t: enum {RUN, STOPPING, STOPPED};
  operation_t: enum {READ_CONTEXT, WRITE_CONTEXT, WRITE_RETIRE, WRITE_ISSUE, NO_REQUEST};
  status_t: enum {STATUS_OK, STATUS_STOPPED, STATUS_BUSY, STATUS_ERROR};
  event_t: enum {NO_EVENT, RECORD_DELIVERED, COMPLETION_ARRIVED, STOP, RESUME};

  -- request between acceptance and the bank edge
  request_t: record
    valid: boolean;
    operation: operation_t;
    queue: queue_t;
    data: data_t;             -- write data, or the data a read must return
    commit: boolean;          -- write with status OK
    age: age_t;
  end;

var
  -- tables of the slice
  run: array [queue_t] of run_t;
  count: array [queue_t] of count_t;
  bank: array [queue_t] of data_t;

  -- stages E0 and S1
  e0: request_t;
  s1: request_t;

  -- stream slots, reserved[0] is this cycle's
  reserved: array [0..RESERVE_AHEAD-1] of boolean;
  stream_e0: boolean;
  stream_s1: boolean;
  delayed_write: request_t;

  -- in-order reference, updated where each request is ordered
  reference_count: array [queue_t] of count_t;
  reference_bank: array [queue_t] of data_t;

-- PORT RULES

function status_of(operation: operation_t; state: run_t; open: count_t): status_t;
begin
  switch operation
  case WRITE_CONTEXT:
    if state = STOPPED then return STATUS_STOPPED; end;
  case WRITE_RETIRE:
    if state = STOPPED then return STATUS_STOPPED; end;
    if open = 0 then return STATUS_ERROR; end;
  case WRITE_ISSUE:
    if state = STOPPED then return STATUS_STOPPED; end;
    if open >= ISSUE_LIMIT then return STATUS_BUSY; end;
  end;
  return STATUS_OK;
end;

function count_change(operation: operation_t; status: status_t): -1..1;
begin
  if status != STATUS_OK then return 0; end;
  if operation = WRITE_ISSUE then return 1; end;
  if operation = WRITE_RETIRE then return -1; end;
  return 0;
end;

function is_write(operation: operation_t): boolean;
begin
  return operation = WRITE_CONTEXT | operation = WRITE_RETIRE | operation = WRITE_ISSUE;
end;

function is_read(operation: operation_t): boolean;
begin
  return operation = READ_CONTEXT;
end;

function writes_in(stage: request_t; queue: queue_t): boolean;
begin
  return stage.valid & stage.queue = queue & is_write(stage.operation);
end;

procedure clear_request(var stage: request_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Bank edge of one request: reads sample and writes commit at the same edge.
-- The handle of WRITE_ISSUE goes to the descriptor store in the same slot, so
-- only the context bank carries data here.
procedure bank_access(stage: request_t);
begin
  assert stage.age + AFTER_BANK_EDGE = LATENCY "response not exactly 5 cycles after acceptance";
  if stage.operation = READ_CONTEXT then
    assert bank[stage.queue] = stage.data "read misses an earlier write";
  end;
  if stage.commit then
    assert run[stage.queue] != STOPPED "write lands after STOPPED";
    if stage.operation != WRITE_ISSUE then
      bank[stage.queue] := stage.data;
    end;
  end;
end;

-- START

startstate
begin
  for queue: queue_t do
    run[queue] := RUN;
    count[queue] := 0;
    bank[queue] := 0;
    reference_count[queue] := 0;
    reference_bank[queue] := 0;
  end;
  clear_request(e0);
  clear_request(s1);
  clear_request(delayed_write);
  for slot: 0..RESERVE_AHEAD-1 do
    reserved[slot] := false;
  end;
  stream_e0 := false;
  stream_s1 := false;
end;

-- ONE CYCLE

ruleset operation: operation_t; queue: queue_t; data: data_t; reserve: boolean; event: event_t; event_queue: queue_t do
  rule "clock edge"
    -- inputs that do not matter are held at zero to keep the states apart
    (operation = NO_REQUEST -> (queue = 0 & data = 0))
    & ((is_read(operation) | operation = WRITE_ISSUE) -> data = 0)
    & ((event = NO_EVENT | event = STOP | event = RESUME) -> event_queue = 0)
    & (event = RECORD_DELIVERED -> (run[event_queue] != STOPPED & count[event_queue] < DELIVER_LIMIT))
    & (event = COMPLETION_ARRIVED -> (run[event_queue] != STOPPED
        & count[event_queue] >= 1 + ((e0.valid & e0.queue = event_queue & e0.operation = WRITE_RETIRE) ? 1 : 0)))
    & (event = STOP -> exists any: queue_t do run[any] = RUN end)
    & (event = RESUME -> forall any: queue_t do run[any] = STOPPED end)
  ==>
  var ready: boolean;
  var status: status_t;
  var reference_status: status_t;
  var change: array [queue_t] of -2..2;
  var next_count: -2..ISSUE_LIMIT + 2;
  var next_run: array [queue_t] of run_t;
  var next_s1: request_t;
  begin
    -- BANK EDGE
    if stream_s1 then
      assert !s1.valid "request meets the stream in a bank slot";
    end;
    if WRITE_AT_READ_EDGE then
      if s1.valid then
        bank_access(s1);
      end;
    else
      if s1.valid & !s1.commit then
        bank_access(s1);
      end;
      if delayed_write.valid then
        bank_access(delayed_write);
      end;
    end;

    -- LOOKUP IN E0
    for any: queue_t do
      change[any] := 0;
    end;
    clear_request(next_s1);
    if e0.valid then
      status := status_of(e0.operation, run[e0.queue], count[e0.queue]);
      reference_status := status_of(e0.operation, run[e0.queue], reference_count[e0.queue]);
      assert status = reference_status "status differs from the in-order rules";
      change[e0.queue] := count_change(e0.operation, status);
      next_s1 := e0;
      next_s1.age := e0.age + 1;
      next_s1.commit := status = STATUS_OK & is_write(e0.operation);
      if e0.operation = READ_CONTEXT then
        next_s1.data := reference_bank[e0.queue];
      end;
      if next_s1.commit & e0.operation != WRITE_ISSUE then
        reference_bank[e0.queue] := e0.data;
      end;
    end;

    -- RECORDS AND COMMANDS
    for any: queue_t do
      next_run[any] := run[any];
    end;
    switch event
    case RECORD_DELIVERED:
      if COUNT_ADDS_ALL_CHANGES | change[event_queue] = 0 then
        change[event_queue] := change[event_queue] + 1;
      end;
    case COMPLETION_ARRIVED:
      if COUNT_ADDS_ALL_CHANGES | change[event_queue] = 0 then
        change[event_queue] := change[event_queue] - 1;
      end;
    case STOP:
      for any: queue_t do
        if run[any] = RUN then
          next_run[any] := STOPPING;
        end;
      end;
    case RESUME:
      for any: queue_t do
        next_run[any] := RUN;
      end;
    end;

    -- COUNT TABLE
    for any: queue_t do
      next_count := count[any] + change[any];
      assert next_count >= 0 "count below zero";
      assert next_count <= ISSUE_LIMIT "count past the issue limit";
      reference_count[any] := reference_count[any] + count_change(
        (e0.valid & e0.queue = any) ? e0.operation : NO_REQUEST,
        (e0.valid & e0.queue = any) ? status : STATUS_OK)
        + ((event = RECORD_DELIVERED & event_queue = any) ? 1 : 0)
        - ((event = COMPLETION_ARRIVED & event_queue = any) ? 1 : 0);

      -- STOPPING TO STOPPED
      if run[any] = STOPPING
        & (STOP_SEES_SAME_CYCLE_COUNT -> next_count = 0)
        & (!STOP_SEES_SAME_CYCLE_COUNT -> count[any] = 0)
        & !(STOP_WATCHES_LOOKUP & writes_in(e0, any))
        & !((!WRITE_AT_READ_EDGE) & (writes_in(s1, any) | writes_in(delayed_write, any))) then
        next_run[any] := STOPPED;
      end;
      count[any] := next_count;
      run[any] := next_run[any];
    end;

    -- SHIFT
    if !WRITE_AT_READ_EDGE then
      clear_request(delayed_write);
      if s1.valid & s1.commit then
        delayed_write := s1;
      end;
    end;
    s1 := next_s1;

    -- ACCEPTANCE
    ready := !(READY_FROM_RESERVATION & reserved[0]);
    clear_request(e0);
    if operation != NO_REQUEST & ready then
      e0.valid := true;
      e0.operation := operation;
      e0.queue := queue;
      e0.data := data;
      e0.commit := false;
      e0.age := 1;
    end;

    -- STREAM SLOTS
    stream_s1 := stream_e0;
    stream_e0 := reserved[0];
    for slot: 0..RESERVE_AHEAD-2 do
      reserved[slot] := reserved[slot + 1];
    end;
    reserved[RESERVE_AHEAD - 1] := reserve;
  end;
end;

-- CHECKS BETWEEN CYCLES

invariant "count matches the in-order rules"
  forall queue: queue_t do count[queue] = reference_count[queue] end;

invariant "a stopped queue has no open work"
  forall queue: queue_t do run[queue] = STOPPED -> count[queue] = 0 end;

invariant "a stopped queue has no write left to land"
  forall queue: queue_t do
    run[queue] = STOPPED -> !(s1.valid & s1.commit & s1.queue = queue)
  end;

cover "read right behind a write of the same queue"
  s1.valid & s1.commit & s1.operation = WRITE_CONTEXT & e0.valid & e0.operation = READ_CONTEXT & e0.queue = s1.queue;

cover "stream slot between two requests"
  stream_e0 & s1.valid & reserved[0] = false;

cover "queue stops while its count falls"
  exists queue: queue_t do run[queue] = STOPPED end;
