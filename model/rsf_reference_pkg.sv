// Transaction-level reference of the fabric, seen from its engine and coprocessor ports
package rsf_reference_pkg;

  import rsf_pkg::*;

  typedef logic [SLOT_W-1:0] slot_t;

  localparam int STATIONS = 8;
  localparam int WEST     = 0;
  localparam int EAST     = 1;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Tags an engine may hold at once: the cap or the tag space, whichever is smaller
  localparam int USABLE_TAGS = TAGS < OUTSTANDING_CAP ? TAGS : OUTSTANDING_CAP;

  // Select is fair over 64 contexts, so a completed context is woken well inside this
  localparam int WAKE_BOUND = 4 * CTX_N;

  // Run-wide error log
  longint cycle             = 0;
  int     error_count       = 0;
  int     error_print_limit = 25;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Header fields
  function automatic logic [3:0] opcode_of(slot_t slot);
    return slot[OPCODE_LSB +: 4];
  endfunction

  function automatic logic [3:0] dest_of(slot_t slot);
    return slot[DEST_LSB +: 4];
  endfunction

  function automatic logic [3:0] src_of(slot_t slot);
    return slot[SRC_LSB +: 4];
  endfunction

  function automatic logic [7:0] tag_of(slot_t slot);
    return slot[TAG_LSB +: 8];
  endfunction

  function automatic logic [5:0] ctx_of(slot_t slot);
    return slot[CTX_LSB +: 6];
  endfunction

  function automatic logic [5:0] aux_of(slot_t slot);
    return slot[AUX_LSB +: 6];
  endfunction

  function automatic slot_t stamp(slot_t request, logic [3:0] position, logic [1:0] generation);
    slot_t stamped = request;
    stamped[SRC_LSB +: 4] = position;
    stamped[AUX_LSB +: 2] = generation;
    return stamped;
  endfunction

  function automatic slot_t as_error(slot_t request);
    slot_t error = request;
    error[OPCODE_LSB +: 4] = OP_ERROR;
    return error;
  endfunction

  function automatic string describe(slot_t slot);
    return $sformatf("op %0d dest %0d src %0d tag %0d ctx %0d aux %0h payload %032h",
                     opcode_of(slot), dest_of(slot), src_of(slot), tag_of(slot), ctx_of(slot),
                     aux_of(slot), slot[PAYLOAD_W-1:0]);
  endfunction

  // Stations by engine index: n0..n3 are nodes 1..4, s0..s3 are nodes 9..6
  function automatic logic [3:0] station_node(int station);
    return station < 4 ? 4'(station + 1) : 4'(13 - station);
  endfunction

  function automatic string station_name(int station);
    return station < 4 ? $sformatf("n%0d", station) : $sformatf("s%0d", station - 4);
  endfunction

  // Ring on which configuration reaches a station, and its hop count from the west end
  function automatic int station_ring(int station);
    return station < 4 ? 0 : 1;
  endfunction

  function automatic int station_hop(int station);
    return station < 4 ? station + 1 : station - 3;
  endfunction

  function automatic int coprocessor_of(logic [3:0] dest);
    return dest == NODE_EAST ? EAST : WEST;
  endfunction

  function automatic bit legal_shape(slot_t request);
    return is_request(opcode_of(request)) &&
           (dest_of(request) == NODE_WEST || dest_of(request) == NODE_EAST) &&
           int'(tag_of(request)) < TAGS;
  endfunction

  // Configuration packets
  typedef struct {
    bit          write_position;
    logic [3:0]  position;
    logic [1:0]  generation;
    bit          write_threshold;
    logic [7:0]  threshold;
    bit          write_direction;
    logic [15:0] direction;
    bit          write_enable;
    bit          enable;
  } settings_t;

  function automatic slot_t config_packet(int ring, int hop, settings_t settings);
    slot_t packet = '0;
    packet[OPCODE_LSB +: 4]         = OP_CONFIG;
    packet[DEST_LSB +: 4]           = 4'(hop);
    packet[AUX_LSB]                 = ring[0];
    packet[CFG_WRITE_POSITION]      = settings.write_position;
    packet[CFG_WRITE_THRESHOLD]     = settings.write_threshold;
    packet[CFG_WRITE_DIRECTION]     = settings.write_direction;
    packet[CFG_WRITE_ENABLE]        = settings.write_enable;
    packet[CFG_POSITION_LSB +: 4]   = settings.position;
    packet[CFG_GENERATION_LSB +: 2] = settings.generation;
    packet[CFG_THRESHOLD_LSB +: 8]  = settings.threshold;
    packet[CFG_DIRECTION_LSB +: 16] = settings.direction;
    packet[CFG_ENABLE]              = settings.enable;
    return packet;
  endfunction

  function automatic settings_t decode_config(slot_t packet);
    settings_t settings;
    settings.write_position  = packet[CFG_WRITE_POSITION];
    settings.write_threshold = packet[CFG_WRITE_THRESHOLD];
    settings.write_direction = packet[CFG_WRITE_DIRECTION];
    settings.write_enable    = packet[CFG_WRITE_ENABLE];
    settings.position        = packet[CFG_POSITION_LSB +: 4];
    settings.generation      = packet[CFG_GENERATION_LSB +: 2];
    settings.threshold       = packet[CFG_THRESHOLD_LSB +: 8];
    settings.direction       = packet[CFG_DIRECTION_LSB +: 16];
    settings.enable          = packet[CFG_ENABLE];
    return settings;
  endfunction

  // One legal request from acceptance at eng_req to its response at eng_rsp
  typedef struct {
    slot_t      request;
    longint     accepted;
    longint     serial;
    int         outstanding_before;
    logic [3:0] position;
    logic [1:0] generation;
    bit         allow_previous;
    logic [3:0] previous_position;
    logic [1:0] previous_generation;
    bit         delivered;
    slot_t      delivered_request;
    longint     delivered_edge;
    bit         answered;
    slot_t      response;
    longint     answered_edge;
  } record_t;

  // Stamp seen at a coprocessor while a position write was under way
  typedef struct {
    longint serial;
    bit     fresh;
    int     outstanding_before;
  } stamp_t;

  class rsf_reference;

    // Configuration as written at cop_w_rsp
    bit          position_written [STATIONS];
    logic [3:0]  position [STATIONS];
    logic [1:0]  generation [STATIONS];
    bit          renewing [STATIONS];
    bit          renewed [STATIONS];
    logic [3:0]  previous_position [STATIONS];
    logic [1:0]  previous_generation [STATIONS];
    stamp_t      stamps [STATIONS][$];
    logic [7:0]  threshold [STATIONS];
    logic [15:0] direction [STATIONS];
    bit          enable_written [2];

    // Scoreboard
    record_t     table_of [STATIONS][int];
    int          context_count [STATIONS][CTX_N];
    int          legal_outstanding [STATIONS];
    longint      illegal_edge [STATIONS];
    slot_t       expected_errors [STATIONS][$];
    bit          wake_owed [STATIONS][CTX_N];
    longint      owed_since [STATIONS][CTX_N];
    longint      owed_cancel [STATIONS][CTX_N];
    longint      serial = 0;

    // Wakeup select, cycle by cycle: wake bits, pointers and the port register it skips
    bit          wake_bit [STATIONS][CTX_N];
    logic [2:0]  last_group [STATIONS];
    logic [2:0]  last_member [STATIONS][8];
    bit          wake_next [STATIONS];
    logic [5:0]  wake_next_ctx [STATIONS];
    logic [5:0]  wake_shown_ctx [STATIONS];
    bit          port_full [STATIONS];
    bit          port_accept [STATIONS];
    logic [5:0]  port_ctx [STATIONS];

    // Error buffer, by the edge at which each error response enters it
    longint      error_entry [STATIONS][$];

    // Configuration settled: eng_req_ready seen high well after the last position write was sent.
    // Also the edge of the latest response that left the cap.
    bit          settled [STATIONS];
    longint      position_sent [STATIONS];
    longint      cap_release_edge [STATIONS];

    // Answers a coprocessor sent twice; the later copy frees nothing
    slot_t       repeated [STATIONS][$];
    longint      repeated_count [2];

    // Counts for the run's report
    longint      accepted_count [STATIONS];
    longint      error_returned [STATIONS];
    longint      responses_count [STATIONS];
    longint      wake_count [STATIONS];
    longint      delivered_count [2];
    longint      stale_count [2];
    longint      stale_enabled_count [2];
    int          most_outstanding [STATIONS];
    longint      longest_return = 0;

    function new();
      for (int s = 0; s < STATIONS; s++) begin
        accepted_count[s]   = 0;
        error_returned[s]   = 0;
        responses_count[s]  = 0;
        wake_count[s]       = 0;
        most_outstanding[s] = 0;
        stamps[s].delete();
      end
      for (int e = 0; e < 2; e++) begin
        delivered_count[e]     = 0;
        stale_count[e]         = 0;
        stale_enabled_count[e] = 0;
        repeated_count[e]      = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < STATIONS; s++) begin
        settle_renewal(s);
        position_written[s] = 0;
        position[s]         = 4'd0;
        generation[s]       = 2'd0;
        renewing[s]         = 0;
        renewed[s]          = 0;
        threshold[s]        = THRESHOLD_RESET;
        direction[s]        = 16'h0000;
        table_of[s].delete();
        expected_errors[s].delete();
        legal_outstanding[s] = 0;
        illegal_edge[s]      = -1;
        for (int c = 0; c < CTX_N; c++) begin
          context_count[s][c] = 0;
          wake_owed[s][c]     = 0;
          owed_cancel[s][c]   = NEVER;
          wake_bit[s][c]      = 0;
        end
        for (int g = 0; g < 8; g++) last_member[s][g] = 3'd7;
        last_group[s]     = 3'd7;
        wake_next[s]      = 0;
        wake_next_ctx[s]  = 6'd0;
        wake_shown_ctx[s] = 6'd0;
        port_full[s]      = 0;
        port_accept[s]    = 0;
        port_ctx[s]       = 6'd0;
        error_entry[s].delete();
        repeated[s].delete();
        settled[s]          = 0;
        position_sent[s]    = cycle;
        cap_release_edge[s] = -1;
      end
      enable_written[WEST] = 0;
      enable_written[EAST] = 0;
    endfunction

    // Requests that hold a place in the station's response path
    function int outstanding(int station);
      return legal_outstanding[station] + expected_errors[station].size();
    endfunction

    // The cap counts legal requests, and an illegal one only while it sits in the port register
    function int cap_count(int station);
      return legal_outstanding[station] + (illegal_edge[station] == cycle ? 1 : 0);
    endfunction

    function bit tag_in_use(int station, int tag);
      return table_of[station].exists(tag);
    endfunction

    function bit tag_answered(int station, int tag);
      record_t record;
      if (!table_of[station].exists(tag)) return 0;
      record = table_of[station][tag];
      return record.answered;
    endfunction

    // Some tag in use at the station, or -1
    function int tag_in_use_somewhere(int station, int offset);
      int tag;
      int skip = offset;
      if (table_of[station].size() == 0) return -1;
      skip = skip % table_of[station].size();
      void'(table_of[station].first(tag));
      while (skip-- > 0) void'(table_of[station].next(tag));
      return tag;
    endfunction

    // Configuration packet transferred at cop_w_rsp
    function void configuration_sent(slot_t packet);
      settings_t settings = decode_config(packet);
      int ring = int'(aux_of(packet) & 6'd1);
      int hop  = int'(dest_of(packet));
      int station;

      if (hop == 0) begin
        if (settings.write_enable) enable_written[WEST] = settings.enable;
        return;
      end
      if (hop == 5) begin
        if (settings.write_enable) enable_written[EAST] = settings.enable;
        return;
      end
      if (hop > 5) return;

      station = ring == 0 ? hop - 1 : hop + 3;
      if (settings.write_position) begin
        settled[station]       = 0;
        position_sent[station] = cycle;
      end
      if (settings.write_threshold) threshold[station] = settings.threshold;
      if (settings.write_direction) direction[station] = settings.direction;
      if (settings.write_position) begin
        if (position_written[station] &&
            (settings.position != position[station] || settings.generation != generation[station])) begin
          settle_renewal(station);
          renewing[station]            = 1;
          renewed[station]             = 0;
          previous_position[station]   = position[station];
          previous_generation[station] = generation[station];
        end
        position_written[station] = 1;
        position[station]         = settings.position;
        generation[station]       = settings.generation;
      end
    endfunction

    // Request transferred at eng_req at this edge; responses of the same edge come first
    function bit request_accepted(int station, slot_t request, longint transfer_edge);
      record_t record;
      int tag = int'(tag_of(request));
      int ctx = int'(ctx_of(request));

      port_full[station] = 1;
      port_ctx[station]  = 6'(ctx);
      if (!legal_shape(request) || table_of[station].exists(tag)) begin
        expected_errors[station].push_back(as_error(request));
        error_entry[station].push_back(transfer_edge + 1);
        error_returned[station]++;
        illegal_edge[station] = transfer_edge;
        return 0;
      end
      port_accept[station] = 1;

      record                     = '{default: '0};
      record.request             = request;
      record.accepted            = transfer_edge;
      record.serial              = serial++;
      record.outstanding_before  = legal_outstanding[station];
      record.position            = position[station];
      record.generation          = generation[station];
      record.allow_previous      = renewing[station];
      record.previous_position   = previous_position[station];
      record.previous_generation = previous_generation[station];
      table_of[station][tag]     = record;

      legal_outstanding[station]++;
      context_count[station][ctx]++;
      if (wake_owed[station][ctx] && owed_cancel[station][ctx] == NEVER)
        owed_cancel[station][ctx] = transfer_edge;
      accepted_count[station]++;
      if (legal_outstanding[station] > most_outstanding[station])
        most_outstanding[station] = legal_outstanding[station];
      check_cap(station);
      return 1;
    endfunction

    function void check_cap(int station);
      if (legal_outstanding[station] > OUTSTANDING_CAP)
        report_error($sformatf("%s accepted a request beyond the cap: %0d outstanding",
                               station_name(station), legal_outstanding[station]));
    endfunction

    // Request transferred at a coprocessor's request port
    function bit request_delivered(int coprocessor, slot_t request, longint transfer_edge,
                                   output int station, output longint accepted);
      int tag = int'(tag_of(request));
      station  = -1;
      accepted = 0;

      for (int s = 0; s < STATIONS; s++) begin
        record_t record;
        bit current_stamp;
        bit previous_stamp;
        if (!table_of[s].exists(tag)) continue;
        record = table_of[s][tag];
        if (record.delivered) continue;
        current_stamp  = request == stamp(record.request, record.position, record.generation);
        previous_stamp = record.allow_previous &&
                         request == stamp(record.request, record.previous_position,
                                          record.previous_generation);
        if (!current_stamp && !previous_stamp) continue;

        if (coprocessor != coprocessor_of(dest_of(record.request)))
          report_error($sformatf("%s tag %0d delivered to the %s coprocessor: %s",
                                 station_name(s), tag, coprocessor == WEST ? "west" : "east",
                                 describe(request)));
        record.delivered         = 1;
        record.delivered_request = request;
        record.delivered_edge    = transfer_edge;
        table_of[s][tag]         = record;
        if (record.allow_previous)
          stamps[s].push_back('{serial: record.serial, fresh: current_stamp,
                                 outstanding_before: record.outstanding_before});
        if (current_stamp && record.allow_previous && !renewed[s]) renewed[s] = 1;
        delivered_count[coprocessor]++;
        station  = s;
        accepted = record.accepted;
        return 1;
      end

      report_error($sformatf("%s coprocessor got a request that matches no outstanding one (stamp, bits or a repeat): %s",
                             coprocessor == WEST ? "west" : "east", describe(request)));
      return 0;
    endfunction

    // Packet transferred at a coprocessor's response port, other than configuration
    function void response_sent(int coprocessor, slot_t response, longint transfer_edge);
      int tag = int'(tag_of(response));
      if (!is_response(opcode_of(response)) || !is_station_node(dest_of(response))) return;

      for (int s = 0; s < STATIONS; s++) begin
        record_t record;
        if (!table_of[s].exists(tag)) continue;
        record = table_of[s][tag];
        if (!record.delivered || record.answered) continue;
        if (coprocessor != coprocessor_of(dest_of(record.request))) continue;
        if (src_of(record.delivered_request) != dest_of(response)) continue;
        if (aux_of(record.delivered_request) != aux_of(response)) continue;
        if (ctx_of(record.delivered_request) != ctx_of(response)) continue;
        record.answered      = 1;
        record.response      = response;
        record.answered_edge = transfer_edge;
        table_of[s][tag]     = record;
        return;
      end
      for (int s = 0; s < STATIONS; s++) begin
        record_t record;
        if (!table_of[s].exists(tag)) continue;
        record = table_of[s][tag];
        if (record.answered && record.response == response) begin
          repeated[s].push_back(response);
          repeated_count[coprocessor]++;
          return;
        end
      end
      stale_count[coprocessor]++;
      if (enable_written[coprocessor]) stale_enabled_count[coprocessor]++;
    endfunction

    // Packet transferred at eng_rsp at this edge
    function void response_delivered(int station, slot_t response, longint transfer_edge);
      int tag = int'(tag_of(response));
      int ctx;
      bit known;
      record_t record;

      if (opcode_of(response) == OP_ERROR) begin
        foreach (expected_errors[station][i]) begin
          if (expected_errors[station][i] == response) begin
            expected_errors[station].delete(i);
            return;
          end
        end
        report_error($sformatf("%s got an error response for no illegal request: %s",
                               station_name(station), describe(response)));
        return;
      end

      if (!is_response(opcode_of(response))) begin
        report_error($sformatf("%s got a packet that is no response: %s",
                               station_name(station), describe(response)));
        return;
      end

      // Read the record only where the tag exists, because a read of a missing key adds one
      known = table_of[station].exists(tag);
      if (known) record = table_of[station][tag];
      if (!known || !record.answered || record.response != response) begin
        foreach (repeated[station][i]) begin
          if (repeated[station][i] == response) begin
            repeated[station].delete(i);
            return;
          end
        end
        if (known && record.answered)
          report_error($sformatf("%s tag %0d response differs: got %s, coprocessor sent %s",
                                 station_name(station), tag, describe(response), describe(record.response)));
        else
          report_error($sformatf("%s got a response that the coprocessors did not send for an outstanding request: %s",
                                 station_name(station), describe(response)));
        return;
      end

      ctx    = int'(ctx_of(record.request));
      if (transfer_edge - record.answered_edge > longest_return)
        longest_return = transfer_edge - record.answered_edge;
      table_of[station].delete(tag);
      if (legal_outstanding[station] == OUTSTANDING_CAP) cap_release_edge[station] = transfer_edge;
      legal_outstanding[station]--;
      responses_count[station]++;
      context_count[station][ctx]--;
      if (context_count[station][ctx] == 0) begin
        wake_bit[station][ctx]    = 1;
        wake_owed[station][ctx]   = 1;
        owed_since[station][ctx]  = transfer_edge;
        owed_cancel[station][ctx] = NEVER;
      end
    endfunction

    // Wake presented in the cycle after edge W
    function void wake_presented(int station, int ctx, longint w);
      foreach (table_of[station][t]) begin
        if (int'(ctx_of(table_of[station][t].request)) == ctx && table_of[station][t].accepted < w)
          report_error($sformatf("%s woke context %0d after edge %0d while tag %0d (accepted at edge %0d) is outstanding",
                                 station_name(station), ctx, w, t, table_of[station][t].accepted));
      end
      if (!wake_owed[station][ctx] || w > owed_cancel[station][ctx])
        report_error($sformatf("%s woke context %0d after edge %0d with no completion to report",
                               station_name(station), ctx, w));
      wake_owed[station][ctx] = 0;
      wake_count[station]++;
    endfunction

    // Wake port in this cycle against the select of the cycle before
    function void check_wake_port(int station, logic valid, logic [5:0] ctx);
      if (valid !== wake_next[station] || (wake_next[station] && ctx !== wake_next_ctx[station]))
        report_error($sformatf("%s wake port shows valid %b context %0d, select gives valid %b context %0d",
                               station_name(station), valid, ctx, wake_next[station],
                               wake_next_ctx[station]));
      else if (valid !== 1'b1 && ctx !== wake_shown_ctx[station])
        report_error($sformatf("%s eng_wake_ctx moved to %0d while no wake was presented (last %0d)",
                               station_name(station), ctx, wake_shown_ctx[station]));
      if (wake_next[station]) wake_shown_ctx[station] = wake_next_ctx[station];
    endfunction

    // Two-level round robin over the wake bits, skipping the context in the port register
    function void select_wake(int station);
      bit candidate [CTX_N];
      bit group_any [8];
      int group  = -1;
      int member = -1;

      foreach (candidate[c])
        candidate[c] = wake_bit[station][c] && !(port_full[station] && int'(port_ctx[station]) == c);
      foreach (group_any[g]) begin
        group_any[g] = 0;
        for (int m = 0; m < 8; m++) group_any[g] |= candidate[8 * g + m];
      end
      for (int n = 1; n <= 8 && group < 0; n++)
        if (group_any[(int'(last_group[station]) + n) % 8]) group = (int'(last_group[station]) + n) % 8;

      wake_next[station] = group >= 0;
      if (group >= 0) begin
        for (int n = 1; n <= 8 && member < 0; n++)
          if (candidate[8 * group + (int'(last_member[station][group]) + n) % 8])
            member = (int'(last_member[station][group]) + n) % 8;
        last_group[station]               = 3'(group);
        last_member[station][group]       = 3'(member);
        wake_next_ctx[station]            = 6'(8 * group + member);
        wake_bit[station][8 * group + member] = 0;
      end

      // An accept clears its context's bit at the end of the cycle
      if (port_accept[station]) wake_bit[station][port_ctx[station]] = 0;
      port_full[station]   = 0;
      port_accept[station] = 0;
    endfunction

    // An error response is loaded into eng_rsp; it leaves the error buffer
    function void error_loaded(int station);
      if (error_entry[station].size() != 0) void'(error_entry[station].pop_front());
    endfunction

    function int errors_buffered(int station, longint k);
      int count = 0;
      foreach (error_entry[station][i]) if (error_entry[station][i] <= k) count++;
      return count;
    endfunction

    function void check_wake_deadlines(longint now);
      for (int s = 0; s < STATIONS; s++)
        for (int c = 0; c < CTX_N; c++)
          if (wake_owed[s][c] && owed_cancel[s][c] == NEVER && now - owed_since[s][c] > WAKE_BOUND) begin
            report_error($sformatf("%s context %0d completed at edge %0d and was not woken within %0d cycles",
                                   station_name(s), c, owed_since[s][c], WAKE_BOUND));
            wake_owed[s][c] = 0;
          end
    endfunction

    // The station may offer eng_req_ready in the cycle after edge k
    function bit request_ready_allowed(int station, output string reason);
      if (!position_written[station]) begin
        reason = "before the station's position was written";
        return 0;
      end
      if (cap_count(station) >= OUTSTANDING_CAP) begin
        reason = $sformatf("with %0d legal requests outstanding%s", legal_outstanding[station],
                           illegal_edge[station] == cycle ? " and an illegal one in the port register" : "");
        return 0;
      end
      return 1;
    endfunction

    function bit coprocessor_valid_allowed(int coprocessor);
      return enable_written[coprocessor];
    endfunction

    // A position write must wait for a quiet station: no old stamp after a new one,
    // and the first new stamp accepted with nothing outstanding
    function void settle_renewal(int station);
      longint first_fresh = NEVER;
      int     quiet       = 0;
      foreach (stamps[station][i])
        if (stamps[station][i].fresh && stamps[station][i].serial < first_fresh) begin
          first_fresh = stamps[station][i].serial;
          quiet       = stamps[station][i].outstanding_before;
        end
      foreach (stamps[station][i])
        if (!stamps[station][i].fresh && stamps[station][i].serial > first_fresh)
          report_error($sformatf("%s stamped an old generation after a new one (requests %0d and %0d)",
                                 station_name(station), first_fresh, stamps[station][i].serial));
      if (first_fresh != NEVER && quiet != 0)
        report_error($sformatf("%s applied a position write with %0d requests outstanding",
                               station_name(station), quiet));
      stamps[station].delete();
    endfunction

    function longint oldest_unreturned_response();
      longint oldest = NEVER;
      for (int s = 0; s < STATIONS; s++)
        foreach (table_of[s][t])
          if (table_of[s][t].answered && table_of[s][t].answered_edge < oldest)
            oldest = table_of[s][t].answered_edge;
      return oldest;
    endfunction

    function bit idle();
      for (int s = 0; s < STATIONS; s++)
        if (table_of[s].size() != 0 || expected_errors[s].size() != 0) return 0;
      return 1;
    endfunction

    function void final_check();
      int listed = 0;
      for (int s = 0; s < STATIONS; s++) begin
        settle_renewal(s);
        foreach (table_of[s][t]) begin
          if (listed++ < 8)
            report_error($sformatf("%s tag %0d never completed (%s): %s", station_name(s), t,
                                   !table_of[s][t].delivered ? "not delivered to a coprocessor" :
                                   !table_of[s][t].answered  ? "not answered" : "response not returned",
                                   describe(table_of[s][t].request)));
        end
        foreach (expected_errors[s][i])
          if (listed++ < 8)
            report_error($sformatf("%s error response never returned: %s", station_name(s),
                                   describe(expected_errors[s][i])));
        for (int c = 0; c < CTX_N; c++)
          if (wake_owed[s][c] && owed_cancel[s][c] == NEVER)
            report_error($sformatf("%s context %0d completed at edge %0d and was never woken",
                                   station_name(s), c, owed_since[s][c]));
      end
    endfunction

  endclass

endpackage
