const
  GRANT_LIMIT: 3;
  QUEUE_DEPTH: 2;
  FRAME_LIMIT: 2;
  CREDIT_LIMIT: 2;
  FIFO_DEPTH: 2;
  REQUEST_DEPTH: 2;
  EVENT_DEPTH: 5;
  WIRE_DEPTH: 2;

type
  destination_t: enum { DEST_A, DEST_B };
  grant_id: 0..GRANT_LIMIT-1;
  grant_count: 0..GRANT_LIMIT;
  frame_id: 0..FRAME_LIMIT-1;
  frame_count: 0..FRAME_LIMIT;
  credit_t: 0..CREDIT_LIMIT;
  core_credit_t: -FIFO_DEPTH..CREDIT_LIMIT;
  status_t: enum { ST_PENDING, ST_OK, ST_OPEN_REJECTED, ST_LINK_RESET, ST_CORE_RESET };

  -- delivered counts the frames the link layer has received, the other counts are core state
  grant_t: record
    destination: destination_t;
    frames: frame_count;
    issued: frame_count;
    sent: frame_count;
    delivered: frame_count;
    status: status_t;
  end;

  frame_t: record
    grant: grant_id;
    index: frame_id;
  end;

  request_kind: enum { REQ_OPEN, REQ_CLOSE, REQ_RESUME };
  request_t: record
    kind: request_kind;
    destination: destination_t;
  end;

  event_kind: enum { EV_ACCEPT, EV_REJECT, EV_CREDIT, EV_CLOSED, EV_SENT, EV_IDLE };
  event_t: record
    kind: event_kind;
    frame: frame_t;
  end;

  wire_kind: enum { TX_OPEN, TX_CLOSE };
  wire_t: record
    kind: wire_kind;
    destination: destination_t;
  end;

  answer_kind: enum { RX_ACCEPT, RX_REJECT, RX_RRDY, RX_CLOSED };

  core_state_t: enum { CORE_WAIT_IDLE, CORE_CLOSED, CORE_OPENING, CORE_OPEN, CORE_CLOSING };
  half_state_t: enum { HALF_IDLE, HALF_OPENING, HALF_CONNECTED, HALF_CLOSING, HALF_RESUME_WAIT };
  layer_state_t: enum { LAYER_IDLE, LAYER_OPENING, LAYER_CONNECTED };

var
  grants: array [grant_id] of grant_t;
  offered: grant_count;
  head: grant_count;

  core_state: core_state_t;
  core_destination: destination_t;
  core_credit: core_credit_t;
  core_reset_level: boolean;
  core_link_reset_ack: boolean;
  core_resets_left: 0..1;

  requests: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  fifo: array [0..FIFO_DEPTH-1] of frame_t;
  fifo_count: 0..FIFO_DEPTH;
  events: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;

  half_state: half_state_t;
  half_destination: destination_t;
  half_credit: credit_t;
  half_reset_busy: boolean;
  half_reset_answered: boolean;
  link_reset_notice: boolean;

  wires: array [0..WIRE_DEPTH-1] of wire_t;
  wire_count: 0..WIRE_DEPTH;
  answers: array [0..WIRE_DEPTH-1] of answer_kind;
  answer_count: 0..WIRE_DEPTH;

  layer_state: layer_state_t;
  layer_destination: destination_t;
  layer_credit: credit_t;
  layer_closes_left: 0..1;
  link_resets_left: 0..1;

-- channels

procedure send_request(kind: request_kind; destination: destination_t);
begin
  assert request_count < REQUEST_DEPTH "request channel overflow";
  undefine requests[request_count];
  requests[request_count].kind := kind;
  if kind = REQ_OPEN then
    requests[request_count].destination := destination;
  end;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH-2 do
    if i + 1 < request_count then requests[i] := requests[i+1]; end;
  end;
  undefine requests[request_count-1];
  request_count := request_count - 1;
end;

procedure send_event(kind: event_kind);
begin
  assert event_count < EVENT_DEPTH "event channel overflow";
  undefine events[event_count];
  events[event_count].kind := kind;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i := 0 to EVENT_DEPTH-2 do
    if i + 1 < event_count then events[i] := events[i+1]; end;
  end;
  undefine events[event_count-1];
  event_count := event_count - 1;
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO_DEPTH-2 do
    if i + 1 < fifo_count then fifo[i] := fifo[i+1]; end;
  end;
  undefine fifo[fifo_count-1];
  fifo_count := fifo_count - 1;
end;

procedure flush_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure send_wire(kind: wire_kind);
begin
  assert wire_count < WIRE_DEPTH "wire overflow";
  undefine wires[wire_count];
  wires[wire_count].kind := kind;
  wire_count := wire_count + 1;
end;

procedure pop_wire();
begin
  for i := 0 to WIRE_DEPTH-2 do
    if i + 1 < wire_count then wires[i] := wires[i+1]; end;
  end;
  undefine wires[wire_count-1];
  wire_count := wire_count - 1;
end;

procedure send_answer(kind: answer_kind);
begin
  assert answer_count < WIRE_DEPTH "answer overflow";
  answers[answer_count] := kind;
  answer_count := answer_count + 1;
end;

procedure pop_answer();
begin
  for i := 0 to WIRE_DEPTH-2 do
    if i + 1 < answer_count then answers[i] := answers[i+1]; end;
  end;
  undefine answers[answer_count-1];
  answer_count := answer_count - 1;
end;

-- grant bookkeeping

procedure finish(g: grant_id; status: status_t);
begin
  if status = ST_OK then
    assert grants[g].delivered = grants[g].frames "grant completes with a frame lost";
  end;
  grants[g].status := status;
  undefine grants[g].issued;
  undefine grants[g].sent;
end;

procedure finish_all(status: status_t);
begin
  for g := 0 to GRANT_LIMIT-1 do
    if g >= head & g < offered then finish(g, status); end;
  end;
  head := offered;
end;

function next_unissued(): grant_count;
begin
  for g := 0 to GRANT_LIMIT-1 do
    if g >= head & g < offered then
      if grants[g].issued < grants[g].frames then return g; end;
    end;
  end;
  return GRANT_LIMIT;
end;

function frames_in_fifo(): 0..FIFO_DEPTH;
var count: 0..FIFO_DEPTH;
begin
  count := 0;
  for g := 0 to GRANT_LIMIT-1 do
    if g >= head & g < offered then
      count := count + grants[g].issued - grants[g].sent;
    end;
  end;
  return count;
end;

-- link layer receiving a frame on port_tx

procedure receive_frame(frame: frame_t);
begin
  if layer_state != LAYER_CONNECTED then error "frame outside a connection"; end;
  if layer_credit = 0 then error "frame without credit"; end;
  if grants[frame.grant].destination != layer_destination then error "frame sent to the wrong destination"; end;
  if grants[frame.grant].status != ST_PENDING then error "frame of a finished grant"; end;
  if frame.index != grants[frame.grant].delivered then error "frame lost, repeated or out of order"; end;
  for g := 0 to GRANT_LIMIT-1 do
    if g < frame.grant & grants[g].status = ST_PENDING then
      if grants[g].delivered < grants[g].frames then error "frame overtakes an earlier grant"; end;
    end;
  end;
  layer_credit := layer_credit - 1;
  grants[frame.grant].delivered := grants[frame.grant].delivered + 1;
end;

-- grants from the check stage

ruleset destination: destination_t; frames: 1..FRAME_LIMIT do
  rule "grant arrives"
    offered < GRANT_LIMIT & offered - head < QUEUE_DEPTH
  ==>
  begin
    grants[offered].destination := destination;
    grants[offered].frames := frames;
    grants[offered].issued := 0;
    grants[offered].sent := 0;
    grants[offered].delivered := 0;
    grants[offered].status := ST_PENDING;
    if core_link_reset_ack then
      finish(offered, ST_LINK_RESET);
      if head = offered then head := head + 1; end;
    end;
    offered := offered + 1;
  end;
end;

-- core half

rule "core opens for the head grant"
  core_state = CORE_CLOSED & head < offered & !core_link_reset_ack
==>
begin
  core_destination := grants[head].destination;
  send_request(REQ_OPEN, core_destination);
  core_state := CORE_OPENING;
end;

rule "core issues a frame"
  core_state = CORE_OPEN & core_credit > 0 & fifo_count < FIFO_DEPTH
  & next_unissued() < GRANT_LIMIT
  & grants[next_unissued()].destination = core_destination
==>
var g: grant_id;
begin
  g := next_unissued();
  fifo[fifo_count].grant := g;
  fifo[fifo_count].index := grants[g].issued;
  fifo_count := fifo_count + 1;
  grants[g].issued := grants[g].issued + 1;
  core_credit := core_credit - 1;
end;

rule "core closes"
  core_state = CORE_OPEN
  & (head = offered | grants[head].destination != core_destination)
==>
begin
  send_request(REQ_CLOSE, core_destination);
  core_state := CORE_CLOSING;
end;

rule "core takes a link event"
  event_count > 0 & core_state != CORE_WAIT_IDLE
==>
var event: event_t;
begin
  event := events[0];
  pop_event();
  switch event.kind
  case EV_ACCEPT:
    if core_state != CORE_OPENING then error "accept while no OPEN is pending"; end;
    core_state := CORE_OPEN;

  case EV_REJECT:
    -- frames held in the FIFO since an unsolicited close were flushed with the reject
    if core_state != CORE_OPENING then error "reject while no OPEN is pending"; end;
    finish(head, ST_OPEN_REJECTED);
    head := head + 1;
    for g := 0 to GRANT_LIMIT-1 do
      if g = head & g < offered then
        if grants[g].issued > grants[g].sent then
          finish(g, ST_OPEN_REJECTED);
          head := head + 1;
        end;
      end;
    end;
    core_credit := 0;
    core_state := CORE_CLOSED;
    undefine core_destination;

  case EV_CREDIT:
    if core_state = CORE_OPEN then
      if core_credit = CREDIT_LIMIT then error "credit beyond what the link layer gave"; end;
      core_credit := core_credit + 1;
    elsif core_state != CORE_CLOSING then
      error "credit outside a connection";
    end;

  case EV_CLOSED:
    -- frames still in the FIFO go out on the next connection and are owed from its credit
    if core_state = CORE_CLOSING | core_state = CORE_OPEN then
      core_credit := -frames_in_fifo();
      core_state := CORE_CLOSED;
      undefine core_destination;
    else
      error "closed while no connection";
    end;

  case EV_SENT:
    if event.frame.grant != head then error "frame sent out of grant order"; end;
    grants[head].sent := grants[head].sent + 1;
    if grants[head].sent = grants[head].frames then
      finish(head, ST_OK);
      head := head + 1;
    end;

  case EV_IDLE:
    error "idle while no core reset";
  end;
end;

rule "core waits for idle"
  event_count > 0 & core_state = CORE_WAIT_IDLE
==>
begin
  if events[0].kind = EV_IDLE then
    core_reset_level := false;
    core_state := CORE_CLOSED;
  end;
  pop_event();
end;

-- the resume request queues behind any request sent before the core saw the reset
rule "core sees a link reset"
  link_reset_notice & !core_link_reset_ack & request_count < REQUEST_DEPTH
==>
begin
  finish_all(ST_LINK_RESET);
  flush_fifo();
  if core_state != CORE_WAIT_IDLE then
    core_state := CORE_CLOSED;
    undefine requests[request_count];
    requests[request_count].kind := REQ_RESUME;
    request_count := request_count + 1;
  end;
  core_credit := 0;
  undefine core_destination;
  core_link_reset_ack := true;
end;

rule "core drops its link reset answer"
  !link_reset_notice & core_link_reset_ack
==>
begin
  core_link_reset_ack := false;
end;

-- a reset clears both ends of every core-to-link crossing
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := 0;
  finish_all(ST_CORE_RESET);
  core_state := CORE_WAIT_IDLE;
  core_credit := 0;
  undefine core_destination;
  core_reset_level := true;
  core_link_reset_ack := false;
  undefine requests;
  request_count := 0;
  undefine events;
  event_count := 0;
  flush_fifo();
end;

-- link half

rule "link half sees the core reset"
  core_reset_level & !half_reset_busy & !half_reset_answered & half_state != HALF_RESUME_WAIT
==>
begin
  half_reset_busy := true;
  flush_fifo();
  if half_state = HALF_CONNECTED then
    send_wire(TX_CLOSE);
    half_state := HALF_CLOSING;
  end;
end;

rule "link half reports idle"
  half_reset_busy & half_state = HALF_IDLE & event_count < EVENT_DEPTH
==>
begin
  half_reset_busy := false;
  half_reset_answered := true;
  send_event(EV_IDLE);
end;

rule "link half rearms"
  !core_reset_level & half_reset_answered
==>
begin
  half_reset_answered := false;
end;

rule "link half takes a request"
  request_count > 0 & !half_reset_busy & wire_count < WIRE_DEPTH
==>
var request: request_t;
begin
  request := requests[0];
  pop_request();
  if half_state = HALF_RESUME_WAIT then
    if request.kind = REQ_RESUME then
      half_state := HALF_IDLE;
      link_reset_notice := false;
    end;
  else
    switch request.kind
    case REQ_OPEN:
      if half_state != HALF_IDLE then error "OPEN request while the port is busy"; end;
      half_destination := request.destination;
      send_wire(TX_OPEN);
      wires[wire_count-1].destination := request.destination;
      half_state := HALF_OPENING;
    case REQ_CLOSE:
      if half_state = HALF_CONNECTED then
        if fifo_count > 0 then error "close requested with frames in the FIFO"; end;
        send_wire(TX_CLOSE);
        half_state := HALF_CLOSING;
      elsif half_state != HALF_IDLE then
        error "close request while opening or closing";
      end;
    case REQ_RESUME:
      error "resume request without a link reset";
    end;
  end;
end;

-- port_tx_ready is low once the link layer has closed
rule "link half sends a frame"
  half_state = HALF_CONNECTED & fifo_count > 0 & !half_reset_busy & half_credit > 0
  & layer_state = LAYER_CONNECTED & event_count < EVENT_DEPTH
==>
begin
  half_credit := half_credit - 1;
  receive_frame(fifo[0]);
  send_event(EV_SENT);
  events[event_count-1].frame := fifo[0];
  pop_fifo();
end;

rule "link half takes a link answer"
  answer_count > 0 & event_count < EVENT_DEPTH & wire_count < WIRE_DEPTH
==>
var answer: answer_kind;
begin
  answer := answers[0];
  pop_answer();
  switch answer
  case RX_ACCEPT:
    if half_state != HALF_OPENING then error "port_open_accept without port_open_req"; end;
    if half_reset_busy then
      send_wire(TX_CLOSE);
      half_state := HALF_CLOSING;
    else
      half_state := HALF_CONNECTED;
      half_credit := 0;
      send_event(EV_ACCEPT);
    end;

  case RX_REJECT:
    if half_state != HALF_OPENING then error "port_open_reject without port_open_req"; end;
    flush_fifo();
    half_state := HALF_IDLE;
    undefine half_destination;
    if !half_reset_busy then send_event(EV_REJECT); end;

  case RX_RRDY:
    if half_state = HALF_CONNECTED then
      half_credit := half_credit + 1;
      if !half_reset_busy then send_event(EV_CREDIT); end;
    elsif half_state != HALF_CLOSING then
      error "port_rrdy outside a connection";
    end;

  case RX_CLOSED:
    if half_state = HALF_CONNECTED | half_state = HALF_CLOSING then
      half_state := HALF_IDLE;
      undefine half_destination;
      half_credit := 0;
      if !half_reset_busy then send_event(EV_CLOSED); end;
    else
      error "port_closed without a connection";
    end;
  end;
end;

-- a core reset has cleared the request crossing, which leaves no request from before the link reset
rule "link half resumes on a core reset"
  half_state = HALF_RESUME_WAIT & core_reset_level
==>
begin
  half_state := HALF_IDLE;
  link_reset_notice := false;
end;

-- link_rst_n resets the link halves and the link layer behind them
rule "link reset"
  link_resets_left > 0
==>
begin
  link_resets_left := 0;
  half_state := HALF_RESUME_WAIT;
  undefine half_destination;
  half_credit := 0;
  half_reset_busy := false;
  half_reset_answered := false;
  link_reset_notice := true;
  flush_fifo();
  undefine requests;
  request_count := 0;
  undefine events;
  event_count := 0;
  undefine wires;
  wire_count := 0;
  undefine answers;
  answer_count := 0;
  layer_state := LAYER_IDLE;
  undefine layer_destination;
  layer_credit := 0;
end;

-- link layer

rule "link layer takes a request"
  wire_count > 0 & answer_count < WIRE_DEPTH
==>
var wire: wire_t;
begin
  wire := wires[0];
  pop_wire();
  switch wire.kind
  case TX_OPEN:
    if layer_state != LAYER_IDLE then error "second connection on one port"; end;
    layer_state := LAYER_OPENING;
    layer_destination := wire.destination;

  -- a close request that crossed an unsolicited port_closed is already answered
  case TX_CLOSE:
    if layer_state = LAYER_CONNECTED then
      layer_state := LAYER_IDLE;
      undefine layer_destination;
      layer_credit := 0;
      send_answer(RX_CLOSED);
    elsif layer_state != LAYER_IDLE then
      error "port_close_req while opening";
    end;
  end;
end;

rule "link layer accepts"
  layer_state = LAYER_OPENING & answer_count < WIRE_DEPTH
==>
begin
  layer_state := LAYER_CONNECTED;
  layer_credit := 0;
  send_answer(RX_ACCEPT);
end;

rule "link layer rejects"
  layer_state = LAYER_OPENING & answer_count < WIRE_DEPTH
==>
begin
  layer_state := LAYER_IDLE;
  undefine layer_destination;
  send_answer(RX_REJECT);
end;

rule "link layer gives credit"
  layer_state = LAYER_CONNECTED & layer_credit < CREDIT_LIMIT & answer_count < WIRE_DEPTH
==>
begin
  layer_credit := layer_credit + 1;
  send_answer(RX_RRDY);
end;

rule "link layer closes"
  layer_state = LAYER_CONNECTED & layer_closes_left > 0 & answer_count < WIRE_DEPTH
==>
begin
  layer_closes_left := 0;
  layer_state := LAYER_IDLE;
  undefine layer_destination;
  layer_credit := 0;
  send_answer(RX_CLOSED);
end;

-- end of a run

function quiet(): boolean;
begin
  return offered = GRANT_LIMIT & head = offered & request_count = 0 & event_count = 0
    & fifo_count = 0 & wire_count = 0 & answer_count = 0
    & core_state = CORE_CLOSED & !core_reset_level & !link_reset_notice & !core_link_reset_ack
    & half_state = HALF_IDLE & layer_state = LAYER_IDLE;
end;

rule "run finished"
  quiet()
==>
begin
end;

startstate
begin
  undefine grants;
  offered := 0;
  head := 0;
  core_state := CORE_CLOSED;
  undefine core_destination;
  core_credit := 0;
  core_reset_level := false;
  core_link_reset_ack := false;
  core_resets_left := 1;
  undefine requests;
  request_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine events;
  event_count := 0;
  half_state := HALF_IDLE;
  undefine half_destination;
  half_credit := 0;
  half_reset_busy := false;
  half_reset_answered := false;
  link_reset_notice := false;
  undefine wires;
  wire_count := 0;
  undefine answers;
  answer_count := 0;
  layer_state := LAYER_IDLE;
  undefine layer_destination;
  layer_credit := 0;
  layer_closes_left := 1;
  link_resets_left := 1;
end;

invariant "link half and link layer agree on the destination"
  half_state = HALF_CONNECTED & layer_state = LAYER_CONNECTED -> half_destination = layer_destination;

invariant "core and link half agree on the destination"
  core_state = CORE_OPEN & half_state = HALF_CONNECTED & !core_reset_level & !link_reset_notice
  -> core_destination = half_destination;

invariant "core credit never runs ahead of the link layer"
  core_state = CORE_OPEN & layer_state = LAYER_CONNECTED & !link_reset_notice
  -> core_credit <= layer_credit;

liveness "every grant finishes" head = offered;
