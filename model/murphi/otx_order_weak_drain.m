-- lane 0 is always on, lane 1 sits on VDD_SW behind the clamps

const
  INFLIGHT: 3;
  IDS: 3;
  BEATS: 2;
  BUS_DEPTH: 1;
  CREDITS: 2;
  FAULTS: 1;

type
  lane_t: 0..1;
  session_t: scalarset(2);
  id_t: scalarset(IDS);
  order_t: 0..INFLIGHT - 1;
  fill_t: 0..INFLIGHT;
  beats_t: 0..BEATS;
  bus_index_t: 0..BUS_DEPTH - 1;
  bus_fill_t: 0..BUS_DEPTH;
  slot_index_t: 0..CREDITS - 1;
  slot_fill_t: 0..CREDITS;
  fault_count_t: 0..FAULTS;

  power_t: enum { OFF, REQUEST, HOLD, RELEASE, ON, DRAIN };
  transfer_kind_t: enum { DATA, META };
  slot_state_t: enum { PENDING, ARRIVED, LOST };

  message_t: record
    id: id_t;
    session: session_t;
    lane: lane_t;
    discarded: boolean;
    may_abort: boolean;
    started: boolean;
  end;

  transfer_t: record
    kind: transfer_kind_t;
    lane: lane_t;
    id: id_t;
  end;

  ticket_t: record
    lane: lane_t;
    id: id_t;
  end;

  stored_t: record
    id: id_t;
    complete: boolean;
    beats: beats_t;
  end;

  lane_state_t: record
    receiving: boolean;
    receive_id: id_t;
    queue: array [order_t] of stored_t;
    count: fill_t;
    announced: boolean;
  end;

  ready_t: record
    valid: boolean;
    id: id_t;
    beats: beats_t;
  end;

  -- one beat request on its way through a lane and the chain
  slot_t: record
    lane: lane_t;
    id: id_t;
    last: boolean;
    beat: boolean;
    state: slot_state_t;
  end;

var
  -- checker, in order of acceptance
  scoreboard: array [order_t] of message_t;
  accepted: fill_t;
  egress_open: boolean;
  egress_id: id_t;
  egress_beats: beats_t;

  -- dispatch and broadcast bus
  dispatch_active: boolean;
  dispatch_lane: lane_t;
  dispatch_id: id_t;
  dispatch_data_sent: boolean;
  dispatch_upper_enable: boolean;
  bus: array [bus_index_t] of transfer_t;
  bus_count: bus_fill_t;

  -- lanes
  lanes: array [lane_t] of lane_state_t;
  upper_idle_seen: boolean;

  -- merge
  tickets: array [order_t] of ticket_t;
  ticket_count: fill_t;
  ready: array [lane_t] of ready_t;
  serving: boolean;
  serve_lane: lane_t;
  serve_id: id_t;
  serve_beats: beats_t;
  serve_sent: beats_t;
  slots: array [slot_index_t] of slot_t;
  slot_count: slot_fill_t;

  -- power state machine, synchronizers and the chip's power controller
  power: power_t;
  power_up_requested: boolean;
  fault_pending: boolean;
  request_stage: boolean;
  request_pin: boolean;
  good_pin: boolean;
  good_sync: boolean;
  rail_up: boolean;
  faults_left: fault_count_t;

-- region

function clamps_open(): boolean;
begin
  return power = ON | power = DRAIN;
end;

function region_in_reset(): boolean;
begin
  return power = OFF | power = REQUEST | power = HOLD;
end;

function upper_flush(): boolean;
begin
  return !clamps_open();
end;

function lane_idle(l: lane_t): boolean;
begin
  return !lanes[l].receiving & lanes[l].count = 0;
end;

-- scoreboard

function position(id: id_t): fill_t;
begin
  for i: order_t do
    if i < accepted then
      if scoreboard[i].id = id then
        return i;
      endif;
    endif;
  endfor;
  return accepted;
end;

procedure remove_message(index: fill_t);
begin
  for i: order_t do
    if i >= index & i + 1 < accepted then
      scoreboard[i] := scoreboard[i + 1];
    endif;
  endfor;
  accepted := accepted - 1;
  undefine scoreboard[accepted];
end;

function id_in_use(id: id_t): boolean;
begin
  if position(id) < accepted then
    return true;
  endif;
  if dispatch_active then
    if dispatch_id = id then
      return true;
    endif;
  endif;
  for i: bus_index_t do
    if i < bus_count then
      if bus[i].id = id then
        return true;
      endif;
    endif;
  endfor;
  for i: order_t do
    if i < ticket_count then
      if tickets[i].id = id then
        return true;
      endif;
    endif;
  endfor;
  for l: lane_t do
    if lanes[l].receiving then
      if lanes[l].receive_id = id then
        return true;
      endif;
    endif;
    for i: order_t do
      if i < lanes[l].count then
        if lanes[l].queue[i].id = id then
          return true;
        endif;
      endif;
    endfor;
    if ready[l].valid then
      if ready[l].id = id then
        return true;
      endif;
    endif;
  endfor;
  if serving then
    if serve_id = id then
      return true;
    endif;
  endif;
  for i: slot_index_t do
    if i < slot_count then
      if slots[i].id = id then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- egress checks

procedure egress_beat(id: id_t; last: boolean);
var index: fill_t;
begin
  index := position(id);
  assert index < accepted "beat of a message that has left or was never accepted";
  assert !scoreboard[index].discarded "beat of a discarded message";
  if egress_open then
    assert egress_id = id "beats of two messages interleave";
  else
    for i: order_t do
      if i < index then
        assert scoreboard[i].session != scoreboard[index].session "session order broken at the egress";
      endif;
    endfor;
    assert index = 0 "message leaves ahead of one accepted before it";
    egress_open := true;
    egress_id := id;
    egress_beats := 0;
    scoreboard[index].started := true;
  endif;
  assert egress_beats < BEATS "more beats than the message has";
  egress_beats := egress_beats + 1;
  assert last = (egress_beats = BEATS) "tlast on the wrong beat";
  if last then
    egress_open := false;
    undefine egress_id;
    undefine egress_beats;
    remove_message(index);
  endif;
end;

procedure egress_abort(id: id_t);
var index: fill_t;
begin
  index := position(id);
  assert egress_open & egress_id = id "abort beat for a message that has not started";
  assert scoreboard[index].may_abort "message cut without a power fault";
  egress_open := false;
  undefine egress_id;
  undefine egress_beats;
  remove_message(index);
end;

procedure declare_drop(id: id_t);
var index: fill_t;
begin
  index := position(id);
  assert index < accepted "dropped message is unknown";
  assert scoreboard[index].may_abort "message lost without a power fault";
  assert !scoreboard[index].started "message dropped after its first beat";
  remove_message(index);
end;

procedure retire_discarded(id: id_t);
var index: fill_t;
begin
  index := position(id);
  assert index < accepted "retired message is unknown";
  assert scoreboard[index].discarded "message retired without a beat";
  assert index = 0 "discarded message retires out of order";
  remove_message(index);
end;

-- queues

procedure pop_bus();
begin
  for i: bus_index_t do
    if i + 1 < bus_count then
      bus[i] := bus[i + 1];
    endif;
  endfor;
  bus_count := bus_count - 1;
  undefine bus[bus_count];
end;

procedure pop_ticket();
begin
  for i: order_t do
    if i + 1 < ticket_count then
      tickets[i] := tickets[i + 1];
    endif;
  endfor;
  ticket_count := ticket_count - 1;
  undefine tickets[ticket_count];
end;

procedure pop_lane(l: lane_t);
begin
  for i: order_t do
    if i + 1 < lanes[l].count then
      lanes[l].queue[i] := lanes[l].queue[i + 1];
    endif;
  endfor;
  lanes[l].count := lanes[l].count - 1;
  undefine lanes[l].queue[lanes[l].count];
  lanes[l].announced := false;
end;

procedure remove_slot(index: slot_fill_t);
begin
  for i: slot_index_t do
    if i >= index & i + 1 < slot_count then
      slots[i] := slots[i + 1];
    endif;
  endfor;
  slot_count := slot_count - 1;
  undefine slots[slot_count];
end;

procedure stop_serving();
begin
  serving := false;
  undefine serve_lane;
  undefine serve_id;
  undefine serve_beats;
  undefine serve_sent;
end;

procedure push_slot(l: lane_t; id: id_t; last: boolean; beat: boolean; state: slot_state_t);
begin
  slots[slot_count].lane := l;
  slots[slot_count].id := id;
  slots[slot_count].last := last;
  slots[slot_count].beat := beat;
  slots[slot_count].state := state;
  slot_count := slot_count + 1;
end;

-- power

function dispatch_upper_busy(): boolean;
begin
  if dispatch_upper_enable then
    return true;
  endif;
  if dispatch_active then
    if dispatch_lane = 1 then
      return true;
    endif;
  endif;
  for i: bus_index_t do
    if i < bus_count then
      if bus[i].lane = 1 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function merge_upper_idle(): boolean;
begin
  for i: order_t do
    if i < ticket_count then
      if tickets[i].lane = 1 then
        return false;
      endif;
    endif;
  endfor;
  if serving then
    if serve_lane = 1 then
      return false;
    endif;
  endif;
  for i: slot_index_t do
    if i < slot_count then
      if slots[i].lane = 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- weakened on purpose: a queued upper ticket no longer holds DRAIN
function drained(): boolean;
begin
  if serving then
    if serve_lane = 1 then
      return false;
    endif;
  endif;
  for i: slot_index_t do
    if i < slot_count then
      if slots[i].lane = 1 then
        return false;
      endif;
    endif;
  endfor;
  return upper_idle_seen & !dispatch_upper_busy();
end;

procedure enter_off();
begin
  power := OFF;

  -- region reset and clamps
  lanes[1].receiving := false;
  undefine lanes[1].receive_id;
  for i: order_t do
    undefine lanes[1].queue[i];
  endfor;
  lanes[1].count := 0;
  lanes[1].announced := false;
  ready[1].valid := false;
  undefine ready[1].id;
  undefine ready[1].beats;
  upper_idle_seen := false;
  for i: slot_index_t do
    if i < slot_count then
      if slots[i].lane = 1 & slots[i].state = PENDING then
        slots[i].state := LOST;
      endif;
    endif;
  endfor;
end;

-- ingress and dispatch

ruleset s: session_t; l: lane_t; id: id_t do
  rule "dispatch takes a first beat"
    !dispatch_active & accepted < INFLIGHT & ticket_count < INFLIGHT & (l = 0 | dispatch_upper_enable)
    & !id_in_use(id)
  ==>
  begin
    -- a choice made on the registered enable after a fault is one of the fault's losses
    if l = 1 then
      assert power = ON | power = DRAIN | (power = OFF & fault_pending) "dispatch to an upper lane that is off";
    endif;

    scoreboard[accepted].id := id;
    scoreboard[accepted].session := s;
    scoreboard[accepted].lane := l;
    scoreboard[accepted].discarded := false;
    scoreboard[accepted].may_abort := l = 1 & power = OFF;
    scoreboard[accepted].started := false;
    accepted := accepted + 1;

    tickets[ticket_count].lane := l;
    tickets[ticket_count].id := id;
    ticket_count := ticket_count + 1;

    dispatch_active := true;
    dispatch_lane := l;
    dispatch_id := id;
    dispatch_data_sent := false;
  end;
end;

rule "dispatch sends the data beat"
  dispatch_active & !dispatch_data_sent & bus_count < BUS_DEPTH
==>
begin
  bus[bus_count].kind := DATA;
  bus[bus_count].lane := dispatch_lane;
  bus[bus_count].id := dispatch_id;
  bus_count := bus_count + 1;
  dispatch_data_sent := true;
end;

rule "dispatch sends the metadata transfer"
  dispatch_active & dispatch_data_sent & bus_count < BUS_DEPTH
==>
begin
  bus[bus_count].kind := META;
  bus[bus_count].lane := dispatch_lane;
  bus[bus_count].id := dispatch_id;
  bus_count := bus_count + 1;
  dispatch_active := false;
  undefine dispatch_lane;
  undefine dispatch_id;
  undefine dispatch_data_sent;
end;

rule "dispatch registers the upper dispatch enable"
  dispatch_upper_enable != (power = ON)
==>
begin
  dispatch_upper_enable := power = ON;
end;

-- lanes

rule "bus reaches a lane"
  bus_count > 0
==>
var transfer: transfer_t;
var index: fill_t;
begin
  transfer := bus[0];
  pop_bus();
  if transfer.lane = 1 & region_in_reset() then
    index := position(transfer.id);
    if index < accepted then
      assert scoreboard[index].may_abort "transfer lost in an upper lane that is off";
    endif;
  elsif transfer.kind = DATA then
    assert !lanes[transfer.lane].receiving "first beat while a message is open";
    lanes[transfer.lane].receiving := true;
    lanes[transfer.lane].receive_id := transfer.id;
  else
    assert lanes[transfer.lane].receiving & lanes[transfer.lane].receive_id = transfer.id
      "metadata without its data";
    lanes[transfer.lane].queue[lanes[transfer.lane].count].id := transfer.id;
    lanes[transfer.lane].queue[lanes[transfer.lane].count].complete := false;
    lanes[transfer.lane].count := lanes[transfer.lane].count + 1;
    lanes[transfer.lane].receiving := false;
    undefine lanes[transfer.lane].receive_id;
  endif;
end;

ruleset l: lane_t; kept: boolean do
  rule "lane translates its oldest message"
    (l = 0 | !region_in_reset())
    & exists i: order_t do i < lanes[l].count & !lanes[l].queue[i].complete endexists
  ==>
  var i: order_t;
  var index: fill_t;
  begin
    i := 0;
    while lanes[l].queue[i].complete do
      i := i + 1;
    endwhile;
    lanes[l].queue[i].complete := true;
    lanes[l].queue[i].beats := kept ? BEATS : 0;
    index := position(lanes[l].queue[i].id);
    assert index < accepted "lane holds a message that has left";
    scoreboard[index].discarded := !kept;
  end;
end;

ruleset l: lane_t do
  rule "lane shows msg_ready"
    lanes[l].count > 0 & lanes[l].queue[0].complete & !lanes[l].announced & !ready[l].valid
    & (l = 0 | clamps_open())
  ==>
  begin
    ready[l].valid := true;
    ready[l].id := lanes[l].queue[0].id;
    ready[l].beats := lanes[l].queue[0].beats;
    lanes[l].announced := true;
  end;

  rule "lane answers a beat request"
    (l = 0 | clamps_open())
    & exists i: slot_index_t do i < slot_count & slots[i].lane = l & slots[i].state = PENDING endexists
  ==>
  var i: slot_index_t;
  begin
    i := 0;
    while !(slots[i].lane = l & slots[i].state = PENDING) do
      i := i + 1;
    endwhile;
    assert lanes[l].count > 0 "beat request to an empty lane";
    assert lanes[l].queue[0].complete & lanes[l].announced & lanes[l].queue[0].id = slots[i].id
      "beat request for a message the lane does not show";
    slots[i].state := ARRIVED;
    if slots[i].last then
      pop_lane(l);
    endif;
  end;
end;

rule "upper idle reaches control"
  clamps_open() & upper_idle_seen != lane_idle(1)
==>
begin
  upper_idle_seen := lane_idle(1);
end;

-- merge

rule "merge drops an upper ticket while the region is clamped"
  !serving & ticket_count > 0 & upper_flush() & tickets[0].lane = 1
==>
begin
  declare_drop(tickets[0].id);
  pop_ticket();
end;

rule "merge grants the head ticket"
  !serving & ticket_count > 0 & ready[tickets[0].lane].valid & !(tickets[0].lane = 1 & upper_flush())
==>
var l: lane_t;
begin
  l := tickets[0].lane;
  assert ready[l].id = tickets[0].id "msg_ready belongs to another message";
  serving := true;
  serve_lane := l;
  serve_id := ready[l].id;
  serve_beats := ready[l].beats;
  serve_sent := 0;
  ready[l].valid := false;
  undefine ready[l].id;
  undefine ready[l].beats;
  pop_ticket();
end;

rule "merge requests a beat"
  serving & slot_count < CREDITS & !(serve_lane = 1 & upper_flush())
==>
var total: beats_t;
begin
  total := serve_beats = 0 ? 1 : serve_beats;
  push_slot(serve_lane, serve_id, serve_sent + 1 = total, serve_beats > 0, PENDING);
  serve_sent := serve_sent + 1;
  if serve_sent = total then
    stop_serving();
  endif;
end;

-- a marker takes the place of the requests not issued, unless a lost one is already queued
rule "merge stops serving an upper lane that was clamped"
  serving & serve_lane = 1 & upper_flush() & slot_count < CREDITS
==>
begin
  if !exists i: slot_index_t do i < slot_count & slots[i].id = serve_id & slots[i].state = LOST endexists then
    push_slot(1, serve_id, true, serve_beats > 0, LOST);
  endif;
  stop_serving();
end;

rule "merge forwards a beat"
  slot_count > 0 & slots[0].state = ARRIVED
==>
begin
  if slots[0].beat then
    egress_beat(slots[0].id, slots[0].last);
  else
    assert slots[0].last "request of a discarded message without req_last";
    retire_discarded(slots[0].id);
  endif;
  remove_slot(0);
end;

rule "merge ends a message cut by a power fault"
  slot_count > 0 & slots[0].state = LOST
==>
var id: id_t;
var i: slot_fill_t;
begin
  id := slots[0].id;
  i := 0;
  while i < slot_count do
    if slots[i].id = id then
      assert slots[i].state = LOST "beat arrives after a lost beat of its message";
      remove_slot(i);
    else
      i := i + 1;
    endif;
  endwhile;
  if serving then
    if serve_id = id then
      stop_serving();
    endif;
  endif;
  if egress_open then
    egress_abort(id);
  else
    declare_drop(id);
  endif;
end;

-- power state machine

rule "software writes POWER_CTRL"
  true
==>
begin
  power_up_requested := !power_up_requested;
end;

-- pwr_sw_req and the synchronized good must both have settled low before a new request,
-- and no upper ticket or transfer may be left from before
rule "power OFF to REQUEST"
  power = OFF & power_up_requested
  & !good_sync & !good_pin & !request_stage & !request_pin
  & merge_upper_idle() & !dispatch_upper_busy()
==>
begin
  power := REQUEST;
  fault_pending := false;
end;

rule "power REQUEST to HOLD"
  power = REQUEST & good_sync
==>
begin
  power := HOLD;
end;

rule "power HOLD to RELEASE"
  power = HOLD & good_sync
==>
begin
  power := RELEASE;
end;

rule "power RELEASE to ON"
  power = RELEASE & good_sync
==>
begin
  power := ON;
end;

rule "power ON to DRAIN"
  power = ON & good_sync & !power_up_requested
==>
begin
  power := DRAIN;
end;

rule "power DRAIN to OFF"
  power = DRAIN & good_sync & drained()
==>
begin
  enter_off();
end;

rule "power returns to OFF on a fall of good"
  (power = HOLD | power = RELEASE | power = ON | power = DRAIN) & !good_sync
==>
begin
  if power = ON | power = DRAIN then
    fault_pending := true;
    for i: order_t do
      if i < accepted then
        if scoreboard[i].lane = 1 then
          scoreboard[i].may_abort := true;
        endif;
      endif;
    endfor;
  endif;
  enter_off();
end;

-- synchronizers and the chip's power controller

rule "pwr_sw_req first stage"
  request_stage != (power != OFF)
==>
begin
  request_stage := power != OFF;
end;

rule "pwr_sw_req reaches the pin"
  request_pin != request_stage
==>
begin
  request_pin := request_stage;
end;

rule "power controller brings VDD_SW up"
  request_pin & !good_pin
==>
begin
  rail_up := true;
  good_pin := true;
end;

rule "power controller switches VDD_SW off"
  !request_pin & (good_pin | rail_up)
==>
begin
  good_pin := false;
  rail_up := false;
end;

rule "power controller drops pwr_sw_good"
  good_pin & faults_left > 0
==>
begin
  good_pin := false;
  faults_left := faults_left - 1;
end;

-- the integration notes keep VDD_SW in range until the core has seen the fall and clamped
rule "VDD_SW leaves its range after a fall of good"
  rail_up & !good_pin & !good_sync & !clamps_open()
==>
begin
  rail_up := false;
end;

rule "pwr_sw_good synchronized into clk"
  good_sync != good_pin
==>
begin
  good_sync := good_pin;
end;

startstate "core and fabric out of reset"
begin
  undefine scoreboard;
  accepted := 0;
  egress_open := false;
  undefine egress_id;
  undefine egress_beats;

  dispatch_active := false;
  undefine dispatch_lane;
  undefine dispatch_id;
  undefine dispatch_data_sent;
  dispatch_upper_enable := false;
  undefine bus;
  bus_count := 0;

  undefine lanes;
  for l: lane_t do
    lanes[l].receiving := false;
    lanes[l].count := 0;
    lanes[l].announced := false;
    ready[l].valid := false;
  endfor;
  upper_idle_seen := false;

  undefine tickets;
  ticket_count := 0;
  serving := false;
  undefine serve_lane;
  undefine serve_id;
  undefine serve_beats;
  undefine serve_sent;
  undefine slots;
  slot_count := 0;

  power := OFF;
  power_up_requested := false;
  fault_pending := false;
  request_stage := false;
  request_pin := false;
  good_pin := false;
  good_sync := false;
  rail_up := false;
  faults_left := FAULTS;
end;

invariant "clamps open only while VDD_SW is in range"
  clamps_open() -> rail_up;

invariant "no upper message left in a lane that is off"
  region_in_reset() -> lane_idle(1);

-- both at once: every message leaves or is declared lost, and the upper lanes come back
liveness "all messages gone with the upper lanes powered"
  accepted = 0 & power = ON;
