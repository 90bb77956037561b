// Outstanding tags, per-context counts and thread wakeup.
// An accepted request enters its tag with its context and raises the context's count. A response is
// looked up as it is loaded into the engine response register, and when it transfers with its tag
// still in the table, the tag is freed and the count falls. A count-is-one flag per context turns the
// last response into a wake bit with a single gate, and wakeup select picks from the registered wake
// bits in round-robin order, beside the update.
module rsf_scoreboard
  import rsf_pkg::CTX_N;
#(
  parameter int TAGS = rsf_pkg::TAGS
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [7:0]       query_tag,
  output logic             query_busy,

  input  logic             port_valid,
  input  logic             accept,
  input  logic [7:0]       port_tag,
  input  logic [5:0]       port_ctx,
  input  logic [CTX_N-1:0] port_ctx_select,

  input  logic             load,
  input  logic [7:0]       load_tag,
  input  logic             response_armed,
  input  logic             response_ready,
  input  logic [7:0]       response_tag,
  output logic             released,

  input  logic [7:0]       eb_tag,
  input  logic [7:0]       wb_tag,
  output logic             eb_tag_busy,
  output logic             wb_tag_busy,

  output logic             wake_valid,
  output logic [5:0]       wake_ctx
);

  localparam int GROUPS = (TAGS + 7) / 8;

  // Round robin over eight requests, starting after the last one granted
  function automatic logic [7:0] round_robin(input logic [7:0] requests, input logic [2:0] last);
    logic [7:0] upper;
    logic [7:0] pick;
    logic [7:0] below;
    for (int i = 0; i < 8; i++) begin
      upper[i] = requests[i] && 3'(i) > last;
    end
    pick  = (|upper) ? upper : requests;
    below = pick << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return pick & ~below;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] select);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{select[i]}} & 3'(i));
    end
    return index;
  endfunction

  // One-hot tag select from two predecoded nibbles
  function automatic logic [TAGS-1:0] tag_select(input logic [7:0] tag);
    logic [15:0]     high;
    logic [15:0]     low;
    logic [TAGS-1:0] select;
    for (int i = 0; i < 16; i++) begin
      high[i] = tag[7:4] == 4'(i);
      low[i]  = tag[3:0] == 4'(i);
    end
    for (int t = 0; t < TAGS; t++) begin
      select[t] = high[t / 16] && low[t % 16];
    end
    return select;
  endfunction

  logic [TAGS-1:0]   tag_valid;
  logic [6*TAGS-1:0] tag_ctx;

  logic [TAGS-1:0] query_select;
  logic [TAGS-1:0] load_select;
  logic [TAGS-1:0] response_select;
  logic [TAGS-1:0] accept_select;
  logic            query_hit;
  logic            load_hit;
  logic [5:0]      load_ctx;
  logic            held_hit;
  logic [5:0]      held_ctx;
  logic            release_armed;

  logic [7:0]       count [CTX_N];
  logic [CTX_N-1:0] count_one;
  logic [CTX_N-1:0] raise;
  logic [CTX_N-1:0] lower_armed;
  logic [CTX_N-1:0] lower;
  logic             raise_pending;
  logic [5:0]       raise_pending_ctx;
  logic             lower_pending;
  logic [5:0]       lower_pending_ctx;
  logic [CTX_N-1:0] raise_late;
  logic [CTX_N-1:0] lower_late;

  logic [CTX_N-1:0] wake;
  logic [CTX_N-1:0] candidates;
  logic [7:0]       group_any;
  logic [7:0]       group_grant;
  logic [2:0]       last_group;
  logic [23:0]      member_index;
  logic [CTX_N-1:0] grant;
  logic [5:0]       grant_ctx;

  // tag lookups
  assign query_select    = tag_select(query_tag);
  assign load_select     = tag_select(load_tag);
  assign response_select = tag_select(response_tag);
  assign accept_select   = tag_select(port_tag);

  assign query_hit   = |(tag_valid & query_select);
  assign load_hit    = |(tag_valid & load_select);
  assign eb_tag_busy = |(tag_valid & tag_select(eb_tag));
  assign wb_tag_busy = |(tag_valid & tag_select(wb_tag));

  for (genvar b = 0; b < 6; b++) begin : g_load_ctx
    logic [TAGS-1:0] column;
    for (genvar t = 0; t < TAGS; t++) begin : g_tag
      assign column[t] = tag_ctx[6*t+b];
    end
    assign load_ctx[b] = |(column & load_select);
  end

  // The entry is read as the response enters the engine response register, so the transfer itself
  // only has to decode a registered context. A tag freed on the loading edge is not taken as a hit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_hit <= 1'b0;
      held_ctx <= 6'd0;
    end else if (load) begin
      held_hit <= load_hit && !(released && response_tag == load_tag);
      held_ctx <= load_ctx;
    end
  end

  // eng_rsp_ready arrives late, so it only gates terms prepared from registers
  assign release_armed = response_armed && held_hit;
  assign released      = release_armed && response_ready;

  // The query is for the request entering the port register, so it sees the table as it will be
  // after this edge: the tag accepted now is busy and the tag freed now is not.
  assign query_busy = (query_hit && !(released && response_tag == query_tag))
                   || (accept && port_tag == query_tag);

  // tag valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= ({TAGS{accept}} & accept_select)
                 | (tag_valid & ~({TAGS{release_armed}} & response_select & {TAGS{response_ready}}));
    end
  end

  // tag contexts, gated in groups of eight
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 8 * g;
    localparam int SIZE  = (TAGS - FIRST < 8) ? TAGS - FIRST : 8;

    logic       group_clk;
    logic [5:0] ctx [SIZE];

    rsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && port_tag[7:3] == 5'(g)),
      .test_enable (scan_en),
      .clk_gated   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < SIZE; i++) begin
        if (accept_select[FIRST+i]) begin
          ctx[i] <= port_ctx;
        end
      end
    end

    for (genvar i = 0; i < SIZE; i++) begin : g_entry
      assign tag_ctx[6*(FIRST+i) +: 6] = ctx[i];
    end
  end

  // Context counts. A count takes its events one cycle late from registers, so eng_rsp_ready only
  // reaches the event and wake registers. The count-is-one flag adds the pending events back in.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raise_pending     <= 1'b0;
      raise_pending_ctx <= 6'd0;
      lower_pending     <= 1'b0;
      lower_pending_ctx <= 6'd0;
    end else begin
      raise_pending     <= accept;
      raise_pending_ctx <= port_ctx;
      lower_pending     <= released;
      lower_pending_ctx <= held_ctx;
    end
  end

  always_comb begin
    for (int c = 0; c < CTX_N; c++) begin
      raise[c]       = accept && port_ctx_select[c];
      lower_armed[c] = release_armed && held_ctx == 6'(c);
      lower[c]       = lower_armed[c] && response_ready;
      raise_late[c]  = raise_pending && raise_pending_ctx == 6'(c);
      lower_late[c]  = lower_pending && lower_pending_ctx == 6'(c);
      count_one[c]   = (count[c] == 8'd1 && raise_late[c] == lower_late[c])
                    || (count[c] == 8'd0 && raise_late[c] && !lower_late[c])
                    || (count[c] == 8'd2 && lower_late[c] && !raise_late[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < CTX_N; c++) begin
        count[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < CTX_N; c++) begin
        if (raise_late[c] && !lower_late[c]) begin
          count[c] <= count[c] + 8'd1;
        end else if (lower_late[c] && !raise_late[c]) begin
          count[c] <= count[c] - 8'd1;
        end
      end
    end
  end

  // Wakeup select, round robin over eight groups of eight contexts and within each group
  assign candidates = wake & ~({CTX_N{port_valid}} & port_ctx_select);

  for (genvar g = 0; g < 8; g++) begin : g_wake_group
    logic [7:0] member_grant;
    logic [2:0] last_member;

    assign group_any[g]           = |candidates[8*g +: 8];
    assign member_grant           = round_robin(candidates[8*g +: 8], last_member);
    assign grant[8*g +: 8]        = member_grant & {8{group_grant[g]}};
    assign member_index[3*g +: 3] = encode(member_grant) & {3{group_grant[g]}};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_member <= 3'd7;
      end else if (group_grant[g]) begin
        last_member <= encode(member_grant);
      end
    end
  end

  assign group_grant = round_robin(group_any, last_group);

  always_comb begin
    grant_ctx[5:3] = encode(group_grant);
    grant_ctx[2:0] = 3'd0;
    for (int g = 0; g < 8; g++) begin
      grant_ctx[2:0] = grant_ctx[2:0] | member_index[3*g +: 3];
    end
  end

  // An accepted request of a context blocks and clears that context's wake bit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake       <= '0;
      wake_valid <= 1'b0;
      wake_ctx   <= 6'd0;
      last_group <= 3'd7;
    end else begin
      wake       <= ~raise & ((wake & ~grant) | (lower & count_one));
      wake_valid <= |group_any;
      if (|group_any) begin
        wake_ctx   <= grant_ctx;
        last_group <= grant_ctx[5:3];
      end
    end
  end

endmodule
