// End-station request queue, four entries behind a head register, written from both rings
//
// The head register drives cop_req, and four entries wait behind it in a small ring buffer.
// A request that finds the queue empty, or only the head leaving, goes straight into the
// head, so it is presented in the cycle after it leaves the lane input register. With two
// pushes the lead ring's request is placed ahead of the other one.
module rsf_end_request_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_cw_early,
  input  logic         push_ccw_early,
  input  logic         push_cw_ready,
  input  logic         push_ccw_ready,
  input  logic         lead_ccw,
  input  logic [159:0] cw_data,
  input  logic [159:0] ccw_data,

  output logic [3:1]   room,
  output logic         head_valid,
  output logic [159:0] head_data,
  input  logic         pop_valid,
  input  logic         pop_ready
);

  logic [2:0]   count;
  logic         behind_valid;
  logic [1:0]   write_pointer;
  logic [1:0]   write_second;
  logic [1:0]   write_third;
  logic [1:0]   read_pointer;
  logic [1:0]   read_next;

  logic [1:0]   push_one;
  logic [1:0]   push_two;
  logic [1:0]   pop_case;
  logic         head_enable;
  logic         head_clk;
  logic [159:0] lead_data;
  logic [159:0] behind [4];

  // Kept as nets so that synthesis leaves cop_req_ready as the last select
  (* keep *) logic [1:0] head_case;
  (* keep *) logic [3:0] load_case [2];
  (* keep *) logic [2:0] count_case [2];
  (* keep *) logic [4:0] flags_case [2];
  (* keep *) logic [1:0] write_case [2];

  // Pushes and pop, with cop_req_ready low (0) or high (1)
  // cop_req_ready arrives late, so every gate enable and register below is worked out for
  // both of its values and it only selects. A single push is always the lead ring's, so the
  // data selects use lead_ccw and never the take.
  assign push_one = {push_cw_ready || push_ccw_ready, push_cw_early || push_ccw_early};
  assign push_two = {push_cw_ready && push_ccw_ready, push_cw_early && push_ccw_early};
  assign pop_case = {pop_valid, 1'b0};

  assign write_second = write_pointer + 2'd1;
  assign write_third  = write_pointer + 2'd2;
  assign read_next    = read_pointer + 2'd1;

  for (genvar p = 0; p < 2; p++) begin : g_case
    assign head_case[p] = (!head_valid || pop_case[p]) && (behind_valid || push_one[p]);
    assign count_case[p] = count + 3'(push_one[p]) + 3'(push_two[p]) - 3'(pop_case[p]);
    assign flags_case[p] = {count_case[p] <= 3'd2, count_case[p] <= 3'd3, count_case[p] <= 3'd4,
                            count_case[p] >= 3'd2, count_case[p] != 3'd0};
    assign write_case[p] = push_two[p] ? write_third : push_one[p] ? write_second : write_pointer;

    for (genvar i = 0; i < 4; i++) begin : g_load
      assign load_case[p][i] = (write_pointer == 2'(i) && push_one[p])
                            || (write_second == 2'(i) && push_two[p]);
    end
  end

  assign head_enable = pop_ready ? head_case[1] : head_case[0];
  assign lead_data   = lead_ccw ? ccw_data : cw_data;

  // Head register
  rsf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= behind_valid ? behind[read_pointer] : lead_data;
  end

  // Entries behind the head
  // Every push is written here, including one that also goes straight into the head, and
  // the read pointer then steps over that entry. An entry read into the head may be written
  // on the same edge, which is how a pop makes room for a push in one cycle.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         load;
    logic         select_ccw;
    logic         entry_clk;
    logic [159:0] stored;

    assign load       = pop_ready ? load_case[1][i] : load_case[0][i];
    assign select_ccw = write_pointer == 2'(i) ? lead_ccw : !lead_ccw;

    rsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= select_ccw ? ccw_data : cw_data;
    end

    assign behind[i] = stored;
  end

  // Pointers, count and room
  // room[k] is set while the head and the entries have at least k free places at the start
  // of the cycle. The place freed by a pop in the same cycle is added by the fairness logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      head_valid    <= 1'b0;
      behind_valid  <= 1'b0;
      room          <= 3'b111;
    end else begin
      write_pointer <= pop_ready ? write_case[1] : write_case[0];
      read_pointer  <= head_enable ? read_next : read_pointer;
      count         <= pop_ready ? count_case[1] : count_case[0];
      {room, behind_valid, head_valid} <= pop_ready ? flags_case[1] : flags_case[0];
    end
  end

endmodule
