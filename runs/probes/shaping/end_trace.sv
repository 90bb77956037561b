  // Probe, pasted before the bench's last endmodule: per-cycle state of both end stations
  // (+qt_from= +qt_to= give the cycles), the recorded beats at cycle 18000, and each record as
  // it is made (the last two need the RTL with rsf_end_shaping). Reads internal signals, which
  // the bench itself never does.
  int tr_from = 0, tr_to = 0;
  initial begin void'($value$plusargs("qt_from=%d", tr_from)); void'($value$plusargs("qt_to=%d", tr_to)); end
  `define TK(E,R) (E.cop_req_ready ? E.R``_take_ready : E.R``_take_early)
  always @(posedge clk) if (cycle_count >= tr_from && cycle_count < tr_to) begin
    $display("QT %0d W q%0d a%0d%0d t%0d%0d v%0d rq%0d o%0d%0d i%0d%0d | E q%0d a%0d%0d t%0d%0d v%0d rq%0d o%0d%0d i%0d%0d", cycle_count,
      dut.u_end_west.u_request_queue.count,
      dut.u_end_west.cw_request, dut.u_end_west.ccw_request, `TK(dut.u_end_west,cw), `TK(dut.u_end_west,ccw),
      dut.u_end_west.cop_req_valid && dut.u_end_west.cop_req_ready,
      $countones(dut.u_end_west.u_response_queue.valid),
      dut.u_end_west.cw_offer, dut.u_end_west.ccw_offer, dut.u_end_west.cw_inserted, dut.u_end_west.ccw_inserted,
      dut.u_end_east.u_request_queue.count,
      dut.u_end_east.cw_request, dut.u_end_east.ccw_request, `TK(dut.u_end_east,cw), `TK(dut.u_end_east,ccw),
      dut.u_end_east.cop_req_valid && dut.u_end_east.cop_req_ready,
      $countones(dut.u_end_east.u_response_queue.valid),
      dut.u_end_east.cw_offer, dut.u_end_east.ccw_offer, dut.u_end_east.cw_inserted, dut.u_end_east.ccw_inserted);
  end
  always @(posedge clk) if (cycle_count == 18000) $display("MASK W cw %b ccw %b | E cw %b ccw %b", dut.u_end_west.u_shaping.closed[0], dut.u_end_west.u_shaping.closed[1], dut.u_end_east.u_shaping.closed[0], dut.u_end_east.u_shaping.closed[1]);
  int first_rec [2][2]; initial for (int a=0;a<2;a++) for (int b=0;b<2;b++) first_rec[a][b] = -1;
  always @(posedge clk) begin
    if (dut.u_end_west.u_shaping.g_ring[0].record) $display("REC W cw beat %0d at %0d", dut.u_end_west.u_shaping.beat_seen, cycle_count);
    if (dut.u_end_west.u_shaping.g_ring[1].record) $display("REC W ccw beat %0d at %0d", dut.u_end_west.u_shaping.beat_seen, cycle_count);
    if (dut.u_end_east.u_shaping.g_ring[0].record) $display("REC E cw beat %0d at %0d", dut.u_end_east.u_shaping.beat_seen, cycle_count);
    if (dut.u_end_east.u_shaping.g_ring[1].record) $display("REC E ccw beat %0d at %0d", dut.u_end_east.u_shaping.beat_seen, cycle_count);
  end
