-- Cistern-RSF station scoreboard, engine ports to wakeup, one cycle per "cycle" rule

const
  TAGS: 4;
  CONTEXTS: 3;
  CAP: 3;
  -- select serves one context a cycle in turn, so a due wake may wait once for each other context
  WAKE_LIMIT: CONTEXTS;

type
  tag_t: 0..TAGS-1;
  context_t: 0..CONTEXTS-1;
  count_t: 0..TAGS;

  request_t: record
    valid: boolean;
    wellformed: boolean;
    tag: tag_t;
    ctx: context_t;
  end;

  entry_t: record
    valid: boolean;
    ctx: context_t;
  end;

  arrival_t: record
    valid: boolean;
    tag: tag_t;
  end;

  response_t: record
    valid: boolean;
    rejected: boolean;
    tag: tag_t;
    ctx: context_t;
  end;

var
  -- engine inputs in the current cycle
  offer: request_t;
  rsp_ready: boolean;

  -- station registers
  req_ready: boolean;
  port: request_t;
  tag_table: array[tag_t] of entry_t;
  count: array[context_t] of count_t;
  count_is_one: array[context_t] of boolean;
  wake: array[context_t] of boolean;
  wake_out: entry_t;
  select_first: context_t;
  rsp_out: response_t;
  bypass: arrival_t;

  -- response path and checker state
  answered: array[tag_t] of boolean;
  port_new: boolean;
  due: array[context_t] of boolean;
  wake_owed: array[context_t] of boolean;
  wake_age: array[context_t] of 0..WAKE_LIMIT+1;

function outstanding(): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if tag_table[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function tags_of(c: context_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if tag_table[t].valid then
      if tag_table[t].ctx = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- Reset, position already set

startstate "station reset"
begin
  clear_request(offer);
  rsp_ready := false;
  req_ready := true;
  clear_request(port);
  for t: tag_t do
    tag_table[t].valid := false;
    undefine tag_table[t].ctx;
    answered[t] := false;
  end;
  for c: context_t do
    count[c] := 0;
    count_is_one[c] := false;
    wake[c] := false;
    due[c] := false;
    wake_owed[c] := false;
    wake_age[c] := 0;
  end;
  wake_out.valid := false;
  undefine wake_out.ctx;
  select_first := 0;
  undefine rsp_out;
  rsp_out.valid := false;
  bypass.valid := false;
  undefine bypass.tag;
  port_new := false;
end;

-- Engine

ruleset t: tag_t; c: context_t do
  rule "engine sends a request"
    req_ready & !offer.valid
  ==>
  begin
    offer.valid := true;
    offer.wellformed := true;
    offer.tag := t;
    offer.ctx := c;
  end;
end;

-- Bad opcode, dest or tag range. The tag stays undefined, so any lookup with it stops the checker.
ruleset c: context_t do
  rule "engine sends a malformed request"
    req_ready & !offer.valid
  ==>
  begin
    offer.valid := true;
    offer.wellformed := false;
    offer.ctx := c;
  end;
end;

rule "engine takes the response"
  rsp_out.valid & !rsp_ready
==>
begin
  rsp_ready := true;
end;

-- Response path

-- One entry stands for both bypass buffers and the response queue. Any outstanding tag can be
-- answered next, so responses reach eng_rsp in every order.
ruleset t: tag_t do
  rule "response reaches the station"
    tag_table[t].valid & !answered[t] & !bypass.valid
  ==>
  begin
    answered[t] := true;
    bypass.valid := true;
    bypass.tag := t;
  end;
end;

-- One clock cycle

rule "cycle"
  true
==>
var
  accept: boolean;
  accept_ctx: context_t;
  transfer: boolean;
  freed: boolean;
  freed_tag: tag_t;
  freed_ctx: context_t;
  last: boolean;
  rsp_free: boolean;
  send_error: boolean;
  send_response: boolean;
  leaves: boolean;
  selected: boolean;
  choice: context_t;
  increment: boolean;
  decrement: boolean;
begin
  -- request check
  accept := port.valid & port.wellformed & !tag_table[port.tag].valid;
  if accept then
    accept_ctx := port.ctx;
  end;
  cover "request with an outstanding tag rejected" port.valid & port.wellformed & !accept;
  cover "malformed request rejected" port.valid & !port.wellformed;

  -- response transfer and tag lookup
  transfer := rsp_out.valid & rsp_ready;
  freed := transfer & !rsp_out.rejected;
  if freed then
    freed_tag := rsp_out.tag;
    freed_ctx := tag_table[freed_tag].ctx;
    last := count_is_one[freed_ctx];
    cover "last response and a request of its context in one cycle" last & accept & accept_ctx = freed_ctx;
  end;

  -- wakeup select from the registered bits, beside the lookup
  selected := false;
  for i := 0 to CONTEXTS - 1 do
    alias c: (select_first + i) % CONTEXTS do
      if !selected & wake[c] & !(port.valid & port.ctx = c) then
        selected := true;
        choice := c;
      end;
    end;
  end;
  cover "two wakes pending at once" exists c: context_t do exists d: context_t do c != d & wake[c] & wake[d] end end;

  -- eng_rsp source, error responses first
  rsp_free := !rsp_out.valid | transfer;
  send_error := port.valid & !accept & rsp_free;
  send_response := bypass.valid & rsp_free & !send_error;
  leaves := accept | send_error;
  cover "rejected request held in the port register" port.valid & !leaves;

  -- wake bits
  for c: context_t do
    if accept & accept_ctx = c then
      cover "pending wake cancelled by a request" wake[c];
      wake[c] := false;
    elsif selected & choice = c then
      wake[c] := false;
    end;
    if freed & freed_ctx = c & last & !(accept & accept_ctx = c) then
      wake[c] := true;
    end;
  end;
  wake_out.valid := selected;
  if selected then
    assert due[choice] "wake without a last response";
    wake_out.ctx := choice;
    select_first := (choice + 1) % CONTEXTS;
  else
    undefine wake_out.ctx;
  end;

  -- counts and count-is-one flags
  for c: context_t do
    increment := accept & accept_ctx = c;
    decrement := freed & freed_ctx = c;
    if increment & !decrement then
      count_is_one[c] := count[c] = 0;
      count[c] := count[c] + 1;
    elsif decrement & !increment then
      count_is_one[c] := count[c] = 2;
      count[c] := count[c] - 1;
    end;
  end;

  -- tag table
  if freed then
    tag_table[freed_tag].valid := false;
    undefine tag_table[freed_tag].ctx;
    answered[freed_tag] := false;
  end;
  if accept then
    tag_table[port.tag].valid := true;
    tag_table[port.tag].ctx := accept_ctx;
  end;

  -- eng_rsp register
  if send_error then
    rsp_out.valid := true;
    rsp_out.rejected := true;
    undefine rsp_out.tag;
    rsp_out.ctx := port.ctx;
  elsif send_response then
    rsp_out.valid := true;
    rsp_out.rejected := false;
    rsp_out.tag := bypass.tag;
    undefine rsp_out.ctx;
    bypass.valid := false;
    undefine bypass.tag;
  elsif transfer then
    undefine rsp_out;
    rsp_out.valid := false;
  end;
  rsp_ready := false;

  -- port register
  if offer.valid then
    assert !port.valid | leaves "request transferred into a busy port register";
    port := offer;
    port_new := true;
  elsif leaves then
    clear_request(port);
    port_new := false;
  else
    port_new := false;
  end;
  clear_request(offer);

  -- A request that may be rejected can wait here for eng_rsp, so eng_req_ready also drops while
  -- the port register and eng_rsp are both full.
  req_ready := outstanding() + (port.valid ? 1 : 0) < CAP & !(port.valid & rsp_out.valid);
  cover "cap holds eng_req_ready low" outstanding() + (port.valid ? 1 : 0) >= CAP;

  -- pending wakes, where an accepted request excuses a due wake but not an owed one
  for c: context_t do
    if selected & choice = c | accept & accept_ctx = c then
      due[c] := false;
    end;
    if selected & choice = c then
      wake_owed[c] := false;
    end;
    if freed & freed_ctx = c & tags_of(c) = 0 then
      due[c] := true;
      wake_owed[c] := true;
    end;

    -- the engine's own traffic of the context may hold a wake back, so those cycles are not counted
    if !due[c] then
      wake_age[c] := 0;
    elsif !(port.valid & port.ctx = c) & !(rsp_out.valid & rsp_out.rejected & rsp_out.ctx = c)
          & wake_age[c] <= WAKE_LIMIT then
      wake_age[c] := wake_age[c] + 1;
    end;
  end;
end;

-- Properties

invariant "no wake while a request of its context is outstanding"
  wake_out.valid -> tags_of(wake_out.ctx) = 0;

-- A wake covers accepted requests only, so an error response of the context may still wait
invariant "no wake for the context held in the port register"
  wake_out.valid -> !(port.valid & !port_new & port.ctx = wake_out.ctx);

invariant "counts match the tag table"
  forall c: context_t do
    count[c] = tags_of(c) & count_is_one[c] = (count[c] = 1)
  end;

invariant "responses only for outstanding tags"
  (bypass.valid -> tag_table[bypass.tag].valid)
  & (rsp_out.valid & !rsp_out.rejected -> tag_table[rsp_out.tag].valid)
  & forall t: tag_t do answered[t] -> tag_table[t].valid end;

invariant "outstanding requests within the cap"
  outstanding() <= CAP;

invariant "pending wake presented within the limit"
  forall c: context_t do wake_age[c] <= WAKE_LIMIT end;

liveness "every owed wake is presented"
  forall c: context_t do !wake_owed[c] end;

liveness "every tag can be freed"
  outstanding() = 0;
