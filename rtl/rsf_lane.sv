// One lane of the station, from its input register to its output register.
// A configuration slot for hop one is taken into the configuration registers and other configuration
// slots pass with their hop count lowered. A response for this station is taken when the bypass buffer
// has room; the emptied slot, or any empty general slot that no other station reserved, then takes the
// request on offer. Otherwise a claim may reserve the passing slot for this station.
module rsf_lane
  import rsf_pkg::SLOT_W, rsf_pkg::OPCODE_LSB, rsf_pkg::DEST_LSB, rsf_pkg::OP_CONFIG, rsf_pkg::is_response;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              in_valid,
  input  logic              in_cls,
  input  logic              in_rsv,
  input  logic [3:0]        in_rsv_id,
  input  logic [SLOT_W-1:0] in_data,
  output logic              out_valid,
  output logic              out_cls,
  output logic              out_rsv,
  output logic [3:0]        out_rsv_id,
  output logic [SLOT_W-1:0] out_data,

  input  logic [3:0]        position,
  input  logic              configured,
  input  logic              bypass_room,
  input  logic              candidate_valid,
  input  logic [SLOT_W-1:0] candidate_data,
  input  logic              claim_allowed,

  output logic [SLOT_W-1:0] slot_data,
  output logic              config_hit,
  output logic              take,
  output logic              inserted,
  output logic              claimed,
  output logic              returned
);

  logic       slot_valid;
  logic       slot_cls;
  logic       slot_rsv;
  logic [3:0] slot_rsv_id;

  logic [3:0] opcode;
  logic [3:0] dest;
  logic       configuration;
  logic       emptied;
  logic       own;

  logic [SLOT_W-1:0] pass_data;

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid  <= 1'b0;
      slot_cls    <= 1'b0;
      slot_rsv    <= 1'b0;
      slot_rsv_id <= 4'd0;
    end else begin
      slot_valid  <= in_valid;
      slot_cls    <= in_cls;
      slot_rsv    <= in_rsv;
      slot_rsv_id <= in_rsv_id;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= in_data;
  end

  assign opcode = slot_data[OPCODE_LSB +: 4];
  assign dest   = slot_data[DEST_LSB +: 4];

  // configuration
  assign configuration = slot_valid && opcode == OP_CONFIG;
  assign config_hit    = configuration && dest == 4'd1;

  // take
  assign take    = slot_valid && is_response(opcode) && configured && dest == position && bypass_room;
  assign emptied = !slot_valid || config_hit || take;

  // insert
  assign own      = slot_rsv && slot_rsv_id == position;
  assign inserted = candidate_valid && emptied && !slot_cls && (!slot_rsv || own);

  // claim and return of an own reservation
  assign claimed  = claim_allowed && !slot_cls && !slot_rsv && !inserted;
  assign returned = own && emptied;

  always_comb begin
    pass_data = slot_data;
    if (configuration && dest != 4'd0) begin
      pass_data[DEST_LSB +: 4] = dest - 4'd1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      out_cls    <= 1'b0;
      out_rsv    <= 1'b0;
      out_rsv_id <= 4'd0;
    end else begin
      out_valid  <= inserted || (slot_valid && !config_hit && !take);
      out_cls    <= slot_cls;
      out_rsv    <= claimed || (slot_rsv && !returned);
      out_rsv_id <= claimed ? position : slot_rsv_id;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= inserted ? candidate_data : pass_data;
  end

endmodule
