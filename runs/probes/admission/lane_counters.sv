  // probe counters
  longint pc_turn [2][2]; longint pc_wait [2][2]; longint pc_rsvblk [2][2]; longint pc_retry [2][2]; longint pc_reqblk[2][2];
  bit seen_turn [2][int];
  `define PC1(E, I, L, R, REQ, TK, OFF, INS) \
    if (E.REQ && !(E.cop_req_ready ? E.TK``_ready : E.TK``_early)) begin pc_turn[I][R]++; seen_turn[I][{E.L.slot_data[151:148], E.L.slot_data[147:140]}] = 1; end \
    if (E.REQ && (E.cop_req_ready ? E.TK``_ready : E.TK``_early) && seen_turn[I].exists({E.L.slot_data[151:148], E.L.slot_data[147:140]})) begin pc_retry[I][R]++; seen_turn[I].delete({E.L.slot_data[151:148], E.L.slot_data[147:140]}); end \
    if (E.OFF && !E.INS && E.L.slot_rsv && !E.L.slot_cls && !E.L.slot_valid) pc_rsvblk[I][R]++; \
    if (E.OFF && !E.INS && E.L.slot_valid) pc_reqblk[I][R]++; \
    if (E.OFF && !E.INS) pc_wait[I][R]++;
  always @(posedge clk) begin
    `PC1(dut.u_end_west, 0, u_lane_cw, 0, cw_request, cw_take, cw_offer, cw_inserted)
    `PC1(dut.u_end_west, 0, u_lane_ccw, 1, ccw_request, ccw_take, ccw_offer, ccw_inserted)
    `PC1(dut.u_end_east, 1, u_lane_cw, 0, cw_request, cw_take, cw_offer, cw_inserted)
    `PC1(dut.u_end_east, 1, u_lane_ccw, 1, ccw_request, ccw_take, ccw_offer, ccw_inserted)
    if (cycle_count % 4000 == 0) begin
      $display("PROBE %0d turned W %0d/%0d E %0d/%0d | retries taken W %0d/%0d E %0d/%0d | waits W %0d/%0d E %0d/%0d (by valid W %0d/%0d E %0d/%0d, by rsv W %0d/%0d E %0d/%0d)", cycle_count,
        pc_turn[0][0], pc_turn[0][1], pc_turn[1][0], pc_turn[1][1], pc_retry[0][0], pc_retry[0][1], pc_retry[1][0], pc_retry[1][1],
        pc_wait[0][0], pc_wait[0][1], pc_wait[1][0], pc_wait[1][1], pc_reqblk[0][0], pc_reqblk[0][1], pc_reqblk[1][0], pc_reqblk[1][1],
        pc_rsvblk[0][0], pc_rsvblk[0][1], pc_rsvblk[1][0], pc_rsvblk[1][1]);
      for (int a=0;a<2;a++) for (int b=0;b<2;b++) begin pc_turn[a][b]=0; pc_wait[a][b]=0; pc_rsvblk[a][b]=0; pc_retry[a][b]=0; pc_reqblk[a][b]=0; end
    end
  end
