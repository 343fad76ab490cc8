const
  CONTEXT_COUNT: 2;
  VALUE_LIMIT: 4;
  QUEUE_DEPTH: 2;
  DESCRIPTOR_LIMIT: 4;
  WINDOW_LIMIT: 2;

type
  context_id: 0..CONTEXT_COUNT-1;
  value_t: 0..VALUE_LIMIT-1;
  queue_count_t: 0..QUEUE_DEPTH;
  window_id: 0..WINDOW_LIMIT-1;

  -- pass stands for the outcome of every check other than the offset, which is data
  stage_t: record
    valid: boolean;
    context: context_id;
    pass: boolean;
    data: value_t;
  end;

  write_back_t: record
    valid: boolean;
    context: context_id;
    data: value_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    context: context_id;
    data: value_t;
    sequence: boolean;
    id: window_id;
  end;

  intake_t: record
    valid: boolean;
    context: context_id;
    pass: boolean;
  end;

var
  ram: array [context_id] of value_t;
  intake: intake_t;
  read_stage: stage_t;
  check_stage: stage_t;
  write_back: write_back_t;
  window: request_t;
  window_first: boolean;
  -- context c is on port c
  grants: array [context_id] of queue_count_t;

  staging: request_t;
  ahb_busy: boolean;
  ahb_hold: boolean;
  ahb_sequence: boolean;
  response_valid: boolean;
  response_sequence: boolean;
  response_id: window_id;

  logical: array [context_id] of value_t;
  software: request_t;
  descriptors_left: 0..DESCRIPTOR_LIMIT;
  windows_left: 0..WINDOW_LIMIT;
  ahb_resets_left: 0..1;

function locked(c: context_id): boolean;
begin
  return (read_stage.valid & read_stage.context = c)
    | (check_stage.valid & check_stage.context = c)
    | (write_back.valid & write_back.context = c);
end;

-- descriptors and the scheduler

ruleset context: context_id; pass: boolean do
  rule "descriptor arrives"
    !intake.valid & descriptors_left > 0
  ==>
  begin
    descriptors_left := descriptors_left - 1;
    intake.valid := true;
    intake.context := context;
    intake.pass := pass;
    window_first := window.valid & window.context = context;
  end;
end;

ruleset port: context_id do
  rule "scheduler retires a grant"
    grants[port] > 0
  ==>
  begin
    grants[port] := grants[port] - 1;
  end;
end;

-- AHB slave on fab_clk

procedure start_transfer(write: boolean; context: context_id; value: value_t);
begin
  windows_left := windows_left - 1;
  ahb_busy := true;
  ahb_sequence := !ahb_sequence;
  staging.valid := true;
  staging.write := write;
  staging.context := context;
  if write then staging.data := value; else undefine staging.data; end;
  staging.sequence := ahb_sequence;
  staging.id := WINDOW_LIMIT - 1 - windows_left;
  software := staging;
end;

ruleset context: context_id; value: value_t do
  rule "software writes a context through the window"
    !ahb_busy & !ahb_hold & windows_left > 0
  ==>
  begin
    start_transfer(true, context, value);
  end;
end;

ruleset context: context_id do
  rule "software reads a context through the window"
    !ahb_busy & !ahb_hold & windows_left > 0
  ==>
  var value: value_t;
  begin
    undefine value;
    start_transfer(false, context, value);
  end;
end;

rule "AHB takes the response"
  response_valid
==>
begin
  if ahb_busy & response_sequence = ahb_sequence then
    assert response_id = software.id "AHB takes the response of another access";
    ahb_busy := false;
  end;
  response_valid := false;
  undefine response_sequence;
  undefine response_id;
end;

-- the staging fields have no reset, and only a request not yet taken by the core is dropped
rule "AHB reset"
  ahb_resets_left > 0
==>
begin
  ahb_resets_left := 0;
  ahb_busy := false;
  ahb_hold := true;
  ahb_sequence := false;
  staging.valid := false;
end;

rule "AHB leaves hold"
  ahb_hold & !window.valid & !staging.valid & !response_valid
==>
begin
  ahb_hold := false;
end;

-- one core clock

rule "clock"
  true
==>
var
  next_read: stage_t;
  next_check: stage_t;
  next_write_back: write_back_t;
  check_leaves: boolean;
  read_moves: boolean;
  data: value_t;
begin
  next_read := read_stage;
  next_check := check_stage;
  undefine next_write_back;
  next_write_back.valid := false;

  -- check stage, stalled while the port's grant queue is full
  check_leaves := false;
  if check_stage.valid then
    if grants[check_stage.context] < QUEUE_DEPTH then
      check_leaves := true;
      data := check_stage.data;
      if write_back.valid & write_back.context = check_stage.context then
        data := write_back.data;
      end;
      if data != logical[check_stage.context] then error "descriptor sees a stale context"; end;
      if check_stage.pass then
        next_write_back.valid := true;
        next_write_back.context := check_stage.context;
        next_write_back.data := (data + 1) % VALUE_LIMIT;
        logical[check_stage.context] := (data + 1) % VALUE_LIMIT;
        grants[check_stage.context] := grants[check_stage.context] + 1;
      end;
    end;
  end;

  -- read stage into check stage
  read_moves := read_stage.valid & (!check_stage.valid | check_leaves);
  if read_moves then
    next_check := read_stage;
  elsif check_leaves then
    undefine next_check;
    next_check.valid := false;
  end;
  if read_moves then
    undefine next_read;
    next_read.valid := false;
  end;

  -- arbiter order is write-back, window, descriptor
  if write_back.valid then
    ram[write_back.context] := write_back.data;
    if next_read.valid & next_read.context = write_back.context then
      next_read.data := write_back.data;
    end;
    if next_check.valid & next_check.context = write_back.context then
      next_check.data := write_back.data;
    end;

  elsif window.valid & !locked(window.context) then
    if window.write then
      if window.context != software.context | window.data != software.data then
        error "window write uses other data than software wrote";
      end;
      ram[window.context] := window.data;
      logical[window.context] := window.data;
    elsif ram[window.context] != logical[window.context] then
      error "window read sees a stale context";
    end;
    response_valid := true;
    response_sequence := window.sequence;
    response_id := window.id;
    undefine window;
    window.valid := false;
    window_first := false;

  -- a window access waiting for the lock holds back descriptors for its context
  elsif intake.valid & !next_read.valid & !(window.valid & window.context = intake.context) then
    if window_first & window.valid then error "descriptor passes an earlier window access"; end;
    next_read.valid := true;
    next_read.context := intake.context;
    next_read.pass := intake.pass;
    next_read.data := ram[intake.context];
    undefine intake;
    intake.valid := false;
    window_first := false;
  end;

  -- core accepts a window request from the AHB side
  if staging.valid & !window.valid then
    window := staging;
    staging.valid := false;
    if intake.valid & intake.context = window.context then window_first := false; end;
  end;

  read_stage := next_read;
  check_stage := next_check;
  write_back := next_write_back;
end;

function quiet(): boolean;
begin
  return !intake.valid & !read_stage.valid & !check_stage.valid & !write_back.valid
    & !window.valid & !staging.valid;
end;

invariant "context store matches the order of accesses"
  quiet() -> forall c: context_id do ram[c] = logical[c] end;

liveness "every access completes" quiet();

liveness "every AHB transfer ends" !ahb_busy;

startstate
begin
  for c: context_id do
    ram[c] := 0;
    logical[c] := 0;
    grants[c] := 0;
  end;
  undefine intake;
  intake.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine check_stage;
  check_stage.valid := false;
  undefine write_back;
  write_back.valid := false;
  undefine window;
  window.valid := false;
  window_first := false;
  undefine staging;
  staging.valid := false;
  ahb_busy := false;
  ahb_hold := false;
  ahb_sequence := false;
  response_valid := false;
  undefine response_sequence;
  undefine response_id;
  undefine software;
  descriptors_left := DESCRIPTOR_LIMIT;
  windows_left := WINDOW_LIMIT;
  ahb_resets_left := 1;
end;
