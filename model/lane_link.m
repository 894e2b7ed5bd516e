const
  LANES : 2;
  BUFFER_DEPTH : 2;
  POINTER_RANGE : 4;
  FIFO_DEPTH : 1;
  PERIOD : 4;
  TAGS : 8;
  GAP : TAGS;
  SKEW : 1;

  -- a request is raised only after the acknowledge of the last one is seen low
  WAIT_ACK_LOW : true;
  -- the requesting side clears its pointer only once it sees the acknowledge
  CLEAR_ON_ACK : true;
  -- a side stays blocked for one cycle after its hold terms fall
  HOLD_CYCLE : true;
  -- a reset lasts over a cycle of the other clock and one more of its own
  RESET_SPANS_PEER : true;
  -- the rx acknowledge that crosses is low while the lane reset is asserted
  ACK_LOW_IN_RESET : true;

type
  lane_t : 0..LANES-1;
  -- lanes after lane 0 cross ideally, without a handshake
  ideal_t : 1..LANES-1;
  tag_t : 0..TAGS-1;
  entry_value_t : 0..TAGS;
  pointer_t : 0..POINTER_RANGE-1;
  entry_t : 0..BUFFER_DEPTH-1;
  slot_t : 0..FIFO_DEPTH-1;
  count_t : 0..FIFO_DEPTH;
  handshake_t : enum { IDLE, PEND, REQ };
  -- 1 once its own clock has seen the reset, 2 once the other clock has run
  -- after that, 3 once its own clock has run again
  reset_age_t : 0..3;

  source_t : record
    reset : boolean;
    reset_age : reset_age_t;
    position : tag_t;
    locked : boolean;
    dropped : boolean;
    ticked : boolean;
  end;

  handshake_side_t : record
    state : handshake_t;
    -- registered acknowledge, gated by the local reset where it crosses
    ack : boolean;
    hold : boolean;
    seen_request : boolean;
    seen_ack : boolean;
    -- checker only: the acknowledge is held low by a reset under a request
    withdrawn : boolean;
  end;

var
  source : array [lane_t] of source_t;
  fifo : array [lane_t] of array [slot_t] of tag_t;
  count : array [lane_t] of count_t;
  place : array [ideal_t] of entry_value_t;

  rx : handshake_side_t;
  core : handshake_side_t;
  storage : array [entry_t] of entry_value_t;
  write_pointer : pointer_t;
  read_copy : pointer_t;
  read_pointer : pointer_t;
  write_copy : pointer_t;
  read_copy_suspect : boolean;
  write_copy_suspect : boolean;

  core_reset : boolean;
  core_reset_age : reset_age_t;
  aligned : boolean;
  last_out : tag_t;

  -- checker state
  write_jumped : boolean;
  read_jumped : boolean;
  armed : boolean;
  owned : boolean;
  quiet : boolean;
  -- The rx clock of lane 0 has not run since power-up and its reset has been
  -- asserted throughout. A core reset may then end after one core cycle.
  rx_stopped_in_reset : boolean;
  core_reset_seen : boolean;

function is_marker(tag : tag_t) : boolean;
begin
  return tag % PERIOD = 0;
end;

function next_tag(tag : tag_t) : tag_t;
begin
  return (tag + 1) % TAGS;
end;

function age_own_cycle(age : reset_age_t) : reset_age_t;
begin
  if age = 0 then
    return 1;
  elsif age = 2 then
    return 3;
  end;
  return age;
end;

function acknowledge(side : handshake_side_t; reset : boolean; gated : boolean) : boolean;
begin
  return side.ack & !(reset & gated & ACK_LOW_IN_RESET);
end;

function acknowledge_withdrawn(side : handshake_side_t; reset : boolean; gated : boolean) : boolean;
begin
  return side.withdrawn | (side.ack & reset & gated & ACK_LOW_IN_RESET);
end;

function long_enough(age : reset_age_t; at_handshake : boolean) : boolean;
begin
  if at_handshake & RESET_SPANS_PEER then
    return age = 3;
  end;
  return age >= 1;
end;

function may_advance(lane : lane_t) : boolean;
var
  lead : 0..TAGS-1;
begin
  if source[lane].ticked then
    return false;
  end;
  for other : lane_t do
    if other != lane then
      lead := (source[lane].position + TAGS - source[other].position) % TAGS;
      if lead >= SKEW & lead < TAGS - SKEW then
        return false;
      end;
    end;
  end;
  return true;
end;

function next_request_state(side : handshake_side_t; reset : boolean) : handshake_t;
begin
  switch side.state
  case IDLE:
    if reset then
      if side.seen_ack & WAIT_ACK_LOW then
        return PEND;
      else
        return REQ;
      end;
    end;
  case PEND:
    if !side.seen_ack then
      return REQ;
    end;
  case REQ:
    if !reset & side.seen_ack then
      return IDLE;
    end;
  end;
  return side.state;
end;

function handshake_clear() : boolean;
begin
  return rx.state = IDLE & !rx.ack & !rx.hold & !rx.seen_request & !rx.seen_ack
       & core.state = IDLE & !core.ack & !core.hold & !core.seen_request & !core.seen_ack;
end;

-- the side moves no entry and ignores the other side's pointer
function blocked(side : handshake_side_t; reset : boolean) : boolean;
begin
  return reset | side.state != IDLE | (side.hold & HOLD_CYCLE) | side.seen_request;
end;

-- the side clears its own pointer
function clearing(side : handshake_side_t) : boolean;
begin
  return side.seen_request | (side.state = REQ & (side.seen_ack | !CLEAR_ON_ACK));
end;

procedure check_messages(side : handshake_side_t; reset : boolean; gated : boolean;
                         peer : handshake_side_t; peer_reset : boolean; peer_gated : boolean);
begin
  if acknowledge(peer, peer_reset, peer_gated) & !side.seen_ack then
    assert side.state = REQ "acknowledge rises with no request";
  end;
  if !acknowledge(peer, peer_reset, peer_gated) & side.seen_ack & !acknowledge_withdrawn(peer, peer_reset, peer_gated) then
    assert side.state != REQ "acknowledge falls under a request";
  end;
  if peer.state = REQ & !side.seen_request then
    assert !acknowledge(side, reset, gated) "request rises before the last acknowledge fell";
  end;
  if peer.state != REQ & side.seen_request then
    assert side.ack | side.withdrawn "request falls before it was acknowledged";
  end;
end;

procedure step_handshake(var side : handshake_side_t; reset : boolean; gated : boolean;
                         peer : handshake_side_t; peer_reset : boolean; peer_gated : boolean);
begin
  if armed then
    check_messages(side, reset, gated, peer, peer_reset, peer_gated);
  end;
  side.ack := side.seen_request & !reset;
  side.withdrawn := side.seen_request & reset;
  side.hold := reset | side.state != IDLE | side.seen_request;
  side.state := next_request_state(side, reset);
  side.seen_request := peer.state = REQ;
  side.seen_ack := acknowledge(peer, peer_reset, peer_gated);
end;

-- block from the lane, marker lock restarts at a marker after a reset
function accept_block(lane : lane_t) : boolean;
var
  tag : tag_t;
begin
  tag := source[lane].position;
  if source[lane].reset then
    source[lane].locked := false;
    return false;
  end;
  if is_marker(tag) then
    source[lane].locked := true;
  end;
  return source[lane].locked;
end;

procedure end_rx_cycle(lane : lane_t);
begin
  source[lane].position := next_tag(source[lane].position);
  source[lane].ticked := true;
end;

procedure fifo_pop(lane : lane_t);
begin
  for slot : slot_t do
    if slot + 1 < count[lane] then
      fifo[lane][slot] := fifo[lane][slot + 1];
    end;
  end;
  count[lane] := count[lane] - 1;
  undefine fifo[lane][count[lane]];
end;

procedure fifo_flush(lane : lane_t);
begin
  count[lane] := 0;
  undefine fifo[lane];
end;

-- rx clock of lane 0, one block a cycle

rule "rx clock, lane 0"
  may_advance(0)
==>
var
  in_reset : boolean;
  flush_buffer : boolean;
  pass : boolean;
begin
  in_reset := blocked(rx, source[0].reset);
  if !in_reset then
    assert !owned | !read_copy_suspect "rx uses a read pointer sampled while it jumped";
  end;

  -- buffer cleared only while the core side is blocked
  flush_buffer := clearing(rx);
  if flush_buffer & armed then
    owned := true;
  end;
  if flush_buffer then
    if write_pointer != 0 then
      write_jumped := true;
    end;
    write_pointer := 0;
    source[0].dropped := false;
    undefine storage;
  end;

  -- after a block dropped on overflow, the next entry is written as a gap
  pass := accept_block(0);
  if pass & !in_reset then
    if (write_pointer + POINTER_RANGE - read_copy) % POINTER_RANGE = BUFFER_DEPTH then
      source[0].dropped := true;
    else
      assert !owned | isundefined(storage[write_pointer % BUFFER_DEPTH]) "rx overwrites an unread entry";
      storage[write_pointer % BUFFER_DEPTH] := (source[0].dropped ? GAP : source[0].position);
      write_pointer := (write_pointer + 1) % POINTER_RANGE;
      source[0].dropped := false;
    end;
  end;

  -- read pointer synchronizer, without reset
  -- A sample taken after a jump may hold any value, and the next sample is
  -- exact. A request sampled in the same cycle may itself settle a cycle
  -- late, so a side must already be blocked when it samples a jump.
  if !in_reset then
    assert !owned | !read_jumped "rx samples a read pointer that jumped";
  end;
  read_copy := read_pointer;
  read_copy_suspect := read_jumped;
  read_jumped := false;

  step_handshake(rx, source[0].reset, true, core, core_reset, false);
  end_rx_cycle(0);
  rx_stopped_in_reset := false;
  core_reset_seen := false;
  if source[0].reset then
    source[0].reset_age := age_own_cycle(source[0].reset_age);
  end;
  if core_reset & core_reset_age = 1 then
    core_reset_age := 2;
  end;
  if handshake_clear() then
    armed := true;
  end;
end;

-- rx clock of an ideal lane, cleared at once by either reset, whose reset lasts at least one core cycle

ruleset lane : ideal_t do
  rule "rx clock, ideal lane"
    may_advance(lane)
  ==>
  var
    pass : boolean;
  begin
    pass := accept_block(lane);
    if source[lane].reset | core_reset then
      undefine place[lane];
      source[lane].dropped := false;
    elsif pass then
      if !isundefined(place[lane]) then
        source[lane].dropped := true;
      else
        place[lane] := (source[lane].dropped ? GAP : source[lane].position);
        source[lane].dropped := false;
      end;
    end;
    end_rx_cycle(lane);
  end;
end;

-- core clock, both lanes and the deskew control

rule "core clock"
var
  in_reset : array [lane_t] of boolean;
  waiting : array [lane_t] of boolean;
  read : array [lane_t] of boolean;
  value : array [lane_t] of entry_value_t;
  any_reset : boolean;
  gap : boolean;
  fifo_overflow : boolean;
  flush : boolean;
  pop : array [lane_t] of boolean;
  all_ready : boolean;
  markers : 0..LANES;
  head : tag_t;
  flush_buffer : boolean;
begin
  in_reset[0] := blocked(core, core_reset);
  if !in_reset[0] then
    assert !owned | !write_copy_suspect "core uses a write pointer sampled while it jumped";
  end;
  waiting[0] := write_copy != read_pointer;
  for lane : ideal_t do
    in_reset[lane] := core_reset | source[lane].reset;
    if in_reset[lane] then
      undefine place[lane];
    end;
    waiting[lane] := !isundefined(place[lane]);
  end;

  -- elastic buffer reads, a full fifo with an entry waiting is an overflow
  any_reset := false;
  gap := false;
  fifo_overflow := false;
  for lane : lane_t do
    any_reset := any_reset | in_reset[lane];
    pop[lane] := false;
    read[lane] := !in_reset[lane] & waiting[lane] & count[lane] < FIFO_DEPTH;
    if !in_reset[lane] & waiting[lane] & count[lane] = FIFO_DEPTH then
      fifo_overflow := true;
    end;
    if read[lane] then
      if lane = 0 then
        if isundefined(storage[read_pointer % BUFFER_DEPTH]) then
          assert !owned "core reads an entry it does not own";
          value[lane] := 0;
        else
          value[lane] := storage[read_pointer % BUFFER_DEPTH];
        end;
        undefine storage[read_pointer % BUFFER_DEPTH];
        read_pointer := (read_pointer + 1) % POINTER_RANGE;
      else
        value[lane] := place[lane];
        undefine place[lane];
      end;
      if value[lane] = GAP then
        gap := true;
        read[lane] := false;
      end;
    end;
  end;

  -- deskew release
  flush := false;
  all_ready := true;
  markers := 0;
  for lane : lane_t do
    if count[lane] = 0 then
      all_ready := false;
    elsif is_marker(fifo[lane][0]) then
      markers := markers + 1;
    end;
  end;

  if any_reset | gap | fifo_overflow then
    flush := true;
  elsif !aligned then
    if all_ready & markers = LANES then
      head := fifo[0][0];
      for lane : lane_t do
        assert !owned | fifo[lane][0] = head "markers of different periods released together";
        pop[lane] := true;
      end;
      aligned := true;
      last_out := head;
    else
      for lane : lane_t do
        if count[lane] > 0 & !is_marker(fifo[lane][0]) then
          pop[lane] := true;
        end;
      end;
    end;
  elsif all_ready then
    if markers = 0 | markers = LANES then
      head := fifo[0][0];
      for lane : lane_t do
        assert !owned | fifo[lane][0] = head "lanes released out of step";
        pop[lane] := true;
      end;
      assert !owned | head = next_tag(last_out) "blocks released out of order";
      last_out := head;
    else
      flush := true;
    end;
  end;

  if flush then
    aligned := false;
    undefine last_out;
  end;

  -- deskew fifos, an entry read in a flush cycle is kept
  for lane : lane_t do
    if flush then
      fifo_flush(lane);
    elsif pop[lane] then
      fifo_pop(lane);
    end;
    if read[lane] then
      fifo[lane][count[lane]] := value[lane];
      count[lane] := count[lane] + 1;
    end;
  end;

  -- read pointer cleared only while the rx side is blocked
  flush_buffer := clearing(core);
  if flush_buffer then
    if read_pointer != 0 then
      read_jumped := true;
    end;
    read_pointer := 0;
  end;

  -- write pointer synchronizer, without reset
  if !in_reset[0] then
    assert !owned | !write_jumped "core samples a write pointer that jumped";
  end;
  write_copy := write_pointer;
  write_copy_suspect := write_jumped;
  write_jumped := false;

  step_handshake(core, core_reset, false, rx, source[0].reset, true);
  if handshake_clear() then
    armed := true;
  end;

  if core_reset then
    core_reset_age := age_own_cycle(core_reset_age);
  end;
  if source[0].reset & source[0].reset_age = 1 then
    source[0].reset_age := 2;
  end;
  for lane : ideal_t do
    if source[lane].reset then
      source[lane].reset_age := 1;
    end;
  end;
  for lane : lane_t do
    source[lane].ticked := false;
  end;
end;

-- Resets at any time. A reset at the handshake lasts over a cycle of the
-- other clock and one more of its own, and that of an ideal lane over one
-- core cycle.

ruleset lane : lane_t do
  rule "rx reset asserted"
    !quiet & !source[lane].reset
  ==>
  begin
    source[lane].reset := true;
    source[lane].reset_age := 0;
  end;

  rule "rx reset released"
    source[lane].reset & long_enough(source[lane].reset_age, lane = 0)
  ==>
  begin
    source[lane].reset := false;
    source[lane].reset_age := 0;
  end;
end;

rule "core reset asserted"
  !quiet & !core_reset
==>
begin
  core_reset := true;
  core_reset_age := 0;
  if rx_stopped_in_reset then
    core_reset_seen := true;
  end;
end;

rule "core reset released"
  core_reset & (long_enough(core_reset_age, true) | (rx_stopped_in_reset & core_reset_age >= 1))
==>
begin
  core_reset := false;
  core_reset_age := 0;
end;

rule "resets stop"
  !quiet & !core_reset & forall lane : lane_t do !source[lane].reset end
==>
begin
  quiet := true;
end;

-- power up with the handshake flops and the reset pins in a random state

ruleset rx_start : 0..47 do
ruleset core_start : 0..47 do
ruleset resets : 0..7 do
  startstate "random handshake flops"
  begin
    undefine fifo;
    undefine place;
    undefine storage;
    undefine last_out;
    for lane : lane_t do
      source[lane].reset := (resets / (lane + 1)) % 2 = 1;
      source[lane].reset_age := 0;
      source[lane].position := 0;
      source[lane].locked := false;
      source[lane].dropped := false;
      source[lane].ticked := false;
      count[lane] := 0;
    end;

    rx.state := (rx_start % 3 = 0 ? IDLE : (rx_start % 3 = 1 ? PEND : REQ));
    rx.ack := (rx_start / 3) % 2 = 1;
    rx.seen_request := (rx_start / 6) % 2 = 1;
    rx.seen_ack := (rx_start / 12) % 2 = 1;
    rx.hold := rx_start / 24 = 1;
    rx.withdrawn := false;
    core.state := (core_start % 3 = 0 ? IDLE : (core_start % 3 = 1 ? PEND : REQ));
    core.ack := (core_start / 3) % 2 = 1;
    core.seen_request := (core_start / 6) % 2 = 1;
    core.seen_ack := (core_start / 12) % 2 = 1;
    core.hold := core_start / 24 = 1;
    core.withdrawn := false;

    write_pointer := 0;
    read_copy := 0;
    read_pointer := 0;
    write_copy := 0;
    read_copy_suspect := false;
    write_copy_suspect := false;
    core_reset := resets / 4 = 1;
    core_reset_age := 0;
    aligned := false;
    write_jumped := false;
    read_jumped := false;
    armed := false;
    owned := false;
    quiet := false;
    rx_stopped_in_reset := source[0].reset;
    core_reset_seen := rx_stopped_in_reset & core_reset;
  end;
end;
end;
end;

-- checks

invariant "fifo slots beyond the count are idle"
  forall lane : lane_t do
    forall slot : slot_t do
      slot >= count[lane] -> isundefined(fifo[lane][slot])
    end
  end;

invariant "core side held while the rx side has not run in its reset"
  rx_stopped_in_reset & core_reset_seen -> blocked(core, core_reset);

liveness "handshakes resolve and the lanes align once resets stop"
  !quiet | (aligned & handshake_clear());
