// Station configuration registers.
// Threshold and direction table are written by a configuration slot for hop one and apply from the
// next cycle. A new position and generation wait as pending until the station is idle, with no
// outstanding tag, no request in the port register and no reservation, and then apply together.
module rsf_station_config (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        eb_hit,
  input  logic [2:0]  eb_write,
  input  logic [3:0]  eb_position,
  input  logic [1:0]  eb_generation,
  input  logic [7:0]  eb_threshold,
  input  logic [15:0] eb_direction,
  input  logic        wb_hit,
  input  logic [2:0]  wb_write,
  input  logic [3:0]  wb_position,
  input  logic [1:0]  wb_generation,
  input  logic [7:0]  wb_threshold,
  input  logic [15:0] wb_direction,

  input  logic        idle,

  output logic [3:0]  position,
  output logic [1:0]  generation,
  output logic [7:0]  threshold,
  output logic [15:0] direction,
  output logic        configured,
  output logic        pending,
  output logic        open_next
);

  logic [2:0] eb_writes;
  logic [2:0] wb_writes;
  logic [2:0] writes;

  logic [3:0]  new_position;
  logic [1:0]  new_generation;
  logic [7:0]  new_threshold;
  logic [15:0] new_direction;

  logic [3:0] pending_position;
  logic [1:0] pending_generation;
  logic       apply;
  logic       configured_next;
  logic       pending_next;

  // Both lanes may deliver in one cycle; a field written by both takes the eastbound value
  assign eb_writes = {3{eb_hit}} & eb_write;
  assign wb_writes = {3{wb_hit}} & wb_write;
  assign writes    = eb_writes | wb_writes;

  assign new_position   = eb_writes[0] ? eb_position : wb_position;
  assign new_generation = eb_writes[0] ? eb_generation : wb_generation;
  assign new_threshold  = eb_writes[1] ? eb_threshold : wb_threshold;
  assign new_direction  = eb_writes[2] ? eb_direction : wb_direction;

  // A position written in the cycle it would apply replaces the pending one and waits again
  assign apply           = pending && idle && !writes[0];
  assign configured_next = configured || apply;
  assign pending_next    = writes[0] || (pending && !apply);
  assign open_next       = configured_next && !pending_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position           <= 4'd0;
      generation         <= 2'd0;
      threshold          <= rsf_pkg::THRESHOLD_RESET;
      direction          <= 16'd0;
      configured         <= 1'b0;
      pending            <= 1'b0;
      pending_position   <= 4'd0;
      pending_generation <= 2'd0;
    end else begin
      configured <= configured_next;
      pending    <= pending_next;
      if (writes[0]) begin
        pending_position   <= new_position;
        pending_generation <= new_generation;
      end
      if (apply) begin
        position   <= pending_position;
        generation <= pending_generation;
      end
      if (writes[1]) begin
        threshold <= new_threshold;
      end
      if (writes[2]) begin
        direction <= new_direction;
      end
    end
  end

endmodule
