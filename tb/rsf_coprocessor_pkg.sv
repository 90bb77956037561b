// Coprocessor model: takes requests at cop_*_req and answers them at cop_*_rsp
package rsf_coprocessor_pkg;

  import rsf_pkg::*;
  import rsf_reference_pkg::*;

  typedef struct {
    slot_t  response;
    longint due;
  } work_t;

  // The answer a coprocessor gives: dest and src swapped, tag, ctx and aux kept
  function automatic slot_t answer(slot_t request);
    slot_t response = request;
    response[OPCODE_LSB +: 4] = 4'(8 + (int'(opcode_of(request)) - 1) % 6);
    response[DEST_LSB +: 4]   = src_of(request);
    response[SRC_LSB +: 4]    = dest_of(request);
    response[PAYLOAD_W-1:0]   = {request[63:0], request[127:64]} ^ {4{32'h6a09_e667}};
    return response;
  endfunction

  class rsf_coprocessor;

    int side = 0;

    // Request port
    int     ready_percent = 100;
    int     ready_period  = 1;
    longint stall_from    = NEVER;
    longint stall_until   = 0;
    longint open_from     = 0;
    longint open_until    = 0;

    // Answers
    int     latency_min = 8;
    int     latency_max = 8;
    // Answers due at one edge go in the order taken instead of at random, so that a pattern whose
    // latency changes under way replays alone
    bit     oldest_first = 0;
    int     hold_node   = -1;
    longint hold_until  = 0;
    work_t  work [$];

    // Answers outside the usual pattern: another src, and some sent twice
    int     source_percent = 0;
    int     repeat_every   = 0;
    int     repeat_wait    = 0;
    longint repeat_count   = 0;

    // Configuration and test packets go ahead of answers; the second queue is offered
    // from the fabric's next reset on, so that it meets the first cycle after reset
    slot_t  priority_packets [$];
    slot_t  after_reset_packets [$];

    // Port drive for the next cycle
    bit     req_ready = 0;
    bit     rsp_valid = 0;
    slot_t  rsp_data = '0;

    bit     presenting = 0;
    bit     presenting_work = 0;
    work_t  presented = '{default: '0};
    longint taken = 0;
    longint answered = 0;
    slot_t  taken_log [$];
    bit     log_taken = 0;

    function new(int side);
      this.side = side;
    endfunction

    function void take_request(slot_t request, longint transfer_edge);
      work_t item;
      item.response = answer(request);
      item.due      = transfer_edge + $urandom_range(latency_max, latency_min);
      if (source_percent != 0 && $urandom_range(99) < source_percent)
        item.response[SRC_LSB +: 4] = 4'($urandom);
      work.push_back(item);
      if (log_taken) taken_log.push_back(request);
      if (repeat_every != 0) repeat_count++;
      if (repeat_every != 0 && repeat_count % repeat_every == 0) begin
        item.due += repeat_wait;
        work.push_back(item);
      end
      taken++;
    endfunction

    function bit held(work_t item, longint next);
      return next < hold_until && int'(dest_of(item.response)) == hold_node;
    endfunction

    function int pick_work(longint next);
      int chosen = -1;
      int ties   = 0;
      foreach (work[i]) begin
        if (work[i].due > next || held(work[i], next)) continue;
        if (chosen < 0 || work[i].due < work[chosen].due) begin
          chosen = i;
          ties   = 1;
        end else if (work[i].due == work[chosen].due && !oldest_first) begin
          ties++;
          if ($urandom_range(ties - 1) == 0) chosen = i;
        end
      end
      return chosen;
    endfunction

    // The port restarts with the fabric's reset; queued work is kept
    function void restart_port();
      if (presenting && presenting_work) work.push_front(presented);
      presenting       = 0;
      rsp_valid        = 0;
      priority_packets = after_reset_packets;
      after_reset_packets.delete();
    endfunction

    function int pending();
      return work.size() + (presenting && presenting_work ? 1 : 0);
    endfunction

    // Answers due by the given edge and not yet taken at cop_rsp
    function int answers_waiting(longint next);
      int count = presenting && presenting_work ? 1 : 0;
      foreach (work[i]) if (work[i].due <= next) count++;
      return count;
    endfunction

    // Called at the sample point of cycle k with the transfers at edge k+1
    function void step(longint k, bit rsp_transferred);
      longint next = k + 1;

      if (rsp_transferred) begin
        presenting = 0;
        if (presenting_work) answered++;
      end

      if (!presenting) begin
        int chosen;
        if (priority_packets.size() != 0) begin
          presented.response = priority_packets.pop_front();
          presenting         = 1;
          presenting_work    = 0;
        end else begin
          chosen = pick_work(next);
          if (chosen >= 0) begin
            presented = work[chosen];
            work.delete(chosen);
            presenting      = 1;
            presenting_work = 1;
          end
        end
      end
      rsp_valid = presenting;
      rsp_data  = presented.response;

      if (next >= open_from && next < open_until) req_ready = 1;
      else if (next >= stall_from && next < stall_until) req_ready = 0;
      else if (ready_period > 1) req_ready = next % ready_period == 0;
      else req_ready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    endfunction

  endclass

endpackage
