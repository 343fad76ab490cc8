const
  CONTEXT_COUNT: 3;
  PORT_COUNT: 2;
  OFFSET_LIMIT: 3;
  LENGTH_LIMIT: 2;
  QUEUE_DEPTH: 1;
  DESCRIPTOR_LIMIT: 4;
  WINDOW_LIMIT: 1;
  WINDOW_WAIT_LIMIT: 3;
  LINK_RESET_LIMIT: 1;

  -- when false, only a link reset fails a check
  FAILING_CHECKS: false;

  -- when true, a grant that joins a list with the link reset flag of the check stage
  -- moves its port's mark to itself
  MARK_JOINING_GRANT: true;

type
  context_id: 0..CONTEXT_COUNT-1;
  port_id: 0..PORT_COUNT-1;
  offset_t: 0..OFFSET_LIMIT-1;
  length_t: 1..LENGTH_LIMIT;
  descriptor_id: 0..DESCRIPTOR_LIMIT-1;
  queue_count_t: 0..QUEUE_DEPTH;
  wait_count_t: 0..WINDOW_WAIT_LIMIT;

  -- id is also the transfer tag, and pass stands for the outcome of every check other
  -- than the offset and the link reset
  stage_t: record
    valid: boolean;
    decided: boolean;
    context: context_id;
    id: descriptor_id;
    pass: boolean;
    length: length_t;
    data: offset_t;
    link_reset: boolean;
  end;

  write_back_t: record
    valid: boolean;
    context: context_id;
    data: offset_t;
  end;

  grant_t: record
    valid: boolean;
    reserved: boolean;
    context: context_id;
    id: descriptor_id;
    offset: offset_t;
    length: length_t;
    link_reset: boolean;
  end;

  entry_t: record
    valid: boolean;
    id: descriptor_id;
    length: length_t;
    link: context_id;
  end;

  list_t: record
    filled: boolean;
    head: context_id;
    tail: context_id;
    marked: boolean;
    mark: context_id;
  end;

  refill_phase_t: enum { REFILL_IDLE, REFILL_REQUEST, REFILL_READ, REFILL_LOAD };

  refill_t: record
    phase: refill_phase_t;
    port: port_id;
    context: context_id;
    id: descriptor_id;
    length: length_t;
    data: offset_t;
    link_reset: boolean;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    context: context_id;
    data: offset_t;
  end;

  window_read_t: record
    valid: boolean;
    context: context_id;
    data: offset_t;
    expected: offset_t;
  end;

  -- what each descriptor must arrive at its queue with
  ghost_state_t: enum { GHOST_IDLE, GHOST_PENDING, GHOST_WAITING };

  ghost_t: record
    state: ghost_state_t;
    context: context_id;
    offset: offset_t;
    length: length_t;
    link_reset: boolean;
    written: boolean;
  end;

var
  ram: array [context_id] of offset_t;
  intake: stage_t;
  address_stage: stage_t;
  check_stage: stage_t;
  write_back: write_back_t;
  window_read: window_read_t;

  park: array [port_id] of grant_t;
  park_turn: port_id;
  store: array [context_id] of entry_t;
  list: array [port_id] of list_t;
  refill: refill_t;
  refill_turn: port_id;
  grants: array [port_id] of queue_count_t;
  link_reset: array [port_id] of boolean;
  link_resets_left: 0..LINK_RESET_LIMIT;

  window: request_t;
  window_first: boolean;
  window_wait: wait_count_t;

  logical: array [context_id] of offset_t;
  ghost: array [descriptor_id] of ghost_t;
  descriptors_left: 0..DESCRIPTOR_LIMIT;
  windows_left: 0..WINDOW_LIMIT;

-- contexts 0 and 1 are on port 0, context 2 on port 1
function port_of(c: context_id): port_id;
begin
  if c < 2 then return 0; else return 1; end;
end;

function locked(c: context_id): boolean;
begin
  return (address_stage.valid & address_stage.context = c)
    | (check_stage.valid & !check_stage.decided & check_stage.context = c);
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_grant(var grant: grant_t);
begin
  undefine grant;
  grant.valid := false;
  grant.reserved := false;
end;

procedure finish(id: descriptor_id);
begin
  undefine ghost[id];
  ghost[id].state := GHOST_IDLE;
end;

-- grant queue write, with the checks of what arrives
procedure deliver(grant: grant_t; port: port_id);
begin
  alias expect: ghost[grant.id] do
    if expect.state != GHOST_WAITING then
      error "grant reaches a queue twice or without a passing check";
    end;
    if grant.context != expect.context | port_of(expect.context) != port then
      error "grant reaches the queue of another port";
    end;
    if grant.length != expect.length then
      error "grant reaches its queue with another length";
    end;
    if !expect.written & grant.offset != expect.offset then
      error "grant reaches its queue with another offset";
    end;

    -- a grant queued during the link reset gets the status from the queue
    if !link_reset[port] & grant.link_reset != expect.link_reset then
      error "grant reaches its queue with the wrong link reset status";
    end;
  end;

  for j: descriptor_id do
    if j < grant.id & ghost[j].state = GHOST_WAITING then
      if port_of(ghost[j].context) = port then
        error "grant passes an earlier grant of its port";
      end;
    end;
  end;

  if grants[port] = QUEUE_DEPTH then error "grant queue overflows"; end;
  grants[port] := grants[port] + 1;
  finish(grant.id);
end;

procedure append(c: context_id; id: descriptor_id; length: length_t);
var
  p: port_id;
begin
  p := port_of(c);
  if store[c].valid then error "context has two stored grants"; end;
  store[c].valid := true;
  store[c].id := id;
  store[c].length := length;
  undefine store[c].link;
  if list[p].filled then
    store[list[p].tail].link := c;
  else
    list[p].filled := true;
    list[p].head := c;
  end;
  list[p].tail := c;
end;

-- descriptors, ports and link resets

ruleset context: context_id; pass: boolean; length: length_t do
  rule "descriptor arrives"
    !intake.valid & descriptors_left > 0 & (pass | FAILING_CHECKS)
  ==>
  var
    id: descriptor_id;
  begin
    id := DESCRIPTOR_LIMIT - descriptors_left;
    descriptors_left := descriptors_left - 1;
    intake.valid := true;
    intake.decided := false;
    intake.context := context;
    intake.id := id;
    intake.pass := pass;
    intake.length := length;
    ghost[id].state := GHOST_PENDING;
    window_first := window.valid & window.context = context;
  end;
end;

-- a port without credit is a port whose rule never fires
ruleset port: port_id do
  rule "port retires a grant"
    grants[port] > 0
  ==>
  begin
    grants[port] := grants[port] - 1;
  end;

  rule "link reset starts"
    !link_reset[port] & link_resets_left > 0
  ==>
  begin
    link_resets_left := link_resets_left - 1;
    link_reset[port] := true;
  end;

  rule "link reset ends"
    link_reset[port]
  ==>
  begin
    link_reset[port] := false;
  end;
end;

-- window accesses, one at a time as the AHB slave gives them, and none to context 1,
-- which mirrors context 0

procedure start_window(write: boolean; context: context_id; value: offset_t);
begin
  windows_left := windows_left - 1;
  window.valid := true;
  window.write := write;
  window.context := context;
  if write then window.data := value; else undefine window.data; end;
  window_wait := 0;
end;

ruleset context: context_id; value: offset_t do
  rule "software writes a context through the window"
    !window.valid & !window_read.valid & windows_left > 0 & context != 1
  ==>
  begin
    start_window(true, context, value);
  end;
end;

ruleset context: context_id do
  rule "software reads a context through the window"
    !window.valid & !window_read.valid & windows_left > 0 & context != 1
  ==>
  var value: offset_t;
  begin
    undefine value;
    start_window(false, context, value);
  end;
end;

-- one core clock

rule "clock"
  true
==>
var
  next_address: stage_t;
  next_check: stage_t;
  next_write_back: write_back_t;
  next_park: array [port_id] of grant_t;
  grant: grant_t;
  delivering: boolean;
  deliver_port: port_id;
  refill_start: boolean;
  refill_port: port_id;
  passing: boolean;
  holds: boolean;
  leaves: boolean;
  park_free: boolean;
  address_empty: boolean;
  window_taken: boolean;
  c: context_id;
  p: port_id;
  head: context_id;
  phase: refill_phase_t;
begin
  phase := refill.phase;
  address_empty := !address_stage.valid & !window_read.valid;
  next_address := address_stage;
  next_check := check_stage;
  next_park := park;
  undefine next_write_back;
  next_write_back.valid := false;

  -- park delivery, round robin and ahead of the check stage
  delivering := false;
  undefine deliver_port;
  for step: 0..PORT_COUNT-1 do
    p := (park_turn + step) % PORT_COUNT;
    if !delivering & park[p].valid & grants[p] < QUEUE_DEPTH then
      delivering := true;
      deliver_port := p;
    end;
  end;
  if delivering then
    deliver(park[deliver_port], deliver_port);
    clear_grant(next_park[deliver_port]);
    park_turn := (deliver_port + 1) % PORT_COUNT;
  end;
  for q: port_id do
    if next_park[q].valid then
      next_park[q].link_reset := park[q].link_reset | link_reset[q];
    end;
  end;

  -- refill F0 choice, from the lists as they stand at the start of the cycle
  refill_start := false;
  undefine refill_port;
  if refill.phase = REFILL_IDLE then
    for step: 0..PORT_COUNT-1 do
      p := (refill_turn + step) % PORT_COUNT;
      if !refill_start & list[p].filled & !park[p].reserved & !park[p].valid then
        refill_start := true;
        refill_port := p;
      end;
    end;
  end;

  -- check stage, decided in its first cycle
  passing := false;
  holds := false;
  leaves := false;
  if check_stage.valid then
    c := check_stage.context;
    p := port_of(c);
    if !check_stage.decided then
      if check_stage.data != logical[c] then error "descriptor sees a stale context"; end;
      passing := check_stage.pass & !link_reset[p];
      if passing then
        next_write_back.valid := true;
        next_write_back.context := c;
        next_write_back.data := (check_stage.data + check_stage.length) % OFFSET_LIMIT;
        logical[c] := next_write_back.data;
        ghost[check_stage.id].state := GHOST_WAITING;
        ghost[check_stage.id].context := c;
        ghost[check_stage.id].offset := check_stage.data;
        ghost[check_stage.id].length := check_stage.length;
        ghost[check_stage.id].link_reset := false;
        ghost[check_stage.id].written := false;
      else
        finish(check_stage.id);
        leaves := true;
      end;
    else
      passing := true;
    end;

    if passing then
      park_free := !park[p].reserved & (!park[p].valid | (delivering & deliver_port = p));
      undefine grant;
      grant.valid := true;
      grant.reserved := false;
      grant.context := c;
      grant.id := check_stage.id;
      grant.offset := check_stage.data;
      grant.length := check_stage.length;
      grant.link_reset := (check_stage.decided & check_stage.link_reset) | link_reset[p];

      if store[c].valid then
        holds := true;
      elsif !park[p].valid & !park[p].reserved & !list[p].filled
            & grants[p] < QUEUE_DEPTH & !delivering then
        deliver(grant, p);
        leaves := true;
      elsif park_free & !list[p].filled then
        next_park[p] := grant;
        leaves := true;
      else
        append(c, check_stage.id, check_stage.length);
        if MARK_JOINING_GRANT & grant.link_reset then
          list[p].marked := true;
          list[p].mark := c;
        end;
        leaves := true;
      end;
    end;
  end;

  -- address stage into check stage, which is free by the entry rule
  if address_stage.valid then
    if check_stage.valid & !leaves then error "address stage meets a held check stage"; end;
    next_check := address_stage;
    clear_stage(next_address);
  elsif leaves then
    clear_stage(next_check);
  elsif check_stage.valid then
    next_check.decided := true;
    undefine next_check.pass;
    next_check.link_reset := (check_stage.decided & check_stage.link_reset)
      | link_reset[port_of(check_stage.context)];
  end;

  -- write-back lands, and the address stage takes its word by forwarding
  if write_back.valid then
    ram[write_back.context] := write_back.data;
    if address_stage.valid & address_stage.context = write_back.context then
      next_check.data := write_back.data;
    end;
    if window_read.valid & window_read.context = write_back.context then
      window_read.data := write_back.data;
    end;
  end;

  -- window read returns through its own register
  if window_read.valid then
    if window_read.data != window_read.expected then error "window read sees a stale context"; end;
    undefine window_read;
    window_read.valid := false;
  end;

  -- arbiter order is write-back, window, refill, descriptor
  window_taken := false;
  if write_back.valid then
    -- the write-back has the RAM
  elsif window.valid & !locked(window.context) & (window.write | address_empty) then
    window_taken := true;
    c := window.context;
    if window.write then
      ram[c] := window.data;
      logical[c] := window.data;

      -- a grant that leaves the store later takes the written context
      for j: descriptor_id do
        if ghost[j].state = GHOST_WAITING then
          if ghost[j].context = c then
            if (store[c].valid & store[c].id = j)
               | (check_stage.valid & check_stage.decided & check_stage.id = j) then
              ghost[j].written := true;
              undefine ghost[j].offset;
            end;
          end;
        end;
      end;
    else
      window_read.valid := true;
      window_read.context := c;
      window_read.data := ram[c];
      window_read.expected := logical[c];
    end;
    undefine window;
    window.valid := false;
    window_first := false;

  elsif phase = REFILL_REQUEST then
    p := refill.port;
    if !list[p].filled then error "refill finds an empty list"; end;
    head := list[p].head;
    refill.phase := REFILL_READ;
    refill.context := head;
    refill.id := store[head].id;
    refill.length := store[head].length;
    refill.data := ram[head];
    refill.link_reset := list[p].marked | link_reset[p];
    if list[p].marked & list[p].mark = head then
      list[p].marked := false;
      undefine list[p].mark;
    end;
    if list[p].tail = head then
      list[p].filled := false;
      undefine list[p].head;
      undefine list[p].tail;
    else
      list[p].head := store[head].link;
    end;
    undefine store[head];
    store[head].valid := false;

  elsif intake.valid & address_empty & !holds & !window.valid then
    if window_first then error "descriptor passes an earlier window access"; end;
    next_address := intake;
    next_address.data := ram[intake.context];
    clear_stage(intake);
    window_first := false;
  end;

  if window.valid & !window_taken then
    if window_wait = WINDOW_WAIT_LIMIT then error "window access waits too long"; end;
    window_wait := window_wait + 1;
  else
    window_wait := 0;
  end;

  -- refill F2 and F3, and the F0 start
  if phase = REFILL_LOAD then
    p := refill.port;
    next_park[p].valid := true;
    next_park[p].reserved := false;
    next_park[p].context := refill.context;
    next_park[p].id := refill.id;
    next_park[p].offset := (refill.data + OFFSET_LIMIT - refill.length) % OFFSET_LIMIT;
    next_park[p].length := refill.length;
    next_park[p].link_reset := refill.link_reset | link_reset[p];
    undefine refill;
    refill.phase := REFILL_IDLE;
  elsif phase = REFILL_READ then
    -- a passing descriptor of the same context in the check stage has the stored grant's end
    -- as its offset, and its write-back may already be in the RAM
    if check_stage.valid & passing & check_stage.context = refill.context then
      refill.data := check_stage.data;
    end;
    refill.link_reset := refill.link_reset | link_reset[refill.port];
    refill.phase := REFILL_LOAD;
  end;
  if refill_start then
    next_park[refill_port].reserved := true;
    refill.phase := REFILL_REQUEST;
    refill.port := refill_port;
    refill_turn := (refill_port + 1) % PORT_COUNT;
  end;

  -- marks and status seen by waiting grants
  for q: port_id do
    if link_reset[q] then
      if list[q].filled then
        list[q].marked := true;
        list[q].mark := list[q].tail;
      else
        list[q].marked := false;
        undefine list[q].mark;
      end;
    end;
  end;

  address_stage := next_address;
  check_stage := next_check;
  write_back := next_write_back;
  park := next_park;

  for j: descriptor_id do
    if ghost[j].state = GHOST_WAITING then
      if link_reset[port_of(ghost[j].context)] then
        ghost[j].link_reset := true;
      end;
    end;
  end;
end;

-- structure of the parks, the store and the lists

function places(id: descriptor_id): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if check_stage.valid & check_stage.decided & check_stage.id = id then count := count + 1; end;
  for q: port_id do
    if park[q].valid & park[q].id = id then count := count + 1; end;
  end;
  for c: context_id do
    if store[c].valid & store[c].id = id then count := count + 1; end;
  end;
  if (refill.phase = REFILL_READ | refill.phase = REFILL_LOAD) & refill.id = id then
    count := count + 1;
  end;
  return count;
end;

function list_intact(q: port_id): boolean;
var
  c: context_id;
  visited: 0..CONTEXT_COUNT;
  entries: 0..CONTEXT_COUNT;
  mark_seen: boolean;
begin
  entries := 0;
  for e: context_id do
    if store[e].valid & port_of(e) = q then entries := entries + 1; end;
  end;
  if !list[q].filled then
    return entries = 0 & !list[q].marked;
  end;

  c := list[q].head;
  visited := 1;
  mark_seen := list[q].marked & list[q].mark = c;
  while c != list[q].tail do
    if !store[c].valid | port_of(c) != q | visited = CONTEXT_COUNT then return false; end;
    c := store[c].link;
    visited := visited + 1;
    if list[q].marked & list[q].mark = c then mark_seen := true; end;
  end;
  return store[c].valid & port_of(c) = q & visited = entries & (mark_seen | !list[q].marked);
end;

invariant "every waiting grant is in exactly one place"
  forall j: descriptor_id do
    (ghost[j].state = GHOST_WAITING) = (places(j) = 1)
    & (ghost[j].state != GHOST_WAITING -> places(j) = 0)
  end;

invariant "every list holds exactly the stored grants of its port"
  forall q: port_id do list_intact(q) end;

invariant "a park is held exactly while its refill is in flight"
  forall q: port_id do
    park[q].reserved = (refill.phase != REFILL_IDLE & refill.port = q)
    & !(park[q].reserved & park[q].valid)
  end;

function quiet(): boolean;
begin
  return !intake.valid & !address_stage.valid & !check_stage.valid & !write_back.valid
    & !window_read.valid & !window.valid & refill.phase = REFILL_IDLE
    & forall q: port_id do !park[q].valid & !list[q].filled end;
end;

invariant "context store matches the order of accesses"
  quiet() -> forall c: context_id do ram[c] = logical[c] end;

liveness "every descriptor and window access completes" quiet();

startstate
begin
  for c: context_id do
    ram[c] := 0;
    logical[c] := 0;
    undefine store[c];
    store[c].valid := false;
  end;
  for q: port_id do
    grants[q] := 0;
    link_reset[q] := false;
    clear_grant(park[q]);
    undefine list[q];
    list[q].filled := false;
    list[q].marked := false;
  end;
  for j: descriptor_id do
    finish(j);
  end;
  park_turn := 0;
  refill_turn := 0;
  undefine refill;
  refill.phase := REFILL_IDLE;
  clear_stage(intake);
  clear_stage(address_stage);
  clear_stage(check_stage);
  undefine write_back;
  write_back.valid := false;
  undefine window_read;
  window_read.valid := false;
  undefine window;
  window.valid := false;
  window_first := false;
  window_wait := 0;
  descriptors_left := DESCRIPTOR_LIMIT;
  windows_left := WINDOW_LIMIT;
  link_resets_left := LINK_RESET_LIMIT;
end;
