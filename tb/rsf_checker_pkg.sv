// Port checker: reset quiet, handshakes, descriptor delay, and the reference model's bookkeeping
package rsf_checker_pkg;

  import rsf_pkg::*;
  import rsf_reference_pkg::*;

  localparam int ENGINES = 8;

  // Every fabric port in one cycle, sampled after the inputs have settled
  typedef struct {
    bit             rst_n;
    bit             eng_req_valid [ENGINES];
    logic           eng_req_ready [ENGINES];
    slot_t          eng_req_data  [ENGINES];
    logic           eng_rsp_valid [ENGINES];
    bit             eng_rsp_ready [ENGINES];
    logic [159:0]   eng_rsp_data  [ENGINES];
    logic           eng_wake_valid [ENGINES];
    logic [5:0]     eng_wake_ctx  [ENGINES];
    logic           cop_req_valid [2];
    bit             cop_req_ready [2];
    logic [159:0]   cop_req_data  [2];
    bit             cop_rsp_valid [2];
    logic           cop_rsp_ready [2];
    slot_t          cop_rsp_data  [2];
    logic [255:0]   desc_n_in;
    logic [255:0]   desc_s_in;
    logic [255:0]   desc_n_out;
    logic [255:0]   desc_s_out;
  } ports_t;

  typedef struct {
    int     station;
    int     coprocessor;
    longint accepted;
    longint latency;
  } latency_t;

  // A packet loaded into an eng_rsp register, as first offered
  typedef struct {
    int     station;
    longint cycle;
    bit     error;
  } load_t;

  class rsf_checker;

    rsf_reference model;

    // Reset window and the previous cycle
    ports_t  last;
    bit      have_last                = 0;
    bit      level_1                  = 0;
    bit      level_2                  = 0;
    bit      in_reset                 = 0;
    bit      was_in_reset             = 0;
    bit      reset_began              = 0;
    longint  reset_count              = 0;
    longint  reset_end                = -1;
    longint  first_config_after_reset = 0;
    bit      waiting_first_config     = 0;

    logic [511:0] desc_history [$];

    // Request latency to the coprocessor port
    longint   presented_since [2];
    latency_t latencies [$];
    bit       log_latency = 0;
    load_t    loads [$];
    bit       log_loads   = 0;
    longint   trace_from  = -1;
    longint   trace_to    = -1;

    // Counts for the figures: requests as accepted at eng_req and as taken at cop_req,
    // responses as taken at eng_rsp
    longint requests_total  = 0;
    longint delivered_total = 0;
    longint responses_total = 0;
    longint request_port_idle [2];
    longint response_port_blocked [2];

    function new(rsf_reference model);
      this.model = model;
      for (int e = 0; e < 2; e++) begin
        presented_since[e]       = 0;
        request_port_idle[e]     = 0;
        response_port_blocked[e] = 0;
      end
    endfunction

    function bit transfer(logic valid, logic ready);
      return valid === 1'b1 && ready === 1'b1;
    endfunction

    // Called at the sample point of cycle k, before the edge k+1
    function void step(longint k, ports_t now);
      bit judged = k >= 2;

      // Reset window: the node registers see rst_n two edges after the port
      in_reset    = judged && !level_2;
      reset_began = in_reset && !was_in_reset;
      if (reset_began) begin
        model.reset();
        reset_count++;
      end
      if (!in_reset && was_in_reset && judged) begin
        reset_end = k;
        if (now.cop_rsp_ready[WEST] !== 1'b1 || now.cop_rsp_ready[EAST] !== 1'b1)
          report_error("cop_w_rsp_ready and cop_e_rsp_ready must be high in the first cycle after reset ends");
        waiting_first_config = 1;
      end

      if (judged && !in_reset) note_loads(k, now);

      if (judged) begin
        check_unknown(now);
        if (in_reset) check_quiet(now);
        if (have_last && !in_reset && !was_in_reset) check_held(now);
        if (!in_reset) check_rules(k, now);
      end

      // Wakes presented in this cycle are judged against edges up to k
      if (judged && !in_reset)
        for (int i = 0; i < ENGINES; i++) begin
          model.check_wake_port(i, now.eng_wake_valid[i], now.eng_wake_ctx[i]);
          if (now.eng_wake_valid[i] === 1'b1) model.wake_presented(i, int'(now.eng_wake_ctx[i]), k);
          model.select_wake(i);
        end

      track_presentation(k, now);
      for (int e = 0; e < 2; e++) begin
        if (now.cop_req_valid[e] !== 1'b1) request_port_idle[e]++;
        if (now.cop_rsp_valid[e] && now.cop_rsp_ready[e] !== 1'b1) response_port_blocked[e]++;
      end

      if (!in_reset) process_transfers(k, now);
      if (k >= trace_from && k < trace_to) trace(k, now);

      check_descriptors(k, now);
      if (k % 16 == 0) model.check_wake_deadlines(k);

      level_2      = level_1;
      level_1      = now.rst_n;
      was_in_reset = in_reset;
      last         = now;
      have_last    = 1;
    endfunction

    function void check_unknown(ports_t now);
      if (has_unknown(now)) report_error("unknown value on a control output");
    endfunction

    function bit has_unknown(ports_t now);
      for (int i = 0; i < ENGINES; i++)
        if ($isunknown({now.eng_req_ready[i], now.eng_rsp_valid[i], now.eng_wake_valid[i]})) return 1;
      for (int e = 0; e < 2; e++)
        if ($isunknown({now.cop_req_valid[e], now.cop_rsp_ready[e]})) return 1;
      return 0;
    endfunction

    // No port may transfer while the logic behind it is in reset
    function void check_quiet(ports_t now);
      for (int i = 0; i < ENGINES; i++)
        if (now.eng_req_ready[i] !== 1'b0 || now.eng_rsp_valid[i] !== 1'b0 || now.eng_wake_valid[i] !== 1'b0)
          report_error($sformatf("%s engine port active in reset (req_ready %b rsp_valid %b wake_valid %b)",
                                 station_name(i), now.eng_req_ready[i], now.eng_rsp_valid[i],
                                 now.eng_wake_valid[i]));
      for (int e = 0; e < 2; e++)
        if (now.cop_req_valid[e] !== 1'b0 || now.cop_rsp_ready[e] !== 1'b0)
          report_error($sformatf("%s coprocessor port active in reset (req_valid %b rsp_ready %b)",
                                 e == WEST ? "west" : "east", now.cop_req_valid[e], now.cop_rsp_ready[e]));
    endfunction

    // A valid that was not accepted stays, with its data
    function void check_held(ports_t now);
      for (int i = 0; i < ENGINES; i++)
        if (last.eng_rsp_valid[i] === 1'b1 && !last.eng_rsp_ready[i] &&
            (now.eng_rsp_valid[i] !== 1'b1 || now.eng_rsp_data[i] !== last.eng_rsp_data[i]))
          report_error($sformatf("%s eng_rsp dropped or changed before its transfer", station_name(i)));
      for (int e = 0; e < 2; e++)
        if (last.cop_req_valid[e] === 1'b1 && !last.cop_req_ready[e] &&
            (now.cop_req_valid[e] !== 1'b1 || now.cop_req_data[e] !== last.cop_req_data[e]))
          report_error($sformatf("%s cop_req dropped or changed before its transfer",
                                 e == WEST ? "west" : "east"));
    endfunction

    // First cycle of each offer at eng_rsp; an error response then leaves the error buffer
    function void note_loads(longint k, ports_t now);
      for (int i = 0; i < ENGINES; i++) begin
        bit error;
        if (now.eng_rsp_valid[i] !== 1'b1) continue;
        if (have_last && !was_in_reset && last.eng_rsp_valid[i] === 1'b1 && !last.eng_rsp_ready[i]) continue;
        error = opcode_of(now.eng_rsp_data[i]) == OP_ERROR;
        if (error) model.error_loaded(i);
        if (log_loads) loads.push_back('{station: i, cycle: k, error: error});
      end
    endfunction

    function void check_rules(longint k, ports_t now);
      string reason;
      for (int i = 0; i < ENGINES; i++) begin
        int waiting = model.errors_buffered(i, k) + (model.port_full[i] ? 1 : 0);
        if (now.eng_req_ready[i] === 1'b1 && !model.request_ready_allowed(i, reason))
          report_error($sformatf("%s eng_req_ready high %s", station_name(i), reason));
        else if (now.eng_req_ready[i] === 1'b1 && waiting > 1)
          report_error($sformatf("%s eng_req_ready high with %0d error responses buffered and the port register %s",
                                 station_name(i), model.errors_buffered(i, k),
                                 model.port_full[i] ? "full" : "empty"));

        // A response that leaves the cap opens the port in the next cycle. A position write is
        // taken as settled only 300 cycles after it was sent, once the packet has surely arrived.
        if (now.eng_req_ready[i] === 1'b1 && k - model.position_sent[i] > 300) model.settled[i] = 1;
        else if (now.eng_req_ready[i] !== 1'b1 && model.settled[i] && model.cap_release_edge[i] == k && waiting <= 1)
          report_error($sformatf("%s eng_req_ready low after a response at edge %0d left %0d requests outstanding",
                                 station_name(i), k, model.legal_outstanding[i]));
      end
      for (int e = 0; e < 2; e++)
        if (now.cop_req_valid[e] === 1'b1 && !model.coprocessor_valid_allowed(e))
          report_error($sformatf("%s cop_req_valid high before the end station was enabled",
                                 e == WEST ? "west" : "east"));
    endfunction

    // Start of each offer at a coprocessor port, for latency
    function void track_presentation(longint k, ports_t now);
      for (int e = 0; e < 2; e++)
        if (now.cop_req_valid[e] === 1'b1 &&
            !(have_last && last.cop_req_valid[e] === 1'b1 && !last.cop_req_ready[e]))
          presented_since[e] = k;
    endfunction

    // Responses at an edge free their tags before requests of the same edge are judged
    function void process_transfers(longint k, ports_t now);
      longint transfer_edge = k + 1;

      for (int i = 0; i < ENGINES; i++)
        if (transfer(now.eng_rsp_valid[i], now.eng_rsp_ready[i])) begin
          model.response_delivered(i, now.eng_rsp_data[i], transfer_edge);
          responses_total++;
        end

      for (int e = 0; e < 2; e++)
        if (transfer(now.cop_rsp_valid[e], now.cop_rsp_ready[e])) begin
          if (opcode_of(now.cop_rsp_data[e]) == OP_CONFIG) begin
            if (e == WEST) begin
              model.configuration_sent(now.cop_rsp_data[e]);
              if (waiting_first_config) begin
                first_config_after_reset = transfer_edge;
                waiting_first_config     = 0;
              end
            end
          end else begin
            model.response_sent(e, now.cop_rsp_data[e], transfer_edge);
          end
        end

      for (int e = 0; e < 2; e++)
        if (transfer(now.cop_req_valid[e], now.cop_req_ready[e])) begin
          int     station;
          longint accepted;
          if (model.request_delivered(e, now.cop_req_data[e], transfer_edge, station, accepted) && log_latency)
            latencies.push_back('{station: station, coprocessor: e, accepted: accepted,
                                  latency: presented_since[e] - accepted});
          delivered_total++;
        end

      for (int i = 0; i < ENGINES; i++)
        if (transfer(now.eng_req_valid[i], now.eng_req_ready[i])) begin
          void'(model.request_accepted(i, now.eng_req_data[i], transfer_edge));
          requests_total++;
        end
    endfunction

    // One line a cycle of port activity, for debugging a failing run
    function void trace(longint k, ports_t now);
      string line = $sformatf("cycle %0d:", k);
      for (int i = 0; i < ENGINES; i++) begin
        if (now.eng_req_valid[i])
          line = {line, $sformatf(" %s:req%s(t%0d d%0d)", station_name(i), now.eng_req_ready[i] === 1'b1 ? "+" : "-",
                                  tag_of(now.eng_req_data[i]), dest_of(now.eng_req_data[i]))};
        else if (now.eng_req_ready[i] !== 1'b1)
          line = {line, $sformatf(" %s:noready", station_name(i))};
        if (now.eng_rsp_valid[i] === 1'b1)
          line = {line, $sformatf(" %s:rsp%s(t%0d)", station_name(i), now.eng_rsp_ready[i] ? "+" : "-",
                                  tag_of(now.eng_rsp_data[i]))};
        if (now.eng_wake_valid[i] === 1'b1)
          line = {line, $sformatf(" %s:wake%0d", station_name(i), now.eng_wake_ctx[i])};
      end
      for (int e = 0; e < 2; e++) begin
        if (now.cop_req_valid[e] === 1'b1)
          line = {line, $sformatf(" %s:req%s(s%0d t%0d)", e == WEST ? "W" : "E", now.cop_req_ready[e] ? "+" : "-",
                                  src_of(now.cop_req_data[e]), tag_of(now.cop_req_data[e]))};
        if (now.cop_rsp_valid[e])
          line = {line, $sformatf(" %s:rsp%s(op%0d d%0d t%0d)", e == WEST ? "W" : "E",
                                  now.cop_rsp_ready[e] === 1'b1 ? "+" : "-", opcode_of(now.cop_rsp_data[e]),
                                  dest_of(now.cop_rsp_data[e]), tag_of(now.cop_rsp_data[e]))};
        else if (now.cop_rsp_ready[e] !== 1'b1)
          line = {line, $sformatf(" %s:rsp-noready", e == WEST ? "W" : "E")};
      end
      $display("%s", line);
    endfunction

    // Each row's descriptor bus is four flop stages, with no reset
    function void check_descriptors(longint k, ports_t now);
      desc_history.push_back({now.desc_n_in, now.desc_s_in});
      if (desc_history.size() > 5) void'(desc_history.pop_front());
      if (k >= 6 && desc_history.size() == 5 &&
          {now.desc_n_out, now.desc_s_out} !== desc_history[0])
        report_error($sformatf("descriptor bus out of step: desc_n_out %s, desc_s_out %s",
                               now.desc_n_out === desc_history[0][511:256] ? "right" : "wrong",
                               now.desc_s_out === desc_history[0][255:0] ? "right" : "wrong"));
    endfunction

  endclass

endpackage
