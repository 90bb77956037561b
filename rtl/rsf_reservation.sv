// Wait counter of the offered request and the reservation held on each lane
module rsf_reservation (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       candidate_valid,
  input  logic       candidate_west,
  input  logic       inserted,
  input  logic [7:0] threshold,
  input  logic       pending,
  input  logic       eb_claimed,
  input  logic       wb_claimed,
  input  logic       eb_returned,
  input  logic       wb_returned,
  output logic       eb_claim_allowed,
  output logic       wb_claim_allowed,
  output logic       holding
);

  logic [7:0] waited;
  logic       due;
  logic       eb_holding;
  logic       wb_holding;

  // wait counter, saturating
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waited <= 8'd0;
    end else if (candidate_valid && !inserted) begin
      waited <= waited + 8'(waited != 8'hff);
    end else begin
      waited <= 8'd0;
    end
  end

  // threshold zero disables claims
  assign due = threshold != 8'd0 && waited >= threshold;

  assign eb_claim_allowed = candidate_valid && !candidate_west && due && !eb_holding && !pending;
  assign wb_claim_allowed = candidate_valid && candidate_west && due && !wb_holding && !pending;

  // reservations
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eb_holding <= 1'b0;
      wb_holding <= 1'b0;
    end else begin
      eb_holding <= eb_claimed || (eb_holding && !eb_returned);
      wb_holding <= wb_claimed || (wb_holding && !wb_returned);
    end
  end

  assign holding = eb_holding || wb_holding;

endmodule
