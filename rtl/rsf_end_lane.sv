// End-station lane: input register, take and insert, output register
module rsf_end_lane #(
  parameter logic [3:0] NODE = rsf_pkg::NODE_WEST
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_cls,
  input  logic         in_rsv,
  input  logic [3:0]   in_rsv_id,
  input  logic [159:0] in_data,

  output logic         out_valid,
  output logic         out_cls,
  output logic         out_rsv,
  output logic [3:0]   out_rsv_id,
  output logic [159:0] out_data,

  output logic         request_here,
  output logic         request_far,
  output logic         config_here,
  output logic [159:0] slot_data,
  input  logic         take_early,
  input  logic         take_ready,
  input  logic         pop_ready,

  input  logic         fixed,
  input  logic         close,

  input  logic         offer_valid,
  input  logic [159:0] offer_data,
  output logic         inserted
);

  import rsf_pkg::*;

  localparam logic [3:0] FAR_NODE = NODE == NODE_WEST ? NODE_EAST : NODE_WEST;

  logic       slot_valid;
  logic       slot_cls;
  logic       slot_rsv;
  logic [3:0] slot_rsv_id;
  logic [3:0] opcode;
  logic [3:0] dest;
  logic       slot_config;
  logic       inserted_early;
  logic       inserted_ready;

  // Kept as nets so that synthesis leaves cop_req_ready as the last select
  (* keep *) logic [1:0]   pass_case;
  (* keep *) logic [1:0]   valid_case;
  (* keep *) logic [1:0]   cls_case;
  (* keep *) logic [159:0] data_case [2];

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // Slot decode
  assign opcode = slot_data[OPCODE_LSB +: 4];
  assign dest   = slot_data[DEST_LSB +: 4];

  assign request_here = slot_valid && is_request(opcode) && dest == NODE;
  assign request_far  = slot_valid && is_request(opcode) && dest == FAR_NODE;
  assign slot_config  = slot_valid && opcode == OP_CONFIG;
  assign config_here  = slot_config && dest == 4'd1;

  // Take, insert and output, with cop_req_ready low (0) or high (1)
  // Every configuration slot is emptied here, because configuration never travels past an end
  // station. A slot emptied by a take is refilled in the same cycle, also when the take uses
  // the entry that cop_req frees in this cycle. cop_req_ready arrives late, so the pass, the
  // insert and the output register's inputs are worked out for both of its values and it only
  // selects.
  assign pass_case      = {slot_valid && !take_ready && !slot_config,
                           slot_valid && !take_early && !slot_config};
  assign inserted_early = offer_valid && !pass_case[0] && (slot_cls || !slot_rsv);
  assign inserted_ready = offer_valid && !pass_case[1] && (slot_cls || !slot_rsv);
  assign valid_case     = {pass_case[1] || inserted_ready, pass_case[0] || inserted_early};

  assign inserted = pop_ready ? inserted_ready : inserted_early;

  // Slot class
  // The fixed response-only slots stay so. Any other slot leaves general, or response-only when
  // the shaping closes it and it carries no request and no reservation.
  assign cls_case[0] = fixed || (close && !slot_rsv && !(pass_case[0] && is_request(opcode)));
  assign cls_case[1] = fixed || (close && !slot_rsv && !(pass_case[1] && is_request(opcode)));

  // Data of an empty slot is never read
  assign data_case[0] = pass_case[0] ? slot_data : offer_data;
  assign data_case[1] = pass_case[1] ? slot_data : offer_data;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_cls    <= 1'b1;
      out_rsv    <= 1'b0;
      out_rsv_id <= 4'd0;
    end else begin
      out_valid  <= pop_ready ? valid_case[1] : valid_case[0];
      out_cls    <= pop_ready ? cls_case[1] : cls_case[0];
      out_rsv    <= slot_rsv;
      out_rsv_id <= slot_rsv_id;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= pop_ready ? data_case[1] : data_case[0];
  end

endmodule
