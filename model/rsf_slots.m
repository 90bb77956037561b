-- Cistern-RSF slot protocol: stations n0 and n1, both end stations, both rings

-- The south row is left out, so each ring has eight registers. Clockwise the nodes are W, n0, n1, E
-- and counter-clockwise W, E, n1, n0, each with an input register (even index) and an output register.
-- Every slot moves one register a cycle, so a slot is named by the phase at which it is in a given
-- register.

const
  -- sizes
  RING_LENGTH: 8;
  THRESHOLD: 1;
  END_REQUEST_DEPTH: 1;
  END_RESPONSE_DEPTH: 1;
  GENERATION_OLD: 2;
  GENERATION_NEW: 1;
  OVERTAKE_LIMIT: 2;
  RECORD_LIMIT: 2;
  BLOCKED_LIMIT: 2;

  -- node ids and names
  WEST: 0;
  EAST: 5;
  WEST_END: 0;
  EAST_END: 1;
  CLOCKWISE: 0;
  COUNTER_CLOCKWISE: 1;
  HOP_EAST: 3;

  -- software writes n0, n1, then enables the east end and the west end
  PROGRAM_LENGTH: 4;

type
  station_t: 0..1;
  ring_t: 0..1;
  end_t: 0..1;
  node_t: 0..5;
  register_t: 0..RING_LENGTH-1;
  stop_t: 0..3;
  pointer_t: 0..2*RING_LENGTH-1;
  generation_t: 0..3;
  opcode_t: enum { REQUEST, RESPONSE, CONFIG };

  -- clockwise positions, as phases at this end's input register, closed toward the other end
  shaping_t: record
    recorded: array[register_t] of boolean;
    blocked: 0..BLOCKED_LIMIT-1;
    -- For a cover only, the lowest position that the idle clear removed is kept until the next record.
    cleared: register_t;
  end;

  message_t: record
    opcode: opcode_t;
    dest: node_t;
    src: node_t;
    generation: generation_t;
    data: boolean;
    setting: 0..2;
  end;

  slot_t: record
    valid: boolean;
    cls: boolean;
    rsv: boolean;
    rsv_id: node_t;
    message: message_t;
  end;

  station_state_t: record
    configured: boolean;
    position: node_t;
    generation: generation_t;
    write_pending: boolean;
    write_position: node_t;
    write_generation: generation_t;
    head_valid: boolean;
    head: message_t;
    head_lane: ring_t;
    wait: 0..THRESHOLD;
    reserved: array[ring_t] of boolean;
    outstanding: boolean;
    response_valid: boolean;
    response: message_t;
    refusing: boolean;
  end;

  end_state_t: record
    enabled: boolean;
    request_count: 0..END_REQUEST_DEPTH;
    requests: array[0..END_REQUEST_DEPTH-1] of message_t;
    held: boolean;
    pointer: pointer_t;
    response_count: 0..END_RESPONSE_DEPTH;
    responses: array[0..END_RESPONSE_DEPTH-1] of message_t;
    shaping: shaping_t;
  end;

  coprocessor_t: record
    owed: array[station_t] of boolean;
    owed_response: array[station_t] of message_t;
    stale_valid: boolean;
    stale: message_t;
    program: 0..PROGRAM_LENGTH;
    took: boolean;
    offered: boolean;
  end;

  engine_state_t: enum { IDLE, ISSUED, SERVED };

  -- overtaken counts requests of other stations that the end station accepted while this one was on the ring
  engine_t: record
    state: engine_state_t;
    dest: node_t;
    overtaken: 0..OVERTAKE_LIMIT+1;
  end;

var
  phase: register_t;
  lane: array[ring_t] of array[register_t] of slot_t;
  station: array[station_t] of station_state_t;
  end_station: array[end_t] of end_state_t;
  coprocessor: array[end_t] of coprocessor_t;
  engine: array[station_t] of engine_t;

-- Topology

function node_at(r: ring_t; k: stop_t): node_t;
begin
  if k = 0 then
    return WEST;
  end;
  if r = CLOCKWISE then
    if k = 3 then
      return EAST;
    end;
    return k;
  end;
  if k = 1 then
    return EAST;
  end;
  return 4 - k;
end;

function end_node(e: end_t): node_t;
begin
  if e = WEST_END then
    return WEST;
  end;
  return EAST;
end;

function input_register(e: end_t; r: ring_t): register_t;
begin
  if e = WEST_END then
    return 0;
  end;
  if r = CLOCKWISE then
    return 6;
  end;
  return 2;
end;

function other_end(e: end_t): end_t;
begin
  return 1 - e;
end;

function is_station_node(n: node_t): boolean;
begin
  return n = 1 | n = 2;
end;

function response_lane(e: end_t; m: message_t): ring_t;
begin
  if m.opcode = CONFIG | e = WEST_END then
    return CLOCKWISE;
  end;
  return COUNTER_CLOCKWISE;
end;

-- Fixed response-only slots
-- The slots in the end stations' output registers at reset stay response-only. fixed_origin names
-- them by register at reset and fixed_slot finds them from the phase; the end stations know them,
-- as in the design, by the phase at their input register.

function fixed_origin(r: ring_t; p: register_t): boolean;
begin
  return p = input_register(WEST_END, r) + 1 | p = input_register(EAST_END, r) + 1;
end;

function fixed_slot(r: ring_t; p: register_t): boolean;
begin
  return fixed_origin(r, (p + RING_LENGTH - phase) % RING_LENGTH);
end;

-- The slot in this end's input register at phase f, named by its register at reset
function fixed_at_input(e: end_t; r: ring_t; f: register_t): boolean;
begin
  return fixed_origin(r, (input_register(e, r) + RING_LENGTH - f) % RING_LENGTH);
end;

-- The west end's output register (1) reaches the west end's input register (0) at phase 7 and the
-- east end's input register (6 clockwise, 2 counter-clockwise) at phases 5 and 1. The east end's
-- output register (7 clockwise, 3 counter-clockwise) reaches the west end's input at phases 1 and 5
-- and its own at phase 7.
function fixed_phase(e: end_t; r: ring_t; f: register_t): boolean;
begin
  if e = WEST_END then
    if r = CLOCKWISE then
      return f = 1 | f = 7;
    end;
    return f = 5 | f = 7;
  end;
  if r = CLOCKWISE then
    return f = 5 | f = 7;
  end;
  return f = 1 | f = 7;
end;

function beside_fixed_phase(e: end_t; r: ring_t; f: register_t): boolean;
begin
  return fixed_phase(e, r, (f + 1) % RING_LENGTH) | fixed_phase(e, r, (f + RING_LENGTH - 1) % RING_LENGTH);
end;

-- Arrival shaping records

function recorded_count(sh: shaping_t): 0..RING_LENGTH;
var n: 0..RING_LENGTH;
begin
  n := 0;
  for f: register_t do
    if sh.recorded[f] then
      n := n + 1;
    end;
  end;
  return n;
end;

function beside_record(sh: shaping_t; f: register_t): boolean;
begin
  return sh.recorded[(f + 1) % RING_LENGTH] | sh.recorded[(f + RING_LENGTH - 1) % RING_LENGTH];
end;

function far_request(e: end_t; y: slot_t): boolean;
begin
  return y.valid & y.message.opcode = REQUEST & y.message.dest = end_node(other_end(e));
end;

procedure shape(var sh: shaping_t; f: register_t; far: boolean; idle_clear: boolean);
begin
  -- idle clear, ahead of any record
  if idle_clear then
    for g: register_t do
      if sh.recorded[g] & isundefined(sh.cleared) then
        sh.cleared := g;
      end;
      sh.recorded[g] := false;
    end;
    sh.blocked := 0;

  -- record
  elsif far & !sh.recorded[f] & recorded_count(sh) < RECORD_LIMIT & !beside_record(sh, f) then
    sh.recorded[f] := true;
    undefine sh.cleared;

  -- blocked request, replacing every record at the limit
  elsif far & !sh.recorded[f] then
    if sh.blocked = BLOCKED_LIMIT - 1 then
      for g: register_t do
        sh.recorded[g] := g = f;
      end;
      sh.blocked := 0;
      undefine sh.cleared;
    else
      sh.blocked := sh.blocked + 1;
    end;
  end;
end;

-- Messages

function config_packet(i: 0..PROGRAM_LENGTH-1): message_t;
var m: message_t;
begin
  undefine m;
  m.opcode := CONFIG;
  switch i
  case 0:
    m.dest := 1;
    m.setting := 1;
    m.generation := GENERATION_NEW;
  case 1:
    m.dest := 2;
    m.setting := 2;
    m.generation := GENERATION_NEW;
  case 2:
    m.dest := HOP_EAST;
    m.setting := 0;
  case 3:
    m.dest := 0;
    m.setting := 0;
  end;
  return m;
end;

function payload(s: station_t): boolean;
begin
  return s = 1;
end;

function stale_response(e: end_t; s: station_t): message_t;
var m: message_t;
begin
  undefine m;
  m.opcode := RESPONSE;
  m.dest := s + 1;
  m.src := end_node(e);
  m.generation := GENERATION_OLD;
  m.data := true;
  return m;
end;

-- Slot helpers

procedure empty(var y: slot_t);
begin
  y.valid := false;
  undefine y.message;
end;

procedure fill(var y: slot_t; m: message_t; filler: node_t);
begin
  assert !y.valid "slot filled while full";
  if m.opcode = REQUEST then
    assert !y.cls "request put in a response-only slot";
    assert !y.rsv | y.rsv_id = filler "request put in a slot reserved by another station";
  else
    assert y.cls | !y.rsv "response or configuration put in a reserved slot";
  end;
  y.valid := true;
  y.message := m;
end;

procedure release(var y: slot_t);
begin
  y.rsv := false;
  undefine y.rsv_id;
end;

-- Station lane logic

procedure station_lane(s: station_t; r: ring_t; st: station_state_t; refuse: boolean; closed: boolean; var y: slot_t);
var taken: boolean;
begin
  taken := false;

  -- configuration
  if y.valid & y.message.opcode = CONFIG then
    if y.message.dest = 1 then
      assert y.message.setting != 0 "end-station enable taken by a station";
      assert !st.write_pending "second position write while one is pending";
      station[s].write_pending := true;
      station[s].write_position := y.message.setting;
      station[s].write_generation := y.message.generation;
      empty(y);
    elsif y.message.dest > 1 then
      y.message.dest := y.message.dest - 1;
    end;

  -- take
  elsif y.valid & y.message.opcode = RESPONSE then
    assert is_station_node(y.message.dest) "response to a node that is not a station";
    cover "response passed on for a lap" st.configured & y.message.dest = st.position & refuse;
    if st.configured & y.message.dest = st.position & !refuse then
      taken := true;
      if y.message.generation = st.generation & st.outstanding then
        assert !st.response_valid "second response while one waits for the engine";
        station[s].response_valid := true;
        station[s].response := y.message;
      else
        assert y.message.generation != st.generation "current-generation response for a free tag";
        cover "old-generation response dropped by a station" true;
      end;
      empty(y);
    end;

  elsif y.valid then
    assert y.message.dest = WEST | y.message.dest = EAST "request addressed to a station";
  end;

  -- insert, release, claim
  if st.head_valid & st.head_lane = r then
    cover "head request kept out of a closed empty slot" !y.valid & closed;
    if !y.valid & !y.cls & !(y.rsv & y.rsv_id != st.position) then
      cover "slot emptied by a take refilled at once" taken;
      cover "reserved slot filled by its owner" y.rsv;
      fill(y, st.head, s + 1);
      station[s].head_valid := false;
      undefine station[s].head;
      undefine station[s].head_lane;
      undefine station[s].wait;
      if y.rsv then
        release(y);
        station[s].reserved[r] := false;
      end;
    elsif !y.cls & !y.rsv & !st.reserved[r] & !st.write_pending & st.wait >= THRESHOLD then
      cover "slot claimed" true;
      y.rsv := true;
      y.rsv_id := st.position;
      station[s].reserved[r] := true;
    end;
  elsif !y.valid & y.rsv & st.configured then
    if y.rsv_id = st.position then
      cover "reservation released" true;
      release(y);
      station[s].reserved[r] := false;
    end;
  end;
end;

-- Fairness pointer walk
-- The pointer changes ring at every step but the one from the last phase to phase 0, so it
-- visits every slot of both rings once in 2 * RING_LENGTH steps.
function next_pointer(p: pointer_t): pointer_t;
begin
  if p % RING_LENGTH = RING_LENGTH - 1 then
    return p - (RING_LENGTH - 1);
  else
    return (RING_LENGTH - p / RING_LENGTH * RING_LENGTH) + p % RING_LENGTH + 1;
  end;
end;

-- End-station lane logic

procedure end_lanes(e: end_t; es: end_state_t; idle_clear: boolean; var y: array[ring_t] of slot_t);
var
  free: 0..END_REQUEST_DEPTH;
  held: boolean;
  pointed: boolean;
  wants: boolean;
  far: boolean;
  l: ring_t;
  counter_clockwise_taken: boolean;
  before: array[ring_t] of slot_t;
begin
  counter_clockwise_taken := false;
  before := y;

  -- arrival shaping records
  -- Records are kept for the clockwise ring only. The counter-clockwise slots that the west end would
  -- close meet no station before the east end sets them back, and their records would take the run
  -- far past its time limit.
  far := far_request(e, y[CLOCKWISE]);
  shape(end_station[e].shaping, phase, far, idle_clear);

  -- shaping covers, judged by the records before and after
  alias was: es.shaping do alias now: end_station[e].shaping do
    cover "position recorded"
      !was.recorded[phase] & now.recorded[phase] & recorded_count(now) = recorded_count(was) + 1;
    cover "request blocked by two records"
      far & !was.recorded[phase] & recorded_count(was) = RECORD_LIMIT & now.blocked = was.blocked + 1;
    cover "request blocked beside a record"
      far & !was.recorded[phase] & recorded_count(was) < RECORD_LIMIT & beside_record(was, phase)
      & now.blocked = was.blocked + 1;
    cover "records replaced by a blocked request"
      far & !was.recorded[phase] & now.recorded[phase] & recorded_count(now) = 1
      & recorded_count(was) > 0 & now.blocked = 0;
    cover "records cleared by the idle clear" idle_clear & recorded_count(was) > 0 & recorded_count(now) = 0;
    cover "blocked count cleared by the idle clear" idle_clear & was.blocked > 0 & now.blocked = 0;
    cover "request passed over by the idle clear" idle_clear & far & !now.recorded[phase] & now.blocked = 0;
    cover "cleared position recorded again"
      !isundefined(was.cleared) & was.cleared = phase & !was.recorded[phase] & now.recorded[phase];
  end end;

  -- configuration and passing traffic
  for r: ring_t do
    if y[r].valid then
      if y[r].message.opcode = CONFIG then
        assert e = EAST_END & y[r].message.dest = 1 "configuration packet reached the wrong end station";
        assert y[r].message.setting = 0 "position write reached an end station";
        end_station[e].enabled := true;
        empty(y[r]);
      elsif y[r].message.opcode = RESPONSE then
        assert is_station_node(y[r].message.dest) "response to a node that is not a station";
      end;
    end;
  end;

  -- request take, pointed slot first
  -- Every request in this model goes to the east end, so the west end's request side is left out.
  if e = EAST_END then
    free := END_REQUEST_DEPTH - es.request_count;
    held := es.held;
    for pass := 0 to 1 do
      for r: ring_t do
        pointed := es.pointer / RING_LENGTH = r & es.pointer % RING_LENGTH = phase;
        if (pass = 0) = pointed then
          wants := y[r].valid & y[r].message.opcode = REQUEST & y[r].message.dest = end_node(e);
          if pointed then
            if wants & free > 0 then
              cover "held entry filled by the pointed slot" held;
              end_station[e].requests[end_station[e].request_count] := y[r].message;
              end_station[e].request_count := end_station[e].request_count + 1;
              empty(y[r]);
              counter_clockwise_taken := counter_clockwise_taken | r = COUNTER_CLOCKWISE;
              free := free - 1;
              held := false;
              end_station[e].pointer := next_pointer(es.pointer);
            elsif wants then
              cover "queue entry held for the pointed slot" !held;
              held := true;
            else
              assert !held "held entry lost its request";
              end_station[e].pointer := next_pointer(es.pointer);
            end;
          elsif wants & free > (held ? 1 : 0) then
            end_station[e].requests[end_station[e].request_count] := y[r].message;
            end_station[e].request_count := end_station[e].request_count + 1;
            empty(y[r]);
            counter_clockwise_taken := counter_clockwise_taken | r = COUNTER_CLOCKWISE;
            free := free - 1;
          end;
        end;
      end;
    end;
    end_station[e].held := held;
  end;
  cover "two requests for one free entry" forall r: ring_t do
    es.request_count = 0 & before[r].valid & before[r].message.opcode = REQUEST & before[r].message.dest = end_node(e)
  end;
  cover "request taken from the counter-clockwise ring" counter_clockwise_taken;

  -- response queue head to its lane
  if es.response_count > 0 then
    l := response_lane(e, es.responses[0]);
    if !y[l].valid & (y[l].cls | !y[l].rsv) then
      fill(y[l], es.responses[0], end_node(e));
      for i := 0 to END_RESPONSE_DEPTH - 1 do
        if i + 1 < END_RESPONSE_DEPTH then
          end_station[e].responses[i] := end_station[e].responses[i + 1];
        end;
      end;
      undefine end_station[e].responses[END_RESPONSE_DEPTH - 1];
      end_station[e].response_count := end_station[e].response_count - 1;
    end;
  end;

  -- slot class: a slot at a recorded position leaves response-only unless it carries a request or a
  -- reservation or is beside a fixed one; every other slot but the fixed ones leaves general
  for r: ring_t do
    if fixed_phase(e, r, phase) then
      y[r].cls := true;
    else
      y[r].cls := r = CLOCKWISE & es.shaping.recorded[phase] & !beside_fixed_phase(e, r, phase)
                & !y[r].rsv & !(y[r].valid & y[r].message.opcode = REQUEST);
      cover "slot closed by the shaping" y[r].cls;
      cover "closed slot set back to general" before[r].cls & !y[r].cls;
    end;
  end;
end;

-- Copies and counts for the properties

function request_copies(s: station_t; exact: boolean): 0..16;
var n: 0..16;
begin
  n := 0;
  for r: ring_t do
    for p: register_t do
      if lane[r][p].valid then
        alias m: lane[r][p].message do
          if m.opcode = REQUEST & m.src = s + 1 then
            if !exact | (m.dest = engine[s].dest & m.data = payload(s) & m.generation = GENERATION_NEW) then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  if station[s].head_valid then
    n := n + 1;
  end;
  for e: end_t do
    for i := 0 to END_REQUEST_DEPTH - 1 do
      if i < end_station[e].request_count then
        alias m: end_station[e].requests[i] do
          if m.src = s + 1 then
            if !exact | (m.dest = engine[s].dest & m.dest = end_node(e) & m.data = payload(s) & m.generation = GENERATION_NEW) then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function is_fresh_response(m: message_t; s: station_t; exact: boolean): boolean;
begin
  if m.opcode != RESPONSE | m.dest != s + 1 | m.generation != GENERATION_NEW then
    return false;
  end;
  return !exact | (m.src = engine[s].dest & m.data = payload(s));
end;

function response_copies(s: station_t; exact: boolean): 0..16;
var n: 0..16;
begin
  n := 0;
  for r: ring_t do
    for p: register_t do
      if lane[r][p].valid then
        if is_fresh_response(lane[r][p].message, s, exact) then
          n := n + 1;
        end;
      end;
    end;
  end;
  for e: end_t do
    if coprocessor[e].owed[s] then
      if is_fresh_response(coprocessor[e].owed_response[s], s, exact) then
        n := n + 1;
      end;
    end;
    for i := 0 to END_RESPONSE_DEPTH - 1 do
      if i < end_station[e].response_count then
        if is_fresh_response(end_station[e].responses[i], s, exact) then
          n := n + 1;
        end;
      end;
    end;
  end;
  if station[s].response_valid then
    if is_fresh_response(station[s].response, s, exact) then
      n := n + 1;
    end;
  end;
  return n;
end;

function reservations(s: station_t; r: ring_t): 0..RING_LENGTH;
var n: 0..RING_LENGTH;
begin
  n := 0;
  for p: register_t do
    if lane[r][p].rsv then
      if lane[r][p].rsv_id = s + 1 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function on_ring(s: station_t): boolean;
begin
  return exists r: ring_t do exists p: register_t do
    lane[r][p].valid & lane[r][p].message.opcode = REQUEST & lane[r][p].message.src = s + 1
  end end;
end;

-- Reset

ruleset stale_dest: station_t do
  startstate "fabric reset"
  begin
    phase := 0;
    for r: ring_t do
      for p: register_t do
        lane[r][p].valid := false;
        undefine lane[r][p].message;
        lane[r][p].rsv := false;
        undefine lane[r][p].rsv_id;
        lane[r][p].cls := fixed_origin(r, p);
      end;
    end;

    for s: station_t do
      undefine station[s];
      station[s].configured := false;
      station[s].generation := 0;
      station[s].write_pending := false;
      station[s].head_valid := false;
      station[s].reserved[CLOCKWISE] := false;
      station[s].reserved[COUNTER_CLOCKWISE] := false;
      station[s].outstanding := false;
      station[s].response_valid := false;
      station[s].refusing := false;

      undefine engine[s];
      engine[s].state := IDLE;
      engine[s].overtaken := 0;
    end;

    -- the west coprocessor keeps one response of the previous generation across the reset
    for e: end_t do
      undefine end_station[e];
      end_station[e].enabled := false;
      end_station[e].request_count := 0;
      end_station[e].held := false;
      end_station[e].pointer := 0;
      if e = WEST_END then
        undefine end_station[e].pointer;
      end;
      end_station[e].response_count := 0;
      for f: register_t do
        end_station[e].shaping.recorded[f] := false;
      end;
      end_station[e].shaping.blocked := 0;

      undefine coprocessor[e];
      coprocessor[e].owed[0] := false;
      coprocessor[e].owed[1] := false;
      coprocessor[e].stale_valid := false;
      coprocessor[e].program := PROGRAM_LENGTH;
      coprocessor[e].took := false;
      coprocessor[e].offered := false;
    end;
    coprocessor[WEST_END].stale_valid := true;
    coprocessor[WEST_END].stale := stale_response(WEST_END, stale_dest);
    coprocessor[WEST_END].program := 0;
  end;
end;

-- Environment

function old_response_out(): boolean;
begin
  return exists p: register_t do
           lane[CLOCKWISE][p].valid & lane[CLOCKWISE][p].message.opcode = RESPONSE
           & lane[CLOCKWISE][p].message.generation = GENERATION_OLD
         end
       | exists i: 0..END_RESPONSE_DEPTH-1 do
           i < end_station[WEST_END].response_count & end_station[WEST_END].responses[i].opcode = RESPONSE
           & end_station[WEST_END].responses[i].generation = GENERATION_OLD
         end;
end;

-- Engines wait for the whole configuration and for the west coprocessor to return its old response,
-- and no bypass buffer is full while that response is out. Traffic during a long configuration or
-- beside an old response that goes round for laps would take the run far past its time limit.
function can_issue(s: station_t): boolean;
begin
  return station[0].configured & station[1].configured
       & end_station[WEST_END].enabled & end_station[EAST_END].enabled & !coprocessor[WEST_END].stale_valid
       & !station[s].write_pending & !station[s].outstanding
       & !station[s].head_valid & !station[s].response_valid & engine[s].state = IDLE;
end;

function response_waiting(s: station_t): boolean;
begin
  if !station[s].configured then
    return false;
  end;
  return exists r: ring_t do exists k: stop_t do
    node_at(r, k) = s + 1 & lane[r][2 * k].valid & lane[r][2 * k].message.opcode = RESPONSE
      & lane[r][2 * k].message.dest = station[s].position
  end end;
end;

procedure offer(e: end_t; m: message_t);
begin
  coprocessor[e].offered := true;
  if m.opcode = CONFIG & m.dest = 0 then
    end_station[e].enabled := true;
  elsif m.opcode = CONFIG | end_station[e].enabled & is_station_node(m.dest) then
    end_station[e].responses[end_station[e].response_count] := m;
    end_station[e].response_count := end_station[e].response_count + 1;
  else
    assert m.generation = GENERATION_OLD "current response discarded by a disabled end station";
    cover "old response dropped by a disabled end station" true;
  end;
end;

-- Each environment rule stands for a transfer on the edge that ended the last cycle and fires at most
-- once between two "cycle" rules. Choosing inputs this way keeps the rule count per state small.

ruleset s: station_t; route: 0..1 do
  rule "engine issues a request"
    can_issue(s)
  ==>
  begin
    station[s].head_valid := true;
    station[s].head.opcode := REQUEST;
    station[s].head.dest := EAST;
    station[s].head.src := station[s].position;
    station[s].head.generation := station[s].generation;
    station[s].head.data := payload(s);
    undefine station[s].head.setting;
    station[s].head_lane := (route = 0 ? CLOCKWISE : COUNTER_CLOCKWISE);
    station[s].wait := 0;
    station[s].outstanding := true;
    engine[s].state := ISSUED;
    engine[s].dest := station[s].head.dest;
  end;
end;

ruleset s: station_t do
  rule "bypass buffer full"
    !station[s].refusing & response_waiting(s) & !old_response_out()
  ==>
  begin
    station[s].refusing := true;
  end;
end;

ruleset e: end_t do
  rule "coprocessor takes a request"
    !coprocessor[e].took & end_station[e].enabled & end_station[e].request_count > 0
  ==>
  var
    m: message_t;
    s: station_t;
  begin
    coprocessor[e].took := true;
    m := end_station[e].requests[0];
    for i := 0 to END_REQUEST_DEPTH - 1 do
      if i + 1 < END_REQUEST_DEPTH then
        end_station[e].requests[i] := end_station[e].requests[i + 1];
      end;
    end;
    undefine end_station[e].requests[END_REQUEST_DEPTH - 1];
    end_station[e].request_count := end_station[e].request_count - 1;

    assert m.opcode = REQUEST & is_station_node(m.src) "coprocessor got a malformed request";
    s := m.src - 1;
    assert engine[s].state = ISSUED "coprocessor got a request that was not issued";
    assert m.dest = end_node(e) & m.dest = engine[s].dest "request at the wrong coprocessor";
    assert m.data = payload(s) & m.generation = GENERATION_NEW "request payload changed";
    assert !coprocessor[e].owed[s] "coprocessor got a second request of one tag";
    coprocessor[e].owed[s] := true;
    coprocessor[e].owed_response[s].opcode := RESPONSE;
    coprocessor[e].owed_response[s].dest := m.src;
    coprocessor[e].owed_response[s].src := end_node(e);
    coprocessor[e].owed_response[s].generation := m.generation;
    coprocessor[e].owed_response[s].data := m.data;
    undefine coprocessor[e].owed_response[s].setting;
    engine[s].state := SERVED;
    engine[s].overtaken := 0;
  end;

  rule "coprocessor returns the old response"
    !coprocessor[e].offered & end_station[e].response_count < END_RESPONSE_DEPTH & coprocessor[e].stale_valid
  ==>
  var m: message_t;
  begin
    m := coprocessor[e].stale;
    coprocessor[e].stale_valid := false;
    undefine coprocessor[e].stale;
    offer(e, m);
  end;

  ruleset s: station_t do
    rule "coprocessor returns a response"
      !coprocessor[e].offered & end_station[e].response_count < END_RESPONSE_DEPTH & coprocessor[e].owed[s]
    ==>
    var m: message_t;
    begin
      m := coprocessor[e].owed_response[s];
      coprocessor[e].owed[s] := false;
      undefine coprocessor[e].owed_response[s];
      offer(e, m);
    end;
  end;
end;

rule "software sends configuration"
  !coprocessor[WEST_END].offered & end_station[WEST_END].response_count < END_RESPONSE_DEPTH
  & coprocessor[WEST_END].program < PROGRAM_LENGTH
==>
begin
  offer(WEST_END, config_packet(coprocessor[WEST_END].program));
  coprocessor[WEST_END].program := coprocessor[WEST_END].program + 1;
end;

-- One clock cycle

-- The west end never takes or drops a request, so its output registers hold the requests that
-- were in its input registers a cycle earlier. The east end sees no request for the other end and
-- holds no record.
function may_clear(e: end_t): boolean;
begin
  return e = WEST_END
       & forall r: ring_t do
           !(lane[r][input_register(e, r) + 1].valid & lane[r][input_register(e, r) + 1].message.opcode = REQUEST)
         end
       & (recorded_count(end_station[e].shaping) > 0 | end_station[e].shaping.blocked > 0
          | far_request(e, lane[CLOCKWISE][input_register(e, CLOCKWISE)]));
end;

-- The idle counter is not modelled. The clear may be taken in any cycle after one without a request
-- in either input register, and it wins over a record in that cycle, as in the design.
ruleset idle_clear: boolean do
rule "cycle"
  !idle_clear | exists e: end_t do may_clear(e) end
==>
var
  before_lane: array[ring_t] of array[register_t] of slot_t;
  before_station: array[station_t] of station_state_t;
  before_end: array[end_t] of end_state_t;
  y: slot_t;
  pair: array[ring_t] of slot_t;
  s: station_t;
  m: message_t;
  accepted: array[station_t] of array[end_t] of boolean;
  clearing: array[end_t] of boolean;
begin
  for e: end_t do
    clearing[e] := idle_clear & may_clear(e);
  end;

  before_lane := lane;
  before_station := station;
  before_end := end_station;

  -- hops between nodes
  for r: ring_t do
    for k: stop_t do
      lane[r][(2 * k + 2) % RING_LENGTH] := before_lane[r][2 * k + 1];
    end;
  end;

  -- station lanes
  for r: ring_t do
    for k: stop_t do
      if is_station_node(node_at(r, k)) then
        s := node_at(r, k) - 1;
        y := before_lane[r][2 * k];
        station_lane(s, r, before_station[s], before_station[s].refusing, y.cls & !fixed_slot(r, 2 * k), y);
        lane[r][2 * k + 1] := y;
      end;
    end;
  end;

  -- end-station lanes
  for e: end_t do
    for r: ring_t do
      pair[r] := before_lane[r][input_register(e, r)];
      assert fixed_phase(e, r, phase) = fixed_slot(r, input_register(e, r)) "fixed-slot phase disagrees with the reset state";
    end;
    end_lanes(e, before_end[e], clearing[e], pair);
    for r: ring_t do
      lane[r][input_register(e, r) + 1] := pair[r];
    end;
    for o: station_t do
      accepted[o][e] := false;
    end;
    for i := 0 to END_REQUEST_DEPTH - 1 do
      if i >= before_end[e].request_count & i < end_station[e].request_count then
        accepted[end_station[e].requests[i].src - 1][e] := true;
      end;
    end;
    coprocessor[e].took := false;
    coprocessor[e].offered := false;
  end;

  -- station registers
  for s: station_t do
    alias st: before_station[s] do
      station[s].refusing := false;

      if st.head_valid & station[s].head_valid & st.wait < THRESHOLD then
        station[s].wait := st.wait + 1;
      end;

      if st.response_valid then
        m := st.response;
        assert engine[s].state = SERVED "response before its request reached the coprocessor";
        assert m.src = engine[s].dest & m.data = payload(s) "response payload changed";
        station[s].response_valid := false;
        undefine station[s].response;
        station[s].outstanding := false;
        engine[s].state := IDLE;
        undefine engine[s].dest;
      end;

      if st.write_pending & !st.outstanding & !st.reserved[CLOCKWISE] & !st.reserved[COUNTER_CLOCKWISE] then
        station[s].configured := true;
        station[s].position := st.write_position;
        station[s].generation := st.write_generation;
        station[s].write_pending := false;
        undefine station[s].write_position;
        undefine station[s].write_generation;
      end;
    end;
  end;

  -- overtaking at an end station
  for o: station_t do
    for e: end_t do
      if accepted[o][e] then
        for t: station_t do
          if t != o & engine[t].state = ISSUED & engine[t].dest = end_node(e) & on_ring(t)
             & engine[t].overtaken <= OVERTAKE_LIMIT then
            engine[t].overtaken := engine[t].overtaken + 1;
          end;
        end;
      end;
    end;
  end;

  phase := (phase + 1) % RING_LENGTH;
end;
end;

-- Properties

invariant "no request in a response-only slot"
  forall r: ring_t do forall p: register_t do
    lane[r][p].valid & lane[r][p].message.opcode = REQUEST -> !lane[r][p].cls
  end end;

invariant "fixed response-only slots stay response-only"
  forall r: ring_t do forall p: register_t do
    fixed_slot(r, p) -> lane[r][p].cls
  end end;

invariant "at most two records"
  forall e: end_t do
    recorded_count(end_station[e].shaping) <= RECORD_LIMIT
  end;

invariant "two records are never adjacent"
  forall e: end_t do forall f: register_t do
    end_station[e].shaping.recorded[f] -> !end_station[e].shaping.recorded[(f + 1) % RING_LENGTH]
  end end;

invariant "no record at a fixed response-only slot"
  forall e: end_t do forall f: register_t do
    end_station[e].shaping.recorded[f] -> !fixed_at_input(e, CLOCKWISE, f)
  end end;

invariant "slots beside the fixed ones stay general"
  forall r: ring_t do forall p: register_t do
    !fixed_slot(r, p) & (fixed_slot(r, (p + 1) % RING_LENGTH) | fixed_slot(r, (p + RING_LENGTH - 1) % RING_LENGTH))
      -> !lane[r][p].cls
  end end;

invariant "no slot both response-only and reserved"
  forall r: ring_t do forall p: register_t do
    !(lane[r][p].cls & lane[r][p].rsv)
  end end;

invariant "one reservation a lane, held by its owner"
  forall s: station_t do forall r: ring_t do
    reservations(s, r) = (station[s].reserved[r] ? 1 : 0)
  end end;

invariant "each request exists once"
  forall s: station_t do
    request_copies(s, false) = (engine[s].state = ISSUED ? 1 : 0)
  end;

invariant "each response exists once"
  forall s: station_t do
    response_copies(s, false) = (engine[s].state = SERVED ? 1 : 0)
  end;

invariant "requests carry their payload unchanged"
  forall s: station_t do
    request_copies(s, true) = request_copies(s, false)
  end;

invariant "responses carry their payload unchanged"
  forall s: station_t do
    response_copies(s, true) = response_copies(s, false)
  end;

invariant "bounded overtaking at an end station"
  forall s: station_t do
    engine[s].overtaken <= OVERTAKE_LIMIT
  end;

liveness "configuration completes"
  station[0].configured & station[1].configured & end_station[WEST_END].enabled & end_station[EAST_END].enabled;

liveness "n0 request reaches its coprocessor"
  engine[0].state != ISSUED;

liveness "n1 request reaches its coprocessor"
  engine[1].state != ISSUED;

liveness "n0 response reaches the engine"
  engine[0].state = IDLE;

liveness "n1 response reaches the engine"
  engine[1].state = IDLE;
