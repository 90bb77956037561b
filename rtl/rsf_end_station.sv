// Coprocessor end station at the west or east turn of both rings
//
// Requests addressed to this end are taken from either ring into a queue of four entries behind
// the head register that drives cop_req, and a fairness pointer makes sure a request that finds the queue full is
// accepted on a later lap. Coprocessor responses wait in a four-entry queue, and each ring
// puts the oldest entry bound for it into an empty response-only or unreserved slot, so both
// rings can be served in one cycle. The west end also takes configuration from its
// coprocessor and sends it round the ring named in aux[0], and both ends stay disabled until
// configuration enables them.
module rsf_end_station #(
  parameter bit EAST = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cw_in_valid,
  input  logic         cw_in_cls,
  input  logic         cw_in_rsv,
  input  logic [3:0]   cw_in_rsv_id,
  input  logic [159:0] cw_in_data,

  output logic         cw_out_valid,
  output logic         cw_out_cls,
  output logic         cw_out_rsv,
  output logic [3:0]   cw_out_rsv_id,
  output logic [159:0] cw_out_data,

  input  logic         ccw_in_valid,
  input  logic         ccw_in_cls,
  input  logic         ccw_in_rsv,
  input  logic [3:0]   ccw_in_rsv_id,
  input  logic [159:0] ccw_in_data,

  output logic         ccw_out_valid,
  output logic         ccw_out_cls,
  output logic         ccw_out_rsv,
  output logic [3:0]   ccw_out_rsv_id,
  output logic [159:0] ccw_out_data,

  output logic         cop_req_valid,
  input  logic         cop_req_ready,
  output logic [159:0] cop_req_data,

  input  logic         cop_rsp_valid,
  output logic         cop_rsp_ready,
  input  logic [159:0] cop_rsp_data
);

  import rsf_pkg::*;

  localparam logic [3:0] NODE = EAST ? NODE_EAST : NODE_WEST;

  logic         node_rst_n;
  logic         enabled;

  logic         cw_request;
  logic         cw_far;
  logic         cw_close;
  logic         cw_config;
  logic [159:0] cw_slot_data;
  logic         cw_take_early;
  logic         cw_take_ready;
  logic         cw_offer;
  logic [159:0] cw_offer_data;
  logic         cw_inserted;

  logic         ccw_request;
  logic         ccw_far;
  logic         ccw_close;
  logic         fixed_slot;
  logic [4:0]   phase;
  logic         ccw_config;
  logic [159:0] ccw_slot_data;
  logic         ccw_take_early;
  logic         ccw_take_ready;
  logic         ccw_offer;
  logic [159:0] ccw_offer_data;
  logic         ccw_inserted;

  logic [3:1]   request_room;
  logic         request_lead_ccw;
  logic         request_offered;
  logic         request_head_valid;

  logic [3:0]   response_opcode;
  logic [3:0]   response_dest;
  logic         response_config;
  logic         response_hop_zero;
  logic         response_south;
  logic         response_keep;
  logic         response_lane;

  // Node reset register
  always_ff @(posedge clk) begin
    node_rst_n <= rst_n;
  end

  // Ring lanes
  rsf_end_lane #(
    .NODE (NODE)
  ) u_lane_cw (
    .clk          (clk),
    .rst_n        (node_rst_n),
    .in_valid     (cw_in_valid),
    .in_cls       (cw_in_cls),
    .in_rsv       (cw_in_rsv),
    .in_rsv_id    (cw_in_rsv_id),
    .in_data      (cw_in_data),
    .out_valid    (cw_out_valid),
    .out_cls      (cw_out_cls),
    .out_rsv      (cw_out_rsv),
    .out_rsv_id   (cw_out_rsv_id),
    .out_data     (cw_out_data),
    .request_here (cw_request),
    .request_far  (cw_far),
    .config_here  (cw_config),
    .slot_data    (cw_slot_data),
    .take_early   (cw_take_early),
    .take_ready   (cw_take_ready),
    .pop_ready    (cop_req_ready),
    .fixed        (fixed_slot),
    .close        (cw_close),
    .offer_valid  (cw_offer),
    .offer_data   (cw_offer_data),
    .inserted     (cw_inserted)
  );

  rsf_end_lane #(
    .NODE (NODE)
  ) u_lane_ccw (
    .clk          (clk),
    .rst_n        (node_rst_n),
    .in_valid     (ccw_in_valid),
    .in_cls       (ccw_in_cls),
    .in_rsv       (ccw_in_rsv),
    .in_rsv_id    (ccw_in_rsv_id),
    .in_data      (ccw_in_data),
    .out_valid    (ccw_out_valid),
    .out_cls      (ccw_out_cls),
    .out_rsv      (ccw_out_rsv),
    .out_rsv_id   (ccw_out_rsv_id),
    .out_data     (ccw_out_data),
    .request_here (ccw_request),
    .request_far  (ccw_far),
    .config_here  (ccw_config),
    .slot_data    (ccw_slot_data),
    .take_early   (ccw_take_early),
    .take_ready   (ccw_take_ready),
    .pop_ready    (cop_req_ready),
    .fixed        (fixed_slot),
    .close        (ccw_close),
    .offer_valid  (ccw_offer),
    .offer_data   (ccw_offer_data),
    .inserted     (ccw_inserted)
  );

  // Request admission
  rsf_end_fairness u_fairness (
    .clk            (clk),
    .rst_n          (node_rst_n),
    .candidate_cw   (cw_request),
    .candidate_ccw  (ccw_request),
    .room           (request_room),
    .pop_valid      (request_offered),
    .pop_ready      (cop_req_ready),
    .take_cw_early  (cw_take_early),
    .take_ccw_early (ccw_take_early),
    .take_cw_ready  (cw_take_ready),
    .take_ccw_ready (ccw_take_ready),
    .lead_ccw       (request_lead_ccw),
    .phase          (phase)
  );

  // Arrival shaping toward the other end
  rsf_end_shaping u_shaping (
    .clk          (clk),
    .rst_n        (node_rst_n),
    .phase        (phase),
    .far_cw       (cw_far),
    .far_ccw      (ccw_far),
    .request_seen (cw_request || ccw_request || cw_far || ccw_far),
    .fixed        (fixed_slot),
    .close_cw     (cw_close),
    .close_ccw    (ccw_close)
  );

  // Request queue
  rsf_end_request_queue u_request_queue (
    .clk            (clk),
    .rst_n          (node_rst_n),
    .scan_en        (scan_en),
    .push_cw_early  (cw_take_early),
    .push_ccw_early (ccw_take_early),
    .push_cw_ready  (cw_take_ready),
    .push_ccw_ready (ccw_take_ready),
    .lead_ccw       (request_lead_ccw),
    .cw_data        (cw_slot_data),
    .ccw_data       (ccw_slot_data),
    .room           (request_room),
    .head_valid     (request_head_valid),
    .head_data      (cop_req_data),
    .pop_valid      (request_offered),
    .pop_ready      (cop_req_ready)
  );

  // The queue and fairness logic see the offer without the reset term, which keeps their
  // loads off the cop_req_valid output. Their registers are cleared in reset anyway.
  assign request_offered = enabled && request_head_valid;
  assign cop_req_valid   = node_rst_n && request_offered;

  // Coprocessor response decode
  assign response_opcode   = cop_rsp_data[OPCODE_LSB +: 4];
  assign response_dest     = cop_rsp_data[DEST_LSB +: 4];
  assign response_config   = response_opcode == OP_CONFIG;
  assign response_hop_zero = !EAST && response_config && response_dest == 4'd0;
  assign response_south    = response_dest >= 4'd6 && response_dest <= 4'd9;

  assign response_keep = (enabled && is_response(response_opcode)
                          && is_station_node(response_dest))
                      || (!EAST && response_config && response_dest != 4'd0);

  assign response_lane = response_config ? cop_rsp_data[AUX_LSB] : response_south ^ EAST;

  // Response queue
  rsf_end_response_queue u_response_queue (
    .clk        (clk),
    .rst_n      (node_rst_n),
    .scan_en    (scan_en),
    .in_valid   (cop_rsp_valid),
    .in_ready   (cop_rsp_ready),
    .in_keep    (response_keep),
    .in_lane    (response_lane),
    .in_data    (cop_rsp_data),
    .cw_valid   (cw_offer),
    .cw_data    (cw_offer_data),
    .cw_pop     (cw_inserted),
    .ccw_valid  (ccw_offer),
    .ccw_data   (ccw_offer_data),
    .ccw_pop    (ccw_inserted)
  );

  // Enable
  // The east end is enabled from the ring. When both rings bring an enable write in one
  // cycle, the counter-clockwise one wins.
  always_ff @(posedge clk) begin
    if (!node_rst_n) begin
      enabled <= 1'b0;
    end else if (EAST) begin
      if (ccw_config && ccw_slot_data[CFG_WRITE_ENABLE]) begin
        enabled <= ccw_slot_data[CFG_ENABLE];
      end else if (cw_config && cw_slot_data[CFG_WRITE_ENABLE]) begin
        enabled <= cw_slot_data[CFG_ENABLE];
      end
    end else if (cop_rsp_valid && cop_rsp_ready && response_hop_zero
                 && cop_rsp_data[CFG_WRITE_ENABLE]) begin
      enabled <= cop_rsp_data[CFG_ENABLE];
    end
  end

endmodule
