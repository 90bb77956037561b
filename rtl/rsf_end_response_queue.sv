// End-station response queue, four entries from the coprocessor
//
// Each entry holds a packet and the ring it leaves on, and a small age matrix orders the
// entries. Each ring is offered its own oldest entry, so a packet waiting for a slot on one
// ring never holds up the other ring, and both rings can take a packet in one cycle. Packets
// for the same ring leave in the order they arrived.
module rsf_end_response_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_keep,
  input  logic         in_lane,
  input  logic [159:0] in_data,

  output logic         cw_valid,
  output logic [159:0] cw_data,
  input  logic         cw_pop,

  output logic         ccw_valid,
  output logic [159:0] ccw_data,
  input  logic         ccw_pop
);

  logic         ready;
  logic         write;
  logic         push;
  logic [3:0]   valid;
  logic [3:0]   lane;
  logic [3:0]   free;
  logic [3:0]   load;
  logic [3:0]   remaining;
  logic [3:0]   cw_pick;
  logic [3:0]   ccw_pick;
  logic         one_left;
  logic         two_left;
  logic [5:0]   age;
  logic [3:0]   older [4];
  logic [159:0] entry [4];

  // Entry pairs, one age bit each
  // Pair p is entries PAIR_FIRST[2p+1:2p] and PAIR_SECOND[2p+1:2p], packed flat because Icarus
  // takes no unpacked parameter arrays.
  localparam logic [11:0] PAIR_FIRST  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_SECOND = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  assign in_ready = ready && rst_n;
  assign write    = in_valid && in_ready;
  assign push     = write && in_keep;

  // Free entry
  // The lowest free entry takes the next packet. in_ready is high only while one is free.
  always_comb begin
    free = 4'b0000;
    for (int i = 3; i >= 0; i--) begin
      if (!valid[i]) free = 4'(1 << i);
    end
  end

  // Entry write
  // Every transfer loads the free entry, and only a kept packet marks it valid. This keeps
  // the filter decode off the clock-gate enable.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [160:0] stored;

    assign load[i] = write && free[i];

    rsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_lane, in_data};
    end

    assign {lane[i], entry[i]} = stored;
  end

  // Oldest entry for each ring
  // older[i][j] is set while entry i arrived before entry j, and older[i][i] is set so that
  // an entry does not block itself.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      older[i] = 4'(1 << i);
    end
    for (int p = 0; p < 6; p++) begin
      older[PAIR_FIRST[2*p +: 2]][PAIR_SECOND[2*p +: 2]] = age[p];
      older[PAIR_SECOND[2*p +: 2]][PAIR_FIRST[2*p +: 2]] = !age[p];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_pick
    assign cw_pick[i]  = valid[i] && !lane[i] && &(~(valid & ~lane) | older[i]);
    assign ccw_pick[i] = valid[i] && lane[i] && &(~(valid & lane) | older[i]);
  end

  assign cw_valid  = |(valid & ~lane);
  assign ccw_valid = |(valid & lane);

  always_comb begin
    cw_data  = '0;
    ccw_data = '0;
    for (int i = 0; i < 4; i++) begin
      cw_data  = cw_data | (entry[i] & {160{cw_pick[i]}});
      ccw_data = ccw_data | (entry[i] & {160{ccw_pick[i]}});
    end
  end

  // Valid bits and ready
  // The pops come late from the lane insert and the push late from cop_rsp, so the push
  // only selects between the room left after the pops with and without it.
  assign remaining = valid & ~(cw_pick & {4{cw_pop}}) & ~(ccw_pick & {4{ccw_pop}});
  assign one_left  = remaining != 4'b1111;
  assign two_left  = $countones(remaining) <= 2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'b0000;
      ready <= 1'b1;
    end else begin
      valid <= remaining | (load & {4{in_keep}});
      ready <= push ? two_left : one_left;
    end
  end

  // A new entry is younger than every other
  for (genvar p = 0; p < 6; p++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[p] <= 1'b0;
      end else if (load[PAIR_FIRST[2*p +: 2]]) begin
        age[p] <= 1'b0;
      end else if (load[PAIR_SECOND[2*p +: 2]]) begin
        age[p] <= 1'b1;
      end
    end
  end

endmodule
