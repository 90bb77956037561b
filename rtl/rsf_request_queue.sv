// Request queue with cut-through.
// The head stage offers the oldest accepted request to the lanes. When the queue and its head stage
// are empty, the request accepted from the port register is offered in the same cycle instead, so it
// can go straight into a lane output register, and it only enters the queue if no lane takes it.
module rsf_request_queue (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       request_valid,
  input  logic [rsf_pkg::SLOT_W-1:0] request_data,
  input  logic                       inserted,
  output logic                       candidate_valid,
  output logic [rsf_pkg::SLOT_W-1:0] candidate_data
);

  logic                       push;
  logic                       pop;
  logic                       head_valid;
  logic [rsf_pkg::SLOT_W-1:0] head_data;
  logic                       empty;

  // Never full, because the outstanding cap bounds the accepted requests
  logic                       unused_full;

  assign candidate_valid = head_valid || (request_valid && empty);
  assign candidate_data  = head_valid ? head_data : request_data;

  assign pop  = head_valid && inserted;
  assign push = request_valid && !(empty && inserted);

  rsf_ram_fifo u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (request_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .empty      (empty),
    .full       (unused_full)
  );

endmodule
