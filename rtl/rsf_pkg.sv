// Cistern-RSF slot format, node numbering and configuration fields
`ifndef RSF_TAGS
`define RSF_TAGS 128
`endif

package rsf_pkg;

  // Slot and lane widths
  localparam int SLOT_W    = 160;
  localparam int PAYLOAD_W = 128;
  localparam int LANE_W    = 167;
  localparam int DESC_W    = 256;
  localparam int CTX_N     = 64;

  // Outstanding tags per station (64 to 160)
  localparam int TAGS = `RSF_TAGS;

  // Requests a station may have outstanding, the response queue's depth
  localparam int OUTSTANDING_CAP = 128;

  // Header fields, bit positions within the 160-bit slot
  localparam int OPCODE_LSB = 156;
  localparam int DEST_LSB   = 152;
  localparam int SRC_LSB    = 148;
  localparam int TAG_LSB    = 140;
  localparam int CTX_LSB    = 134;
  localparam int AUX_LSB    = 128;

  // Opcodes
  localparam logic [3:0] OP_REQ_FIRST = 4'h1;
  localparam logic [3:0] OP_REQ_LAST  = 4'h7;
  localparam logic [3:0] OP_RSP_FIRST = 4'h8;
  localparam logic [3:0] OP_RSP_LAST  = 4'hd;
  localparam logic [3:0] OP_ERROR     = 4'he;
  localparam logic [3:0] OP_CONFIG    = 4'hf;

  // Node ids on the clockwise ring
  localparam logic [3:0] NODE_WEST = 4'd0;
  localparam logic [3:0] NODE_EAST = 4'd5;

  // Configuration payload bits
  localparam int CFG_WRITE_POSITION  = 0;
  localparam int CFG_WRITE_THRESHOLD = 1;
  localparam int CFG_WRITE_DIRECTION = 2;
  localparam int CFG_WRITE_ENABLE    = 3;
  localparam int CFG_POSITION_LSB    = 8;
  localparam int CFG_GENERATION_LSB  = 12;
  localparam int CFG_THRESHOLD_LSB   = 16;
  localparam int CFG_DIRECTION_LSB   = 32;
  localparam int CFG_ENABLE          = 48;

  // Reservation threshold after reset, in cycles
  localparam logic [7:0] THRESHOLD_RESET = 8'd40;

  function automatic logic is_request(input logic [3:0] opcode);
    return opcode >= OP_REQ_FIRST && opcode <= OP_REQ_LAST;
  endfunction

  function automatic logic is_response(input logic [3:0] opcode);
    return opcode >= OP_RSP_FIRST && opcode <= OP_RSP_LAST;
  endfunction

  function automatic logic is_station_node(input logic [3:0] node);
    return (node >= 4'd1 && node <= 4'd4) || (node >= 4'd6 && node <= 4'd9);
  endfunction

endpackage
