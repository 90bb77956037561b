// Cistern-RSF fabric: two rows of four stations between the west and east end stations
//
// The clockwise ring runs east through the north row's eb lanes, turns at the east end into
// the south row's wb lanes and turns at the west end back into the north row. The
// counter-clockwise ring uses the south row's eb lanes and the north row's wb lanes. Each
// descriptor bus and each group of eight scan chains runs west to east through one row.
module rsf_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // Engine cluster 0, station n0
  input  logic         eng0_req_valid,
  output logic         eng0_req_ready,
  input  logic [159:0] eng0_req_data,
  output logic         eng0_rsp_valid,
  input  logic         eng0_rsp_ready,
  output logic [159:0] eng0_rsp_data,
  output logic         eng0_wake_valid,
  output logic [5:0]   eng0_wake_ctx,

  // Engine cluster 1, station n1
  input  logic         eng1_req_valid,
  output logic         eng1_req_ready,
  input  logic [159:0] eng1_req_data,
  output logic         eng1_rsp_valid,
  input  logic         eng1_rsp_ready,
  output logic [159:0] eng1_rsp_data,
  output logic         eng1_wake_valid,
  output logic [5:0]   eng1_wake_ctx,

  // Engine cluster 2, station n2
  input  logic         eng2_req_valid,
  output logic         eng2_req_ready,
  input  logic [159:0] eng2_req_data,
  output logic         eng2_rsp_valid,
  input  logic         eng2_rsp_ready,
  output logic [159:0] eng2_rsp_data,
  output logic         eng2_wake_valid,
  output logic [5:0]   eng2_wake_ctx,

  // Engine cluster 3, station n3
  input  logic         eng3_req_valid,
  output logic         eng3_req_ready,
  input  logic [159:0] eng3_req_data,
  output logic         eng3_rsp_valid,
  input  logic         eng3_rsp_ready,
  output logic [159:0] eng3_rsp_data,
  output logic         eng3_wake_valid,
  output logic [5:0]   eng3_wake_ctx,

  // Engine cluster 4, station s0
  input  logic         eng4_req_valid,
  output logic         eng4_req_ready,
  input  logic [159:0] eng4_req_data,
  output logic         eng4_rsp_valid,
  input  logic         eng4_rsp_ready,
  output logic [159:0] eng4_rsp_data,
  output logic         eng4_wake_valid,
  output logic [5:0]   eng4_wake_ctx,

  // Engine cluster 5, station s1
  input  logic         eng5_req_valid,
  output logic         eng5_req_ready,
  input  logic [159:0] eng5_req_data,
  output logic         eng5_rsp_valid,
  input  logic         eng5_rsp_ready,
  output logic [159:0] eng5_rsp_data,
  output logic         eng5_wake_valid,
  output logic [5:0]   eng5_wake_ctx,

  // Engine cluster 6, station s2
  input  logic         eng6_req_valid,
  output logic         eng6_req_ready,
  input  logic [159:0] eng6_req_data,
  output logic         eng6_rsp_valid,
  input  logic         eng6_rsp_ready,
  output logic [159:0] eng6_rsp_data,
  output logic         eng6_wake_valid,
  output logic [5:0]   eng6_wake_ctx,

  // Engine cluster 7, station s3
  input  logic         eng7_req_valid,
  output logic         eng7_req_ready,
  input  logic [159:0] eng7_req_data,
  output logic         eng7_rsp_valid,
  input  logic         eng7_rsp_ready,
  output logic [159:0] eng7_rsp_data,
  output logic         eng7_wake_valid,
  output logic [5:0]   eng7_wake_ctx,

  // West coprocessor
  output logic         cop_w_req_valid,
  input  logic         cop_w_req_ready,
  output logic [159:0] cop_w_req_data,
  input  logic         cop_w_rsp_valid,
  output logic         cop_w_rsp_ready,
  input  logic [159:0] cop_w_rsp_data,

  // East coprocessor
  output logic         cop_e_req_valid,
  input  logic         cop_e_req_ready,
  output logic [159:0] cop_e_req_data,
  input  logic         cop_e_rsp_valid,
  output logic         cop_e_rsp_ready,
  input  logic [159:0] cop_e_rsp_data,

  // Descriptor buses
  input  logic [255:0] desc_n_in,
  output logic [255:0] desc_n_out,
  input  logic [255:0] desc_s_in,
  output logic [255:0] desc_s_out
);

  // Registered reset, one register a node
  logic reset_n0_n;
  logic reset_n1_n;
  logic reset_n2_n;
  logic reset_n3_n;
  logic reset_s0_n;
  logic reset_s1_n;
  logic reset_s2_n;
  logic reset_s3_n;
  logic reset_west_n;
  logic reset_east_n;

  // Station lane outputs, indexed by station
  logic         north_eb_valid [4];
  logic         north_eb_cls [4];
  logic         north_eb_rsv [4];
  logic [3:0]   north_eb_rsv_id [4];
  logic [159:0] north_eb_data [4];

  logic         north_wb_valid [4];
  logic         north_wb_cls [4];
  logic         north_wb_rsv [4];
  logic [3:0]   north_wb_rsv_id [4];
  logic [159:0] north_wb_data [4];

  logic         south_eb_valid [4];
  logic         south_eb_cls [4];
  logic         south_eb_rsv [4];
  logic [3:0]   south_eb_rsv_id [4];
  logic [159:0] south_eb_data [4];

  logic         south_wb_valid [4];
  logic         south_wb_cls [4];
  logic         south_wb_rsv [4];
  logic [3:0]   south_wb_rsv_id [4];
  logic [159:0] south_wb_data [4];

  // End-station lane outputs
  logic         west_cw_valid;
  logic         west_cw_cls;
  logic         west_cw_rsv;
  logic [3:0]   west_cw_rsv_id;
  logic [159:0] west_cw_data;

  logic         west_ccw_valid;
  logic         west_ccw_cls;
  logic         west_ccw_rsv;
  logic [3:0]   west_ccw_rsv_id;
  logic [159:0] west_ccw_data;

  logic         east_cw_valid;
  logic         east_cw_cls;
  logic         east_cw_rsv;
  logic [3:0]   east_cw_rsv_id;
  logic [159:0] east_cw_data;

  logic         east_ccw_valid;
  logic         east_ccw_cls;
  logic         east_ccw_rsv;
  logic [3:0]   east_ccw_rsv_id;
  logic [159:0] east_ccw_data;

  // Descriptor and scan links between stations
  logic [255:0] north_desc [3];
  logic [7:0]   north_scan [3];
  logic [255:0] south_desc [3];
  logic [7:0]   south_scan [3];

  // Reset registers
  // A register a node keeps each reset net short after the edge. All ten sample rst_n
  // on the same edge, so every node still leaves reset in the same cycle.
  rsf_reset_pipe u_reset_pipe_n0 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n0_n)
  );

  rsf_reset_pipe u_reset_pipe_n1 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n1_n)
  );

  rsf_reset_pipe u_reset_pipe_n2 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n2_n)
  );

  rsf_reset_pipe u_reset_pipe_n3 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n3_n)
  );

  rsf_reset_pipe u_reset_pipe_s0 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_s0_n)
  );

  rsf_reset_pipe u_reset_pipe_s1 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_s1_n)
  );

  rsf_reset_pipe u_reset_pipe_s2 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_s2_n)
  );

  rsf_reset_pipe u_reset_pipe_s3 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_s3_n)
  );

  rsf_reset_pipe u_reset_pipe_west (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_west_n)
  );

  rsf_reset_pipe u_reset_pipe_east (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_east_n)
  );

  // North row
  rsf_station u_station_n0 (
    .clk            (clk),
    .rst_n          (reset_n0_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (north_scan[0]),
    .eng_req_valid  (eng0_req_valid),
    .eng_req_ready  (eng0_req_ready),
    .eng_req_data   (eng0_req_data),
    .eng_rsp_valid  (eng0_rsp_valid),
    .eng_rsp_ready  (eng0_rsp_ready),
    .eng_rsp_data   (eng0_rsp_data),
    .eng_wake_valid (eng0_wake_valid),
    .eng_wake_ctx   (eng0_wake_ctx),
    .eb_in_valid    (west_cw_valid),
    .eb_in_cls      (west_cw_cls),
    .eb_in_rsv      (west_cw_rsv),
    .eb_in_rsv_id   (west_cw_rsv_id),
    .eb_in_data     (west_cw_data),
    .eb_out_valid   (north_eb_valid[0]),
    .eb_out_cls     (north_eb_cls[0]),
    .eb_out_rsv     (north_eb_rsv[0]),
    .eb_out_rsv_id  (north_eb_rsv_id[0]),
    .eb_out_data    (north_eb_data[0]),
    .wb_in_valid    (north_wb_valid[1]),
    .wb_in_cls      (north_wb_cls[1]),
    .wb_in_rsv      (north_wb_rsv[1]),
    .wb_in_rsv_id   (north_wb_rsv_id[1]),
    .wb_in_data     (north_wb_data[1]),
    .wb_out_valid   (north_wb_valid[0]),
    .wb_out_cls     (north_wb_cls[0]),
    .wb_out_rsv     (north_wb_rsv[0]),
    .wb_out_rsv_id  (north_wb_rsv_id[0]),
    .wb_out_data    (north_wb_data[0]),
    .desc_in        (desc_n_in),
    .desc_out       (north_desc[0])
  );

  rsf_station u_station_n1 (
    .clk            (clk),
    .rst_n          (reset_n1_n),
    .scan_en        (scan_en),
    .scan_in        (north_scan[0]),
    .scan_out       (north_scan[1]),
    .eng_req_valid  (eng1_req_valid),
    .eng_req_ready  (eng1_req_ready),
    .eng_req_data   (eng1_req_data),
    .eng_rsp_valid  (eng1_rsp_valid),
    .eng_rsp_ready  (eng1_rsp_ready),
    .eng_rsp_data   (eng1_rsp_data),
    .eng_wake_valid (eng1_wake_valid),
    .eng_wake_ctx   (eng1_wake_ctx),
    .eb_in_valid    (north_eb_valid[0]),
    .eb_in_cls      (north_eb_cls[0]),
    .eb_in_rsv      (north_eb_rsv[0]),
    .eb_in_rsv_id   (north_eb_rsv_id[0]),
    .eb_in_data     (north_eb_data[0]),
    .eb_out_valid   (north_eb_valid[1]),
    .eb_out_cls     (north_eb_cls[1]),
    .eb_out_rsv     (north_eb_rsv[1]),
    .eb_out_rsv_id  (north_eb_rsv_id[1]),
    .eb_out_data    (north_eb_data[1]),
    .wb_in_valid    (north_wb_valid[2]),
    .wb_in_cls      (north_wb_cls[2]),
    .wb_in_rsv      (north_wb_rsv[2]),
    .wb_in_rsv_id   (north_wb_rsv_id[2]),
    .wb_in_data     (north_wb_data[2]),
    .wb_out_valid   (north_wb_valid[1]),
    .wb_out_cls     (north_wb_cls[1]),
    .wb_out_rsv     (north_wb_rsv[1]),
    .wb_out_rsv_id  (north_wb_rsv_id[1]),
    .wb_out_data    (north_wb_data[1]),
    .desc_in        (north_desc[0]),
    .desc_out       (north_desc[1])
  );

  rsf_station u_station_n2 (
    .clk            (clk),
    .rst_n          (reset_n2_n),
    .scan_en        (scan_en),
    .scan_in        (north_scan[1]),
    .scan_out       (north_scan[2]),
    .eng_req_valid  (eng2_req_valid),
    .eng_req_ready  (eng2_req_ready),
    .eng_req_data   (eng2_req_data),
    .eng_rsp_valid  (eng2_rsp_valid),
    .eng_rsp_ready  (eng2_rsp_ready),
    .eng_rsp_data   (eng2_rsp_data),
    .eng_wake_valid (eng2_wake_valid),
    .eng_wake_ctx   (eng2_wake_ctx),
    .eb_in_valid    (north_eb_valid[1]),
    .eb_in_cls      (north_eb_cls[1]),
    .eb_in_rsv      (north_eb_rsv[1]),
    .eb_in_rsv_id   (north_eb_rsv_id[1]),
    .eb_in_data     (north_eb_data[1]),
    .eb_out_valid   (north_eb_valid[2]),
    .eb_out_cls     (north_eb_cls[2]),
    .eb_out_rsv     (north_eb_rsv[2]),
    .eb_out_rsv_id  (north_eb_rsv_id[2]),
    .eb_out_data    (north_eb_data[2]),
    .wb_in_valid    (north_wb_valid[3]),
    .wb_in_cls      (north_wb_cls[3]),
    .wb_in_rsv      (north_wb_rsv[3]),
    .wb_in_rsv_id   (north_wb_rsv_id[3]),
    .wb_in_data     (north_wb_data[3]),
    .wb_out_valid   (north_wb_valid[2]),
    .wb_out_cls     (north_wb_cls[2]),
    .wb_out_rsv     (north_wb_rsv[2]),
    .wb_out_rsv_id  (north_wb_rsv_id[2]),
    .wb_out_data    (north_wb_data[2]),
    .desc_in        (north_desc[1]),
    .desc_out       (north_desc[2])
  );

  rsf_station u_station_n3 (
    .clk            (clk),
    .rst_n          (reset_n3_n),
    .scan_en        (scan_en),
    .scan_in        (north_scan[2]),
    .scan_out       (scan_out[7:0]),
    .eng_req_valid  (eng3_req_valid),
    .eng_req_ready  (eng3_req_ready),
    .eng_req_data   (eng3_req_data),
    .eng_rsp_valid  (eng3_rsp_valid),
    .eng_rsp_ready  (eng3_rsp_ready),
    .eng_rsp_data   (eng3_rsp_data),
    .eng_wake_valid (eng3_wake_valid),
    .eng_wake_ctx   (eng3_wake_ctx),
    .eb_in_valid    (north_eb_valid[2]),
    .eb_in_cls      (north_eb_cls[2]),
    .eb_in_rsv      (north_eb_rsv[2]),
    .eb_in_rsv_id   (north_eb_rsv_id[2]),
    .eb_in_data     (north_eb_data[2]),
    .eb_out_valid   (north_eb_valid[3]),
    .eb_out_cls     (north_eb_cls[3]),
    .eb_out_rsv     (north_eb_rsv[3]),
    .eb_out_rsv_id  (north_eb_rsv_id[3]),
    .eb_out_data    (north_eb_data[3]),
    .wb_in_valid    (east_ccw_valid),
    .wb_in_cls      (east_ccw_cls),
    .wb_in_rsv      (east_ccw_rsv),
    .wb_in_rsv_id   (east_ccw_rsv_id),
    .wb_in_data     (east_ccw_data),
    .wb_out_valid   (north_wb_valid[3]),
    .wb_out_cls     (north_wb_cls[3]),
    .wb_out_rsv     (north_wb_rsv[3]),
    .wb_out_rsv_id  (north_wb_rsv_id[3]),
    .wb_out_data    (north_wb_data[3]),
    .desc_in        (north_desc[2]),
    .desc_out       (desc_n_out)
  );

  // South row
  rsf_station u_station_s0 (
    .clk            (clk),
    .rst_n          (reset_s0_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (south_scan[0]),
    .eng_req_valid  (eng4_req_valid),
    .eng_req_ready  (eng4_req_ready),
    .eng_req_data   (eng4_req_data),
    .eng_rsp_valid  (eng4_rsp_valid),
    .eng_rsp_ready  (eng4_rsp_ready),
    .eng_rsp_data   (eng4_rsp_data),
    .eng_wake_valid (eng4_wake_valid),
    .eng_wake_ctx   (eng4_wake_ctx),
    .eb_in_valid    (west_ccw_valid),
    .eb_in_cls      (west_ccw_cls),
    .eb_in_rsv      (west_ccw_rsv),
    .eb_in_rsv_id   (west_ccw_rsv_id),
    .eb_in_data     (west_ccw_data),
    .eb_out_valid   (south_eb_valid[0]),
    .eb_out_cls     (south_eb_cls[0]),
    .eb_out_rsv     (south_eb_rsv[0]),
    .eb_out_rsv_id  (south_eb_rsv_id[0]),
    .eb_out_data    (south_eb_data[0]),
    .wb_in_valid    (south_wb_valid[1]),
    .wb_in_cls      (south_wb_cls[1]),
    .wb_in_rsv      (south_wb_rsv[1]),
    .wb_in_rsv_id   (south_wb_rsv_id[1]),
    .wb_in_data     (south_wb_data[1]),
    .wb_out_valid   (south_wb_valid[0]),
    .wb_out_cls     (south_wb_cls[0]),
    .wb_out_rsv     (south_wb_rsv[0]),
    .wb_out_rsv_id  (south_wb_rsv_id[0]),
    .wb_out_data    (south_wb_data[0]),
    .desc_in        (desc_s_in),
    .desc_out       (south_desc[0])
  );

  rsf_station u_station_s1 (
    .clk            (clk),
    .rst_n          (reset_s1_n),
    .scan_en        (scan_en),
    .scan_in        (south_scan[0]),
    .scan_out       (south_scan[1]),
    .eng_req_valid  (eng5_req_valid),
    .eng_req_ready  (eng5_req_ready),
    .eng_req_data   (eng5_req_data),
    .eng_rsp_valid  (eng5_rsp_valid),
    .eng_rsp_ready  (eng5_rsp_ready),
    .eng_rsp_data   (eng5_rsp_data),
    .eng_wake_valid (eng5_wake_valid),
    .eng_wake_ctx   (eng5_wake_ctx),
    .eb_in_valid    (south_eb_valid[0]),
    .eb_in_cls      (south_eb_cls[0]),
    .eb_in_rsv      (south_eb_rsv[0]),
    .eb_in_rsv_id   (south_eb_rsv_id[0]),
    .eb_in_data     (south_eb_data[0]),
    .eb_out_valid   (south_eb_valid[1]),
    .eb_out_cls     (south_eb_cls[1]),
    .eb_out_rsv     (south_eb_rsv[1]),
    .eb_out_rsv_id  (south_eb_rsv_id[1]),
    .eb_out_data    (south_eb_data[1]),
    .wb_in_valid    (south_wb_valid[2]),
    .wb_in_cls      (south_wb_cls[2]),
    .wb_in_rsv      (south_wb_rsv[2]),
    .wb_in_rsv_id   (south_wb_rsv_id[2]),
    .wb_in_data     (south_wb_data[2]),
    .wb_out_valid   (south_wb_valid[1]),
    .wb_out_cls     (south_wb_cls[1]),
    .wb_out_rsv     (south_wb_rsv[1]),
    .wb_out_rsv_id  (south_wb_rsv_id[1]),
    .wb_out_data    (south_wb_data[1]),
    .desc_in        (south_desc[0]),
    .desc_out       (south_desc[1])
  );

  rsf_station u_station_s2 (
    .clk            (clk),
    .rst_n          (reset_s2_n),
    .scan_en        (scan_en),
    .scan_in        (south_scan[1]),
    .scan_out       (south_scan[2]),
    .eng_req_valid  (eng6_req_valid),
    .eng_req_ready  (eng6_req_ready),
    .eng_req_data   (eng6_req_data),
    .eng_rsp_valid  (eng6_rsp_valid),
    .eng_rsp_ready  (eng6_rsp_ready),
    .eng_rsp_data   (eng6_rsp_data),
    .eng_wake_valid (eng6_wake_valid),
    .eng_wake_ctx   (eng6_wake_ctx),
    .eb_in_valid    (south_eb_valid[1]),
    .eb_in_cls      (south_eb_cls[1]),
    .eb_in_rsv      (south_eb_rsv[1]),
    .eb_in_rsv_id   (south_eb_rsv_id[1]),
    .eb_in_data     (south_eb_data[1]),
    .eb_out_valid   (south_eb_valid[2]),
    .eb_out_cls     (south_eb_cls[2]),
    .eb_out_rsv     (south_eb_rsv[2]),
    .eb_out_rsv_id  (south_eb_rsv_id[2]),
    .eb_out_data    (south_eb_data[2]),
    .wb_in_valid    (south_wb_valid[3]),
    .wb_in_cls      (south_wb_cls[3]),
    .wb_in_rsv      (south_wb_rsv[3]),
    .wb_in_rsv_id   (south_wb_rsv_id[3]),
    .wb_in_data     (south_wb_data[3]),
    .wb_out_valid   (south_wb_valid[2]),
    .wb_out_cls     (south_wb_cls[2]),
    .wb_out_rsv     (south_wb_rsv[2]),
    .wb_out_rsv_id  (south_wb_rsv_id[2]),
    .wb_out_data    (south_wb_data[2]),
    .desc_in        (south_desc[1]),
    .desc_out       (south_desc[2])
  );

  rsf_station u_station_s3 (
    .clk            (clk),
    .rst_n          (reset_s3_n),
    .scan_en        (scan_en),
    .scan_in        (south_scan[2]),
    .scan_out       (scan_out[15:8]),
    .eng_req_valid  (eng7_req_valid),
    .eng_req_ready  (eng7_req_ready),
    .eng_req_data   (eng7_req_data),
    .eng_rsp_valid  (eng7_rsp_valid),
    .eng_rsp_ready  (eng7_rsp_ready),
    .eng_rsp_data   (eng7_rsp_data),
    .eng_wake_valid (eng7_wake_valid),
    .eng_wake_ctx   (eng7_wake_ctx),
    .eb_in_valid    (south_eb_valid[2]),
    .eb_in_cls      (south_eb_cls[2]),
    .eb_in_rsv      (south_eb_rsv[2]),
    .eb_in_rsv_id   (south_eb_rsv_id[2]),
    .eb_in_data     (south_eb_data[2]),
    .eb_out_valid   (south_eb_valid[3]),
    .eb_out_cls     (south_eb_cls[3]),
    .eb_out_rsv     (south_eb_rsv[3]),
    .eb_out_rsv_id  (south_eb_rsv_id[3]),
    .eb_out_data    (south_eb_data[3]),
    .wb_in_valid    (east_cw_valid),
    .wb_in_cls      (east_cw_cls),
    .wb_in_rsv      (east_cw_rsv),
    .wb_in_rsv_id   (east_cw_rsv_id),
    .wb_in_data     (east_cw_data),
    .wb_out_valid   (south_wb_valid[3]),
    .wb_out_cls     (south_wb_cls[3]),
    .wb_out_rsv     (south_wb_rsv[3]),
    .wb_out_rsv_id  (south_wb_rsv_id[3]),
    .wb_out_data    (south_wb_data[3]),
    .desc_in        (south_desc[2]),
    .desc_out       (desc_s_out)
  );

  // West end station
  rsf_end_station #(
    .EAST (1'b0)
  ) u_end_west (
    .clk            (clk),
    .rst_n          (reset_west_n),
    .scan_en        (scan_en),
    .cw_in_valid    (south_wb_valid[0]),
    .cw_in_cls      (south_wb_cls[0]),
    .cw_in_rsv      (south_wb_rsv[0]),
    .cw_in_rsv_id   (south_wb_rsv_id[0]),
    .cw_in_data     (south_wb_data[0]),
    .cw_out_valid   (west_cw_valid),
    .cw_out_cls     (west_cw_cls),
    .cw_out_rsv     (west_cw_rsv),
    .cw_out_rsv_id  (west_cw_rsv_id),
    .cw_out_data    (west_cw_data),
    .ccw_in_valid   (north_wb_valid[0]),
    .ccw_in_cls     (north_wb_cls[0]),
    .ccw_in_rsv     (north_wb_rsv[0]),
    .ccw_in_rsv_id  (north_wb_rsv_id[0]),
    .ccw_in_data    (north_wb_data[0]),
    .ccw_out_valid  (west_ccw_valid),
    .ccw_out_cls    (west_ccw_cls),
    .ccw_out_rsv    (west_ccw_rsv),
    .ccw_out_rsv_id (west_ccw_rsv_id),
    .ccw_out_data   (west_ccw_data),
    .cop_req_valid  (cop_w_req_valid),
    .cop_req_ready  (cop_w_req_ready),
    .cop_req_data   (cop_w_req_data),
    .cop_rsp_valid  (cop_w_rsp_valid),
    .cop_rsp_ready  (cop_w_rsp_ready),
    .cop_rsp_data   (cop_w_rsp_data)
  );

  // East end station
  rsf_end_station #(
    .EAST (1'b1)
  ) u_end_east (
    .clk            (clk),
    .rst_n          (reset_east_n),
    .scan_en        (scan_en),
    .cw_in_valid    (north_eb_valid[3]),
    .cw_in_cls      (north_eb_cls[3]),
    .cw_in_rsv      (north_eb_rsv[3]),
    .cw_in_rsv_id   (north_eb_rsv_id[3]),
    .cw_in_data     (north_eb_data[3]),
    .cw_out_valid   (east_cw_valid),
    .cw_out_cls     (east_cw_cls),
    .cw_out_rsv     (east_cw_rsv),
    .cw_out_rsv_id  (east_cw_rsv_id),
    .cw_out_data    (east_cw_data),
    .ccw_in_valid   (south_eb_valid[3]),
    .ccw_in_cls     (south_eb_cls[3]),
    .ccw_in_rsv     (south_eb_rsv[3]),
    .ccw_in_rsv_id  (south_eb_rsv_id[3]),
    .ccw_in_data    (south_eb_data[3]),
    .ccw_out_valid  (east_ccw_valid),
    .ccw_out_cls    (east_ccw_cls),
    .ccw_out_rsv    (east_ccw_rsv),
    .ccw_out_rsv_id (east_ccw_rsv_id),
    .ccw_out_data   (east_ccw_data),
    .cop_req_valid  (cop_e_req_valid),
    .cop_req_ready  (cop_e_req_ready),
    .cop_req_data   (cop_e_req_data),
    .cop_rsp_valid  (cop_e_rsp_valid),
    .cop_rsp_ready  (cop_e_rsp_ready),
    .cop_rsp_data   (cop_e_rsp_data)
  );

  // Chains 16 to 19 are tied low here, because the flow stitches them through this level's
  // own flops after placement.
  assign scan_out[19:16] = 4'd0;

endmodule
