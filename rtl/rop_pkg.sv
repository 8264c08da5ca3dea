package rop_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int QUAD_DEPTH = 4;
  localparam int FLIGHT_ENTRIES = 2 * LANES + 8;
  localparam int ENTRY_BITS = $clog2(FLIGHT_ENTRIES);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ISSUE_DEPTH = LANES > 4 ? 8 : 4;
  localparam int QUEUE_BITS = $clog2(ISSUE_DEPTH);
  localparam int FILL_DEPTH = 4;
  localparam int FILL_BITS = $clog2(FILL_DEPTH);
  localparam int EVICT_DEPTH = 4;
  localparam int BANKS = 8;

  // factor codes
  localparam logic [2:0] FACTOR_ZERO = 3'd0;
  localparam logic [2:0] FACTOR_ONE = 3'd1;
  localparam logic [2:0] FACTOR_SRC_ALPHA = 3'd2;
  localparam logic [2:0] FACTOR_ONE_MINUS_SRC_ALPHA = 3'd3;
  localparam logic [2:0] FACTOR_CONST_COLOR = 3'd4;
  localparam logic [2:0] FACTOR_CONST_ALPHA = 3'd5;

  // blend operations
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_SUBTRACT = 3'd1;
  localparam logic [2:0] OP_REVERSE_SUBTRACT = 3'd2;
  localparam logic [2:0] OP_MIN = 3'd3;
  localparam logic [2:0] OP_MAX = 3'd4;

  // command kinds from the register block
  localparam logic [1:0] CMD_FLUSH = 2'd0;
  localparam logic [1:0] CMD_CLEAR = 2'd1;
  localparam logic [1:0] CMD_SLOT = 2'd2;
  localparam logic [1:0] CMD_TILE = 2'd3;

  // canonical quiet nans
  localparam logic [31:0] QNAN32 = 32'h7fc0_0000;
  localparam logic [31:0] QNAN16 = 32'h0000_7e00;

endpackage
