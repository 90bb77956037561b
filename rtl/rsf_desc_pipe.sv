// Descriptor bus, one flop stage through the station
module rsf_desc_pipe (
  input  logic                       clk,
  input  logic [rsf_pkg::DESC_W-1:0] desc_in,
  output logic [rsf_pkg::DESC_W-1:0] desc_out
);

  always_ff @(posedge clk) begin
    desc_out <= desc_in;
  end

endmodule
