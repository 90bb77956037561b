// Four-state reset check: every register starts unknown, and after reset no control output may be X or Z
`timescale 1ns/1ps

module reset_xcheck_tb;

  import rsf_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES  = 64;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   unknown_samples = 0;

  // Port signals, the instance with .* and the check_outputs task
  `include "reset_xcheck_ports.svh"

  always #5 clk = ~clk;

  // Reset is released on a falling edge, away from the gated clocks. The
  // outputs are also sampled before the first edge, while every register is
  // still unknown, so that the driver can tell the run is four-state.
  initial begin
    #1;
    check_outputs();
    $display("XCHECK start unknown %0d", unknown_samples);
    clear_outputs();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    report_outputs();
    $display("XCHECK done reset %0d idle %0d unknown %0d", RESET_CYCLES, IDLE_CYCLES, unknown_samples);
    $finish;
  end

endmodule
