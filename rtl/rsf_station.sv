// Cistern-RSF station partition
module rsf_station
  import rsf_pkg::SLOT_W, rsf_pkg::DESC_W, rsf_pkg::CTX_N, rsf_pkg::DEST_LSB, rsf_pkg::TAG_LSB,
         rsf_pkg::AUX_LSB, rsf_pkg::CFG_WRITE_POSITION, rsf_pkg::CFG_WRITE_THRESHOLD,
         rsf_pkg::CFG_WRITE_DIRECTION, rsf_pkg::CFG_POSITION_LSB, rsf_pkg::CFG_GENERATION_LSB,
         rsf_pkg::CFG_THRESHOLD_LSB, rsf_pkg::CFG_DIRECTION_LSB;
#(
  parameter int TAGS = rsf_pkg::TAGS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,

  input  logic              eng_req_valid,
  output logic              eng_req_ready,
  input  logic [SLOT_W-1:0] eng_req_data,
  output logic              eng_rsp_valid,
  input  logic              eng_rsp_ready,
  output logic [SLOT_W-1:0] eng_rsp_data,
  output logic              eng_wake_valid,
  output logic [5:0]        eng_wake_ctx,

  input  logic              eb_in_valid,
  input  logic              eb_in_cls,
  input  logic              eb_in_rsv,
  input  logic [3:0]        eb_in_rsv_id,
  input  logic [SLOT_W-1:0] eb_in_data,
  output logic              eb_out_valid,
  output logic              eb_out_cls,
  output logic              eb_out_rsv,
  output logic [3:0]        eb_out_rsv_id,
  output logic [SLOT_W-1:0] eb_out_data,

  input  logic              wb_in_valid,
  input  logic              wb_in_cls,
  input  logic              wb_in_rsv,
  input  logic [3:0]        wb_in_rsv_id,
  input  logic [SLOT_W-1:0] wb_in_data,
  output logic              wb_out_valid,
  output logic              wb_out_cls,
  output logic              wb_out_rsv,
  output logic [3:0]        wb_out_rsv_id,
  output logic [SLOT_W-1:0] wb_out_data,

  input  logic [DESC_W-1:0] desc_in,
  output logic [DESC_W-1:0] desc_out
);

  logic reset_n;

  logic [3:0]  position;
  logic [1:0]  generation;
  logic [7:0]  threshold;
  logic [15:0] direction;
  logic        configured;
  logic        pending;
  logic        open_next;
  logic        idle;
  logic        engine_idle;
  logic        holding;

  logic [7:0]       query_tag;
  logic             query_busy;
  logic             port_valid;
  logic             accept;
  logic [7:0]       port_tag;
  logic [5:0]       port_ctx;
  logic [CTX_N-1:0] port_ctx_select;
  logic [7:0]       load_tag;
  logic             response_armed;
  logic [7:0]       response_tag;
  logic             released;
  logic             wake_valid;

  logic [SLOT_W-1:0] accept_data;
  logic              candidate_valid;
  logic [SLOT_W-1:0] candidate_data;
  logic              candidate_west;
  logic              inserted;

  logic              response_valid;
  logic [SLOT_W-1:0] response_data;
  logic              response_pop;
  logic              output_busy;

  logic              eb_room;
  logic              eb_claim_allowed;
  logic [SLOT_W-1:0] eb_slot_data;
  logic              eb_config_hit;
  logic              eb_take;
  logic              eb_inserted;
  logic              eb_claimed;
  logic              eb_returned;
  logic              eb_tag_busy;
  logic              eb_keep;

  logic              wb_room;
  logic              wb_claim_allowed;
  logic [SLOT_W-1:0] wb_slot_data;
  logic              wb_config_hit;
  logic              wb_take;
  logic              wb_inserted;
  logic              wb_claimed;
  logic              wb_returned;
  logic              wb_tag_busy;
  logic              wb_keep;

  // scan, inserted by the flow
  logic [7:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

  // station reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration
  rsf_station_config u_config (
    .clk      (clk),
    .reset_n  (reset_n),
    .eb_hit   (eb_config_hit),
    .eb_write ({eb_slot_data[CFG_WRITE_DIRECTION], eb_slot_data[CFG_WRITE_THRESHOLD],
                     eb_slot_data[CFG_WRITE_POSITION]}),
    .eb_position   (eb_slot_data[CFG_POSITION_LSB +: 4]),
    .eb_generation (eb_slot_data[CFG_GENERATION_LSB +: 2]),
    .eb_threshold  (eb_slot_data[CFG_THRESHOLD_LSB +: 8]),
    .eb_direction  (eb_slot_data[CFG_DIRECTION_LSB +: 16]),
    .wb_hit        (wb_config_hit),
    .wb_write      ({wb_slot_data[CFG_WRITE_DIRECTION], wb_slot_data[CFG_WRITE_THRESHOLD],
                     wb_slot_data[CFG_WRITE_POSITION]}),
    .wb_position   (wb_slot_data[CFG_POSITION_LSB +: 4]),
    .wb_generation (wb_slot_data[CFG_GENERATION_LSB +: 2]),
    .wb_threshold  (wb_slot_data[CFG_THRESHOLD_LSB +: 8]),
    .wb_direction  (wb_slot_data[CFG_DIRECTION_LSB +: 16]),
    .idle          (idle),
    .position      (position),
    .generation    (generation),
    .threshold     (threshold),
    .direction     (direction),
    .configured    (configured),
    .pending       (pending),
    .open_next     (open_next)
  );

  assign idle = engine_idle && !holding;

  // engine interface
  rsf_engine_if #(
    .TAGS (TAGS)
  ) u_engine_if (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .eng_req_valid   (eng_req_valid),
    .eng_req_ready   (eng_req_ready),
    .eng_req_data    (eng_req_data),
    .eng_rsp_valid   (eng_rsp_valid),
    .eng_rsp_ready   (eng_rsp_ready),
    .eng_rsp_data    (eng_rsp_data),
    .position        (position),
    .generation      (generation),
    .open_next       (open_next),
    .query_tag       (query_tag),
    .query_busy      (query_busy),
    .port_valid      (port_valid),
    .accept          (accept),
    .port_tag        (port_tag),
    .port_ctx        (port_ctx),
    .port_ctx_select (port_ctx_select),
    .load_tag        (load_tag),
    .response_armed  (response_armed),
    .response_tag    (response_tag),
    .released        (released),
    .accept_data     (accept_data),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_pop    (response_pop),
    .output_busy     (output_busy),
    .idle            (engine_idle)
  );

  // scoreboard
  rsf_scoreboard #(
    .TAGS (TAGS)
  ) u_scoreboard (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .query_tag       (query_tag),
    .query_busy      (query_busy),
    .port_valid      (port_valid),
    .accept          (accept),
    .port_tag        (port_tag),
    .port_ctx        (port_ctx),
    .port_ctx_select (port_ctx_select),
    .load            (response_pop),
    .load_tag        (load_tag),
    .response_armed  (response_armed),
    .response_ready  (eng_rsp_ready),
    .response_tag    (response_tag),
    .released        (released),
    .eb_tag          (eb_slot_data[TAG_LSB +: 8]),
    .wb_tag          (wb_slot_data[TAG_LSB +: 8]),
    .eb_tag_busy     (eb_tag_busy),
    .wb_tag_busy     (wb_tag_busy),
    .wake_valid      (wake_valid),
    .wake_ctx        (eng_wake_ctx)
  );

  assign eng_wake_valid = wake_valid && reset_n;

  // request queue
  rsf_request_queue u_request_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request_valid   (accept),
    .request_data    (accept_data),
    .inserted        (inserted),
    .candidate_valid (candidate_valid),
    .candidate_data  (candidate_data)
  );

  assign candidate_west = direction[candidate_data[DEST_LSB +: 4]];
  assign inserted       = eb_inserted || wb_inserted;

  // reservation
  rsf_reservation u_reservation (
    .clk              (clk),
    .reset_n          (reset_n),
    .candidate_valid  (candidate_valid),
    .candidate_west   (candidate_west),
    .inserted         (inserted),
    .threshold        (threshold),
    .pending          (pending),
    .eb_claimed       (eb_claimed),
    .wb_claimed       (wb_claimed),
    .eb_returned      (eb_returned),
    .wb_returned      (wb_returned),
    .eb_claim_allowed (eb_claim_allowed),
    .wb_claim_allowed (wb_claim_allowed),
    .holding          (holding)
  );

  // lanes
  rsf_lane u_eb_lane (
    .clk             (clk),
    .reset_n         (reset_n),
    .in_valid        (eb_in_valid),
    .in_cls          (eb_in_cls),
    .in_rsv          (eb_in_rsv),
    .in_rsv_id       (eb_in_rsv_id),
    .in_data         (eb_in_data),
    .out_valid       (eb_out_valid),
    .out_cls         (eb_out_cls),
    .out_rsv         (eb_out_rsv),
    .out_rsv_id      (eb_out_rsv_id),
    .out_data        (eb_out_data),
    .position        (position),
    .configured      (configured),
    .bypass_room     (eb_room),
    .candidate_valid (candidate_valid && !candidate_west),
    .candidate_data  (candidate_data),
    .claim_allowed   (eb_claim_allowed),
    .slot_data       (eb_slot_data),
    .config_hit      (eb_config_hit),
    .take            (eb_take),
    .inserted        (eb_inserted),
    .claimed         (eb_claimed),
    .returned        (eb_returned)
  );

  rsf_lane u_wb_lane (
    .clk             (clk),
    .reset_n         (reset_n),
    .in_valid        (wb_in_valid),
    .in_cls          (wb_in_cls),
    .in_rsv          (wb_in_rsv),
    .in_rsv_id       (wb_in_rsv_id),
    .in_data         (wb_in_data),
    .out_valid       (wb_out_valid),
    .out_cls         (wb_out_cls),
    .out_rsv         (wb_out_rsv),
    .out_rsv_id      (wb_out_rsv_id),
    .out_data        (wb_out_data),
    .position        (position),
    .configured      (configured),
    .bypass_room     (wb_room),
    .candidate_valid (candidate_valid && candidate_west),
    .candidate_data  (candidate_data),
    .claim_allowed   (wb_claim_allowed),
    .slot_data       (wb_slot_data),
    .config_hit      (wb_config_hit),
    .take            (wb_take),
    .inserted        (wb_inserted),
    .claimed         (wb_claimed),
    .returned        (wb_returned)
  );

  // generation and tag check of a taken response
  assign eb_keep = eb_take && eb_slot_data[AUX_LSB +: 2] == generation && eb_tag_busy;
  assign wb_keep = wb_take && wb_slot_data[AUX_LSB +: 2] == generation && wb_tag_busy;

  // response queue and bypass
  rsf_response_queue u_response_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .eb_push        (eb_keep),
    .eb_push_data   (eb_slot_data),
    .wb_push        (wb_keep),
    .wb_push_data   (wb_slot_data),
    .eb_room        (eb_room),
    .wb_room        (wb_room),
    .output_busy    (output_busy),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_pop   (response_pop)
  );

  // descriptor bus
  rsf_desc_pipe u_desc_pipe (
    .clk      (clk),
    .desc_in  (desc_in),
    .desc_out (desc_out)
  );

endmodule
