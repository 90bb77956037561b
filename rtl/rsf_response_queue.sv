// Response path from the two lanes to the engine port.
// A response taken from a lane waits in that lane's two-entry bypass buffer. While the queue and its
// head stage are empty, the bypass buffers feed the engine port directly, lanes in turn. Otherwise
// the buffers spill into the queue, one entry a cycle and lanes in turn, and the queue feeds the port.
module rsf_response_queue (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       eb_push,
  input  logic [rsf_pkg::SLOT_W-1:0] eb_push_data,
  input  logic                       wb_push,
  input  logic [rsf_pkg::SLOT_W-1:0] wb_push_data,
  output logic                       eb_room,
  output logic                       wb_room,
  input  logic                       output_busy,
  output logic                       response_valid,
  output logic [rsf_pkg::SLOT_W-1:0] response_data,
  input  logic                       response_pop
);

  logic                       eb_valid;
  logic                       wb_valid;
  logic [rsf_pkg::SLOT_W-1:0] eb_data;
  logic [rsf_pkg::SLOT_W-1:0] wb_data;
  logic [1:0]                 eb_count;
  logic [1:0]                 wb_count;
  logic                       eb_pop;
  logic                       wb_pop;

  logic                       queue_push;
  logic [rsf_pkg::SLOT_W-1:0] queue_push_data;
  logic                       queue_pop;
  logic                       head_valid;
  logic [rsf_pkg::SLOT_W-1:0] head_data;
  logic                       queue_empty;
  logic                       queue_full;

  logic queued;
  logic eb_hold;
  logic wb_hold;
  logic eb_offer;
  logic wb_offer;
  logic eb_spill_ready;
  logic wb_spill_ready;
  logic eb_spill;
  logic wb_spill;
  logic offer_wb;
  logic last_spill_wb;
  logic last_offer_wb;

  // bypass buffers
  rsf_two_entry_buffer u_eb_bypass (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (eb_push),
    .push_data (eb_push_data),
    .pop       (eb_pop),
    .valid     (eb_valid),
    .data      (eb_data),
    .count     (eb_count)
  );

  rsf_two_entry_buffer u_wb_bypass (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (wb_push),
    .push_data (wb_push_data),
    .pop       (wb_pop),
    .valid     (wb_valid),
    .data      (wb_data),
    .count     (wb_count)
  );

  assign eb_room = eb_count != 2'd2;
  assign wb_room = wb_count != 2'd2;

  // A full buffer spills while the engine port is occupied, and is not offered in that cycle, so it
  // cannot be popped twice. Once the queue holds anything, both lanes spill in turn.
  assign queued  = !queue_empty;
  assign eb_hold = eb_count == 2'd2 && output_busy;
  assign wb_hold = wb_count == 2'd2 && output_busy;

  assign eb_spill_ready = eb_valid && !queue_full && (queued || eb_hold);
  assign wb_spill_ready = wb_valid && !queue_full && (queued || wb_hold);
  assign wb_spill       = wb_spill_ready && (!eb_spill_ready || !last_spill_wb);
  assign eb_spill       = eb_spill_ready && !wb_spill;

  assign queue_push      = eb_spill || wb_spill;
  assign queue_push_data = wb_spill ? wb_data : eb_data;

  rsf_ram_fifo u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_data  (queue_push_data),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .empty      (queue_empty),
    .full       (queue_full)
  );

  // offer to the engine port
  assign eb_offer = eb_valid && !eb_hold;
  assign wb_offer = wb_valid && !wb_hold;
  assign offer_wb = wb_offer && (!eb_offer || !last_offer_wb);

  assign response_valid = queued ? head_valid : (eb_offer || wb_offer);
  assign response_data  = queued ? head_data : (offer_wb ? wb_data : eb_data);

  assign queue_pop = queued && response_pop;
  assign eb_pop    = eb_spill || (!queued && !offer_wb && response_pop);
  assign wb_pop    = wb_spill || (!queued && offer_wb && response_pop);

  // turns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_spill_wb <= 1'b0;
      last_offer_wb <= 1'b0;
    end else begin
      if (queue_push) begin
        last_spill_wb <= wb_spill;
      end
      if (!queued && response_pop) begin
        last_offer_wb <= offer_wb;
      end
    end
  end

endmodule
