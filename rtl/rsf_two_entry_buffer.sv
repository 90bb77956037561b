// Two-entry first-in first-out buffer with clock-gated entries
module rsf_two_entry_buffer #(
  parameter int WIDTH = rsf_pkg::SLOT_W
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic [1:0]       count
);

  logic             write_select;
  logic             read_select;

  // entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select == 1'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
      count        <= 2'd0;
    end else begin
      write_select <= write_select ^ push;
      read_select  <= read_select ^ pop;
      count        <= count + 2'(push) - 2'(pop);
    end
  end

  assign valid = count != 2'd0;
  assign data  = read_select ? g_entry[1].value : g_entry[0].value;

endmodule
