// Engine port registers, request check, error responses and the outstanding cap.
// A request is checked as it enters the port register, against the tag table and the request ahead
// of it, so in the next cycle it is either accepted toward the request queue or turned into an error
// response. The response register takes error responses and queued or bypassed responses in turn.
// eng_req_ready is held low while the cap, the error buffer or the configuration could not take a
// request in the port register.
module rsf_engine_if
  import rsf_pkg::SLOT_W, rsf_pkg::OPCODE_LSB, rsf_pkg::DEST_LSB, rsf_pkg::SRC_LSB, rsf_pkg::TAG_LSB,
         rsf_pkg::CTX_LSB, rsf_pkg::AUX_LSB, rsf_pkg::OP_ERROR, rsf_pkg::NODE_WEST, rsf_pkg::NODE_EAST,
         rsf_pkg::OUTSTANDING_CAP, rsf_pkg::CTX_N, rsf_pkg::is_request;
#(
  parameter int TAGS = rsf_pkg::TAGS
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              eng_req_valid,
  output logic              eng_req_ready,
  input  logic [SLOT_W-1:0] eng_req_data,
  output logic              eng_rsp_valid,
  input  logic              eng_rsp_ready,
  output logic [SLOT_W-1:0] eng_rsp_data,

  input  logic [3:0]        position,
  input  logic [1:0]        generation,
  input  logic              open_next,

  output logic [7:0]        query_tag,
  input  logic              query_busy,
  output logic              port_valid,
  output logic              accept,
  output logic [7:0]        port_tag,
  output logic [5:0]        port_ctx,
  output logic [CTX_N-1:0]  port_ctx_select,
  output logic [7:0]        load_tag,
  output logic              response_armed,
  output logic [7:0]        response_tag,
  input  logic              released,

  output logic [SLOT_W-1:0] accept_data,

  input  logic              response_valid,
  input  logic [SLOT_W-1:0] response_data,
  output logic              response_pop,
  output logic              output_busy,

  output logic              idle
);

  logic              ready;
  logic              transfer;
  logic              entry_legal;
  logic              port_legal;
  logic              port_clk;
  logic [SLOT_W-1:0] port_data;
  logic              reject;
  logic [SLOT_W-1:0] error_response;

  logic              error_valid;
  logic [SLOT_W-1:0] error_data;
  logic [1:0]        error_count;
  logic              error_pop;

  logic              output_valid;
  logic              output_tracked;
  logic              output_load;
  logic              output_clk;
  logic              choose_error;
  logic              error_turn;

  logic [7:0]        outstanding;
  logic [7:0]        outstanding_above;
  logic [7:0]        outstanding_below;
  logic [7:0]        outstanding_base;
  logic              cap_room;
  logic [1:0]        error_base;
  logic              error_room;
  logic              ready_next;

  // request port
  assign eng_req_ready = ready && reset_n;
  assign transfer      = eng_req_valid && eng_req_ready;

  // request check
  assign query_tag   = eng_req_data[TAG_LSB +: 8];
  assign entry_legal = is_request(eng_req_data[OPCODE_LSB +: 4])
                    && (eng_req_data[DEST_LSB +: 4] == NODE_WEST || eng_req_data[DEST_LSB +: 4] == NODE_EAST)
                    && {1'b0, query_tag} < 9'(TAGS)
                    && !query_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_legal <= 1'b0;
    end else begin
      port_valid <= transfer;
      port_legal <= entry_legal;
    end
  end

  rsf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .clk_gated   (port_clk)
  );

  // port register, context also one-hot
  always_ff @(posedge port_clk) begin
    port_data       <= eng_req_data;
    port_ctx_select <= CTX_N'(1) << eng_req_data[CTX_LSB +: 6];
  end

  assign accept   = port_valid && port_legal;
  assign reject   = port_valid && !port_legal;
  assign port_tag = port_data[TAG_LSB +: 8];
  assign port_ctx = port_data[CTX_LSB +: 6];

  // accepted request carries the station's position and generation
  assign accept_data = {port_data[SLOT_W-1:SRC_LSB+4], position,
                        port_data[SRC_LSB-1:AUX_LSB+2], generation,
                        port_data[AUX_LSB-1:0]};

  // error responses
  always_comb begin
    error_response = port_data;
    error_response[OPCODE_LSB +: 4] = OP_ERROR;
  end

  rsf_two_entry_buffer u_errors (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (reject),
    .push_data (error_response),
    .pop       (error_pop),
    .valid     (error_valid),
    .data      (error_data),
    .count     (error_count)
  );

  // response register
  assign output_load  = !output_valid || eng_rsp_ready;
  assign choose_error = error_valid && (!response_valid || error_turn);
  assign error_pop    = output_load && choose_error;
  assign response_pop = output_load && response_valid && !choose_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid   <= 1'b0;
      output_tracked <= 1'b0;
      error_turn     <= 1'b0;
    end else if (output_load) begin
      output_valid   <= error_valid || response_valid;
      output_tracked <= !choose_error;
      if (error_valid && response_valid) begin
        error_turn <= !choose_error;
      end
    end
  end

  rsf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (error_valid || response_valid)),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eng_rsp_data <= choose_error ? error_data : response_data;
  end

  assign eng_rsp_valid  = output_valid && reset_n;
  assign output_busy    = output_valid;
  assign response_armed = output_valid && output_tracked && reset_n;
  assign response_tag   = eng_rsp_data[TAG_LSB +: 8];
  assign load_tag       = response_data[TAG_LSB +: 8];

  // Outstanding cap. A request transferred now sits in the port register next cycle and is counted
  // there, whether or not it turns out legal, and the error buffer must hold it should it be illegal.
  // The sums are taken over the early terms first, so the late transfer and release only select.
  assign outstanding_base = outstanding + 8'(accept);
  assign cap_room = outstanding_base < 8'(OUTSTANDING_CAP - 1)
                 || (outstanding_base == 8'(OUTSTANDING_CAP - 1) && (released || !transfer))
                 || (outstanding_base == 8'(OUTSTANDING_CAP) && released && !transfer);

  assign error_base = error_count + 2'(reject);
  assign error_room = error_base == 2'd0
                   || (error_base == 2'd1 && (error_pop || !transfer))
                   || (error_base == 2'd2 && error_pop && !transfer);

  assign ready_next = open_next && cap_room && error_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding       <= 8'd0;
      outstanding_above <= 8'd1;
      outstanding_below <= 8'hff;
      ready             <= 1'b0;
    end else begin
      if (accept && !released) begin
        outstanding       <= outstanding_above;
        outstanding_above <= outstanding_above + 8'd1;
        outstanding_below <= outstanding;
      end else if (released && !accept) begin
        outstanding       <= outstanding_below;
        outstanding_above <= outstanding;
        outstanding_below <= outstanding_below - 8'd1;
      end
      ready <= ready_next;
    end
  end

  assign idle = outstanding == 8'd0 && !port_valid;

endmodule
