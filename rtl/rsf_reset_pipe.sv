// Reset register of one node, ahead of the node's own
module rsf_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
