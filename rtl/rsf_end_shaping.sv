// End-station arrival shaping: closes slots toward the other end at the beats where that end turned requests away
//
// With the direction table 0x0001 a request for the other end reaches this end's input register
// only after the other end's queue was full when the slot passed it, ten cycles earlier; with
// another table a request that takes the long way is recorded as well. The beat (cycle count
// modulo 8, two offer periods of a cluster) at which the other end turned it away is recorded
// per ring, at most two beats a ring and never two adjacent ones. Every slot that leaves this end
// on that ring and reaches the other end at a recorded beat leaves as a response-only slot,
// unless it carries a request or a reservation, so the stations between the ends put those
// requests into the next general slot instead. Records follow the traffic: all of them are
// cleared once no request has passed this end for 16 cycles, and a ring's records are replaced
// by the new beat when four requests running could not be recorded.
module rsf_end_shaping (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [4:0] phase,
  input  logic       far_cw,
  input  logic       far_ccw,
  input  logic       request_seen,

  output logic       fixed,
  output logic       close_cw,
  output logic       close_ccw
);

  localparam int BEAT_LIMIT    = 2;
  localparam int BLOCKED_LIMIT = 4;

  logic [2:0] beat;
  logic [2:0] beat_seen;
  logic [2:0] beat_ahead;
  logic       beside_fixed;
  logic [7:0] closed [2];
  logic [1:0] far;
  logic [3:0] quiet;
  logic       traffic_gone;

  // The slot in the input register was at the other end's input register ten cycles ago, and
  // it reaches it again ten cycles on; 10 is 2 modulo 8
  assign beat_seen  = beat - 3'd2;
  assign beat_ahead = beat + 3'd2;

  // The fixed response-only slots are in the input registers at phases 9 and 19, and their
  // neighbours on the ring at phases 8, 10, 18 and 0
  assign fixed        = phase == 5'd9 || phase == 5'd19;
  assign beside_fixed = phase == 5'd8 || phase == 5'd10 || phase == 5'd18 || phase == 5'd0;

  assign far = {far_ccw, far_cw};

  // Idle rings
  // At full load a request passes an end in nearly every cycle, so 16 cycles without one mean
  // that the traffic the records were made for has stopped.
  assign traffic_gone = &quiet;

  always_ff @(posedge clk) begin
    if (!rst_n || request_seen) begin
      quiet <= 4'd0;
    end else if (!traffic_gone) begin
      quiet <= quiet + 4'd1;
    end
  end

  // Records
  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic       record;
    logic       blocked;
    logic [1:0] blocked_count;

    assign record = far[r] && $countones(closed[r]) < BEAT_LIMIT
                 && !closed[r][3'(beat_seen + 3'd1)] && !closed[r][3'(beat_seen - 3'd1)];
    assign blocked = far[r] && !record && !closed[r][beat_seen];

    always_ff @(posedge clk) begin
      if (!rst_n || traffic_gone) begin
        closed[r]     <= 8'd0;
        blocked_count <= 2'd0;
      end else if (blocked && blocked_count == 2'(BLOCKED_LIMIT - 1)) begin
        closed[r]     <= 8'd1 << beat_seen;
        blocked_count <= 2'd0;
      end else if (blocked) begin
        blocked_count <= blocked_count + 2'd1;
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
