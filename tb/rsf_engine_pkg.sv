// Engine cluster model: offers requests at eng_req and takes responses at eng_rsp
package rsf_engine_pkg;

  import rsf_pkg::*;
  import rsf_reference_pkg::*;

  typedef enum int {TO_WEST, TO_EAST, ALTERNATE, EITHER_END} route_t;

  typedef enum int {PROBE_OFF, PROBE_SEND, PROBE_WAIT, PROBE_FIRE} probe_state_t;

  // Outcome of one probe: a request of a context placed around the context's last response
  typedef struct {
    int     station;
    int     planned_offset;
    bit     same_tag;
    longint response_edge;
    longint request_edge;
  } probe_result_t;

  class rsf_engine;

    int           index;
    rsf_reference model;

    // Offered traffic
    int     period          = 0;
    int     phase           = 0;
    int     limit           = USABLE_TAGS;
    int     tag_first       = 0;
    int     tag_count       = USABLE_TAGS;
    route_t route           = ALTERNATE;
    int     east_percent    = 50;
    int     context_first   = 0;
    int     context_span    = CTX_N;
    int     illegal_percent = 0;
    int     budget          = -1;
    int     backlog_limit   = 2;

    // Response side
    int     rsp_ready_percent = 100;
    longint rsp_hold_until    = 0;

    slot_t  directed [$];

    // Port drive for the next cycle
    bit     req_valid = 0;
    slot_t  req_data  = '0;
    bit     rsp_ready = 0;

    // Running state
    bit     holding  = 0;
    int     due      = 0;
    longint missed   = 0;
    int     next_tag = 0;
    int     turn     = 0;
    longint serial   = 0;

    // Probe of the wake and tag-free rules
    probe_state_t  probe_state         = PROBE_OFF;
    int            probe_offset        = 0;
    bit            probe_same_tag      = 0;
    slot_t         probe_first         = '0;
    slot_t         probe_second        = '0;
    longint        probe_plan          = 0;
    longint        probe_response_edge = 0;
    longint        probe_request_edge  = 0;
    probe_result_t probe_results [$];

    // Pair probe: two held last responses go at consecutive edges, and an illegal request of the
    // first one's context transfers at the first of them
    bit            pair_armed          = 0;
    bit            pair_fired          = 0;
    logic [7:0]    pair_tags [2]       = '{8'd0, 8'd0};
    logic [7:0]    pair_first_tag      = 8'd0;
    slot_t         pair_request        = '0;
    longint        pair_request_edge   = -1;
    longint        pair_first_edge     = -1;
    longint        pair_second_edge    = -1;

    // The north and south engines that share a phase start toward opposite ends
    function new(int index, rsf_reference model);
      this.index = index;
      this.model = model;
      turn       = index + (index >= 4 ? 1 : 0);
    endfunction

    // Alternating requests go to this end first
    function void start_toward(logic [3:0] dest);
      turn = dest == NODE_EAST ? 0 : 1;
    endfunction

    function logic [3:0] upcoming_dest();
      return turn[0] ? NODE_WEST : NODE_EAST;
    endfunction

    // Offers fallen due and not yet taken at eng_req, with those dropped at the backlog limit
    function longint owed();
      return missed + due + (holding ? 1 : 0);
    endfunction

    function bit busy();
      return holding || directed.size() != 0 || probe_state != PROBE_OFF || pair_armed;
    endfunction

    function slot_t random_slot();
      slot_t slot;
      for (int w = 0; w < SLOT_W / 32; w++) slot[w*32 +: 32] = $urandom;
      return slot;
    endfunction

    function int free_tag();
      for (int i = 0; i < tag_count; i++) begin
        int tag = tag_first + (next_tag + i) % tag_count;
        if (!model.tag_in_use(index, tag) && !(holding && int'(tag_of(req_data)) == tag)) begin
          next_tag = (next_tag + i + 1) % tag_count;
          return tag;
        end
      end
      return -1;
    endfunction

    function logic [3:0] next_dest();
      case (route)
        TO_WEST:   return NODE_WEST;
        TO_EAST:   return NODE_EAST;
        ALTERNATE: begin
          turn++;
          return turn[0] ? NODE_EAST : NODE_WEST;
        end
        default:   return $urandom_range(99) < east_percent ? NODE_EAST : NODE_WEST;
      endcase
    endfunction

    function slot_t legal_request(int tag, int ctx, logic [3:0] dest);
      slot_t request = random_slot();
      request[OPCODE_LSB +: 4] = 4'($urandom_range(7, 1));
      request[DEST_LSB +: 4]   = dest;
      request[TAG_LSB +: 8]    = 8'(tag);
      request[CTX_LSB +: 6]    = 6'(ctx);
      request[127:96]          = {8'(index), 24'(serial++)};
      return request;
    endfunction

    // One of the four kinds of illegal request, built on a legal one
    function slot_t illegal_request(slot_t request);
      int kind = $urandom_range(3);
      if (kind == 2 && TAGS >= 256) kind = 3;
      if (kind == 3 && model.tag_in_use_somewhere(index, $urandom_range(255)) < 0) kind = 0;
      case (kind)
        0: begin
          logic [3:0] dest;
          do dest = 4'($urandom); while (dest == NODE_WEST || dest == NODE_EAST);
          request[DEST_LSB +: 4] = dest;
        end
        1: begin
          logic [3:0] opcode;
          do opcode = 4'($urandom); while (is_request(opcode));
          request[OPCODE_LSB +: 4] = opcode;
        end
        2: request[TAG_LSB +: 8] = 8'($urandom_range(255, TAGS < 256 ? TAGS : 255));
        default: request[TAG_LSB +: 8] = 8'(model.tag_in_use_somewhere(index, $urandom_range(255)));
      endcase
      return request;
    endfunction

    function bit generate_request();
      int    tag;
      slot_t request;
      if (model.outstanding(index) >= limit) return 0;
      tag = free_tag();
      if (tag < 0) return 0;
      request = legal_request(tag, context_first + $urandom_range(context_span - 1), next_dest());
      if (illegal_percent != 0 && $urandom_range(99) < illegal_percent)
        request = illegal_request(request);
      req_data = request;
      holding  = 1;
      return 1;
    endfunction

    // Probe: send a request, hold its response, then release the response at edge R and
    // offer a second request of the same context so that it transfers at R + offset
    function bit start_probe(int offset, bit same_tag, int ctx, int tag);
      if (busy() || model.tag_in_use(index, tag) || model.tag_in_use(index, tag + 1)) return 0;
      probe_offset        = offset;
      probe_same_tag      = same_tag;
      probe_first         = legal_request(tag, ctx, next_dest());
      probe_second        = legal_request(same_tag ? tag : tag + 1, ctx, next_dest());
      probe_response_edge = -1;
      probe_request_edge  = -1;
      directed.push_back(probe_first);
      probe_state         = PROBE_SEND;
      return 1;
    endfunction

    function void arm_pair(int first_tag, int second_tag);
      pair_armed        = 1;
      pair_fired        = 0;
      pair_tags         = '{8'(first_tag), 8'(second_tag)};
      pair_request_edge = -1;
      pair_first_edge   = -1;
      pair_second_edge  = -1;
    endfunction

    function bit is_pair_response(slot_t response);
      return is_response(opcode_of(response)) &&
             (tag_of(response) == pair_tags[0] || tag_of(response) == pair_tags[1]);
    endfunction

    function bit is_probe_response(slot_t response);
      return is_response(opcode_of(response)) && tag_of(response) == tag_of(probe_first);
    endfunction

    function void abandon();
      probe_state = PROBE_OFF;
      directed.delete();
    endfunction

    // Called at the sample point of cycle k with the transfers at edge k+1
    function void step(longint k, bit req_transferred, bit rsp_valid_now, slot_t rsp_data_now,
                       bit rsp_transferred);
      longint next = k + 1;

      if (req_transferred) begin
        holding = 0;
        if (probe_state == PROBE_SEND && req_data == probe_first) probe_state = PROBE_WAIT;
        if (probe_state == PROBE_FIRE && req_data == probe_second) probe_request_edge = next;
      end
      if (rsp_transferred && probe_state == PROBE_FIRE && is_probe_response(rsp_data_now))
        probe_response_edge = next;

      if (pair_fired && req_transferred && req_data == pair_request) pair_request_edge = next;
      if (pair_fired && rsp_transferred && is_pair_response(rsp_data_now)) begin
        if (tag_of(rsp_data_now) == pair_first_tag) pair_first_edge = next;
        else pair_second_edge = next;
      end
      if (pair_fired && pair_request_edge >= 0 && pair_second_edge >= 0) pair_armed = 0;

      if (probe_state == PROBE_FIRE && probe_response_edge >= 0 && probe_request_edge >= 0) begin
        probe_results.push_back('{station: index, planned_offset: probe_offset,
                                   same_tag: probe_same_tag, response_edge: probe_response_edge,
                                   request_edge: probe_request_edge});
        probe_state = PROBE_OFF;
      end

      // Response ready
      case (probe_state)
        PROBE_WAIT: begin
          if (rsp_valid_now && !rsp_transferred && is_probe_response(rsp_data_now)) begin
            probe_plan  = next + 2;
            probe_state = PROBE_FIRE;
            rsp_ready   = 0;
          end else begin
            // Take other responses, but never one that might be the probe's
            rsp_ready = rsp_valid_now && !rsp_transferred && !is_probe_response(rsp_data_now);
          end
        end
        PROBE_FIRE: rsp_ready = next == probe_plan || probe_response_edge >= 0;
        default: begin
          if (pair_armed && !pair_fired) begin
            rsp_ready = 0;
            if (rsp_valid_now && !rsp_transferred && is_pair_response(rsp_data_now) && !holding) begin
              pair_fired     = 1;
              pair_first_tag = tag_of(rsp_data_now);
              // Node 3 is no end, so the station refuses it
              pair_request   = legal_request(USABLE_TAGS - 1, int'(ctx_of(rsp_data_now)), 4'd3);
              req_data       = pair_request;
              holding        = 1;
              rsp_ready      = 1;
            end
          end else if (pair_armed) rsp_ready = 1;
          else if (next < rsp_hold_until) rsp_ready = 0;
          else rsp_ready = rsp_ready_percent >= 100 || $urandom_range(99) < rsp_ready_percent;
        end
      endcase

      // Offers fall due at a fixed rate; a short backlog rides out a stall
      if (period > 0 && (next - phase) % period == 0) begin
        if (due < backlog_limit) due++;
        else missed++;
      end

      if (!holding) begin
        if (probe_state == PROBE_FIRE) begin
          if (next >= probe_plan + probe_offset && probe_request_edge < 0) begin
            req_data = probe_second;
            holding  = 1;
          end
        end else if (directed.size() != 0) begin
          req_data = directed.pop_front();
          holding  = 1;
        end else if (probe_state == PROBE_OFF && due > 0 && budget != 0) begin
          if (generate_request()) begin
            due--;
            if (budget > 0) budget--;
          end
        end
      end
      req_valid = holding;
    endfunction

  endclass

endpackage
