// End-station request admission with a fairness pointer over both rings
//
// A phase counter names the slot at each ring's input register, and a pointer walks the 40
// slots, changing ring at every step but the one from phase 19 to phase 0, so that it visits
// every slot once in 40 steps. When the pointed slot brings a request and finds the queue
// full, the next entry to free is held for it and other slots see one entry less. The pointer
// moves on once the pointed slot is taken or arrives with no request for this end. An entry
// that the coprocessor empties in this cycle counts as room.
module rsf_end_fairness (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       candidate_cw,
  input  logic       candidate_ccw,
  input  logic [3:1] room,
  input  logic       pop_valid,
  input  logic       pop_ready,

  output logic       take_cw_early,
  output logic       take_ccw_early,
  output logic       take_cw_ready,
  output logic       take_ccw_ready,
  output logic       lead_ccw,
  output logic [4:0] phase
);

  localparam logic [4:0] LAST_PHASE = 5'd19;

  logic [4:0] phase_next;
  logic [4:0] pointer_phase;
  logic       pointer_ring;
  logic       at_pointer;
  logic       hold;

  logic       pointed_ccw;
  logic       first;
  logic       second;
  logic       reserve;
  logic [3:1] room_case [2];
  logic [1:0] advance_case;
  logic       wrap;

  // Kept as nets so that synthesis leaves cop_req_ready as the last select
  (* keep *) logic [1:0] take_cw_case;
  (* keep *) logic [1:0] take_ccw_case;
  (* keep *) logic [7:0] pointer_case [2];

  // Priority
  // The pointed slot is served first. Otherwise the clockwise slot goes first and, while an
  // entry is held, both see one entry less. The queue writes the first ring's request ahead
  // of the second's.
  assign pointed_ccw = at_pointer && pointer_ring;
  assign first       = pointed_ccw ? candidate_ccw : candidate_cw;
  assign second      = pointed_ccw ? candidate_cw : candidate_ccw;
  assign reserve     = hold && !at_pointer;
  assign lead_ccw    = pointed_ccw ? candidate_ccw : !candidate_cw;

  // Take, with cop_req_ready low (0) or high (1)
  // cop_req_ready arrives late, so both outcomes are worked out from registers and the lane
  // decode, and it only selects between them.
  assign room_case[0] = room;
  assign room_case[1] = pop_valid ? {room[2:1], 1'b1} : room;

  for (genvar p = 0; p < 2; p++) begin : g_case
    logic room_one;
    logic room_two;
    logic take_first;
    logic take_second;

    assign room_one = reserve ? room_case[p][2] : room_case[p][1];
    assign room_two = reserve ? room_case[p][3] : room_case[p][2];

    assign take_first  = first && room_one;
    assign take_second = second && (first ? room_two : room_one);

    assign take_cw_case[p]  = pointed_ccw ? take_second : take_first;
    assign take_ccw_case[p] = pointed_ccw ? take_first : take_second;
    assign advance_case[p]  = at_pointer && (!first || take_first);
  end

  assign take_cw_early  = take_cw_case[0];
  assign take_ccw_early = take_ccw_case[0];
  assign take_cw_ready  = take_cw_case[1];
  assign take_ccw_ready = take_ccw_case[1];

  // Pointer
  // The pointer follows the final take, so a pointed request that gets the entry freed in
  // this cycle leaves no entry held behind it. Its next state is worked out for both values
  // of cop_req_ready, as for the take.
  assign phase_next = phase == LAST_PHASE ? 5'd0 : phase + 5'd1;
  assign wrap       = phase == LAST_PHASE;

  // at_pointer is a register instead of a compare of phase with pointer_phase, to keep the
  // compare off the take path. An advancing pointer moves to the next phase and therefore
  // stays level with the counter. Its ring alternates so that, under a queue that stays full,
  // the turned-away requests fall on both rings in turn, which keeps short the runs of slots
  // that a turned-away request closes to one ring's responses.
  for (genvar p = 0; p < 2; p++) begin : g_pointer
    logic [7:0] next;

    always_comb begin
      if (!at_pointer) begin
        next = {hold, phase_next == pointer_phase, pointer_phase, pointer_ring};
      end else if (advance_case[p]) begin
        next = {1'b0, 1'b1, phase_next, pointer_ring ^ !wrap};
      end else begin
        next = {1'b1, 1'b0, pointer_phase, pointer_ring};
      end
    end

    assign pointer_case[p] = next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase                                           <= 5'd0;
      {hold, at_pointer, pointer_phase, pointer_ring} <= {1'b0, 1'b1, 5'd0, 1'b0};
    end else begin
      phase                                           <= phase_next;
      {hold, at_pointer, pointer_phase, pointer_ring} <= pop_ready ? pointer_case[1]
                                                                   : pointer_case[0];
    end
  end

endmodule
