  // probe: per-end counters over cycles [pr_from, pr_to)
  int pr_from = 2301, pr_to = 50301, pq_from = 0, pq_to = 0;
  initial begin void'($value$plusargs("pr_from=%d", pr_from)); void'($value$plusargs("pr_to=%d", pr_to));
    void'($value$plusargs("pq_from=%d", pq_from)); void'($value$plusargs("pq_to=%d", pq_to)); end
  `define TK(E,R) (E.cop_req_ready ? E.u_fairness.take_``R``_case[1] : E.u_fairness.take_``R``_case[0])
  longint c_arr[2], c_turn[2], c_far[2], c_rsvin[2], c_rsp_full[2], c_offer_noins[2], c_pop[2], c_closed[2], c_emptyout[2], c_ins[2];
  task automatic acc(int e, bit req_cw, bit req_ccw, bit tk_cw, bit tk_ccw, bit far_cw, bit far_ccw, bit rsv_cw, bit rsv_ccw,
                     bit rsp_ready, bit offer_cw, bit offer_ccw, bit ins_cw, bit ins_ccw, bit pop, bit cl_cw, bit cl_ccw);
    c_arr[e] += req_cw + req_ccw; c_turn[e] += (req_cw && !tk_cw) + (req_ccw && !tk_ccw);
    c_far[e] += far_cw + far_ccw; c_rsvin[e] += rsv_cw + rsv_ccw; c_rsp_full[e] += !rsp_ready;
    c_offer_noins[e] += (offer_cw && !ins_cw) + (offer_ccw && !ins_ccw); c_pop[e] += pop;
    c_closed[e] += cl_cw + cl_ccw; c_ins[e] += ins_cw + ins_ccw;
  endtask
  `define ACC(E,e) acc(e, E.cw_request, E.ccw_request, `TK(E,cw), `TK(E,ccw), E.cw_far, E.ccw_far, E.u_lane_cw.slot_rsv, E.u_lane_ccw.slot_rsv, E.cop_rsp_ready, E.cw_offer, E.ccw_offer, E.cw_inserted, E.ccw_inserted, E.cop_req_valid && E.cop_req_ready, E.cw_close, E.ccw_close)
  always @(posedge clk) begin
    if (cycle_count >= pr_from && cycle_count < pr_to) begin `ACC(dut.u_end_west,0); `ACC(dut.u_end_east,1); end
    if (cycle_count == pr_to) for (int e = 0; e < 2; e++)
      $display("PROBE %s arrivals %0d turned %0d far_seen %0d rsv_in %0d rsp_full %0d offer_not_inserted %0d pops %0d closed %0d inserted %0d",
        e ? "E" : "W", c_arr[e], c_turn[e], c_far[e], c_rsvin[e], c_rsp_full[e], c_offer_noins[e], c_pop[e], c_closed[e], c_ins[e]);
    if (cycle_count >= pq_from && cycle_count < pq_to)
      $display("QT %0d beat%0d ph%0d W q%0d a%0d%0d t%0d%0d f%0d%0d r%0d%0d rq%0d o%0d%0d i%0d%0d cl%0d%0d | E q%0d a%0d%0d t%0d%0d f%0d%0d r%0d%0d rq%0d o%0d%0d i%0d%0d cl%0d%0d", cycle_count,
        dut.u_end_west.u_shaping.beat, dut.u_end_west.phase,
        dut.u_end_west.u_request_queue.count, dut.u_end_west.cw_request, dut.u_end_west.ccw_request, `TK(dut.u_end_west,cw), `TK(dut.u_end_west,ccw),
        dut.u_end_west.cw_far, dut.u_end_west.ccw_far, dut.u_end_west.u_lane_cw.slot_rsv, dut.u_end_west.u_lane_ccw.slot_rsv,
        $countones(dut.u_end_west.u_response_queue.valid), dut.u_end_west.cw_offer, dut.u_end_west.ccw_offer, dut.u_end_west.cw_inserted, dut.u_end_west.ccw_inserted, dut.u_end_west.cw_close, dut.u_end_west.ccw_close,
        dut.u_end_east.u_request_queue.count, dut.u_end_east.cw_request, dut.u_end_east.ccw_request, `TK(dut.u_end_east,cw), `TK(dut.u_end_east,ccw),
        dut.u_end_east.cw_far, dut.u_end_east.ccw_far, dut.u_end_east.u_lane_cw.slot_rsv, dut.u_end_east.u_lane_ccw.slot_rsv,
        $countones(dut.u_end_east.u_response_queue.valid), dut.u_end_east.cw_offer, dut.u_end_east.ccw_offer, dut.u_end_east.cw_inserted, dut.u_end_east.ccw_inserted, dut.u_end_east.cw_close, dut.u_end_east.ccw_close);
  end
