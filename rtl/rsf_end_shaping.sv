// End-station arrival shaping: closes slots toward the other end at the beats where that end turned requests away
//
// With the direction table 0x0001 a request for the other end reaches this end's input register
// only after the other end's queue was full when the slot passed it, ten cycles earlier; with
// another table a request that takes the long way is recorded as well. The beat (cycle count
// modulo 8, two offer periods of a cluster) at which the other end turned it away is recorded
// per ring, at most two beats a ring and never two adjacent ones. From then on, every slot that
// leaves this end on that ring and reaches the other end at a recorded beat leaves as a
// response-only slot, unless it carries a request or a reservation, so the stations between the
// ends put those requests into the next general slot instead. The other end sets such a slot
// back to general as it passes. A slot beside one of the two fixed response-only slots is never
// closed, so a request still waits at most one cycle for a general slot.
module rsf_end_shaping (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [4:0] phase,
  input  logic       far_cw,
  input  logic       far_ccw,

  output logic       fixed,
  output logic       close_cw,
  output logic       close_ccw
);

  localparam int BEAT_LIMIT = 2;

  logic [2:0] beat;
  logic [2:0] beat_seen;
  logic [2:0] beat_ahead;
  logic       beside_fixed;
  logic [7:0] closed [2];
  logic [1:0] far;

  // The slot in the input register was at the other end's input register ten cycles ago, and
  // it reaches it again ten cycles on; 10 is 2 modulo 8
  assign beat_seen  = beat - 3'd2;
  assign beat_ahead = beat + 3'd2;

  // The fixed response-only slots are in the input registers at phases 9 and 19, and their
  // neighbours on the ring at phases 8, 10, 18 and 0
  assign fixed        = phase == 5'd9 || phase == 5'd19;
  assign beside_fixed = phase == 5'd8 || phase == 5'd10 || phase == 5'd18 || phase == 5'd0;

  assign far = {far_ccw, far_cw};

  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic record;

    assign record = far[r] && $countones(closed[r]) < BEAT_LIMIT
                 && !closed[r][3'(beat_seen + 3'd1)] && !closed[r][3'(beat_seen - 3'd1)];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed[r] <= 8'd0;
      end else if (record) begin
        closed[r][beat_seen] <= 1'b1;
      end
    end
  end

  assign close_cw  = closed[0][beat_ahead] && !beside_fixed;
  assign close_ccw = closed[1][beat_ahead] && !beside_fixed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
    end else begin
      beat <= beat + 3'd1;
    end
  end

endmodule
