// Sizes, command encoding and tile control codes shared by every unit.
package mma_pkg;

  // SIZING
  localparam int LANES = mma_lanes_pkg::LANES;  // INT8 multiplier lanes a tile, 16 or 32
  localparam int PHASES_INT8 = 32 / LANES;   // cycles per INT8 outer product
  localparam int PHASES_INT16 = 64 / LANES;  // cycles per INT16 outer product
  localparam int TILES = 8;
  localparam int TILE_ROWS = 4;
  localparam int ZA_ROWS = 32;
  localparam int VEC_BITS = 256;
  localparam int PRED_BITS = 32;
  localparam int CMD_BITS = 24;
  localparam int SLICE_BITS = 64;            // row operand slice a tile receives
  localparam int QUEUE_DEPTH = 128;
  localparam int LOAD_DEPTH = 64;
  localparam int STORE_DEPTH = 64;
  localparam int TAG_BITS = 8;
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 6;
  localparam int SCAN_BITS = TILES * TILE_CHAINS + TOP_CHAINS;
  localparam logic [31:0] BLOCK_ID = 32'h4D4D_4131;

  // COMMAND FIELDS
  localparam int OPCODE_MSB = 23;
  localparam int OPCODE_LSB = 21;
  localparam int MOPA_SIZE_BIT = 20;         // 0 INT8 into 32 bits, 1 INT16 into 64 bits
  localparam int MOPA_ROW_SIGNED_BIT = 19;
  localparam int MOPA_COL_SIGNED_BIT = 18;
  localparam int MOPA_TILE_MSB = 2;
  localparam int STORE_ROW_MSB = 4;
  localparam int TAG_MSB = 15;
  localparam int TAG_LSB = 8;
  localparam int ZERO_MASK_MSB = 7;
  localparam int CFG_REG_MSB = 17;
  localparam int CFG_REG_LSB = 16;
  localparam int CFG_DATA_MSB = 15;

  // OPCODES
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_MOPA = 3'd1;
  localparam logic [2:0] OP_ZERO = 3'd2;
  localparam logic [2:0] OP_LOAD = 3'd3;
  localparam logic [2:0] OP_STORE = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;
  localparam logic [2:0] OP_RESERVED = 3'd6;
  localparam logic [2:0] OP_CFG = 3'd7;

  // CONFIGURATION REGISTERS
  localparam logic [1:0] CFG_CTRL = 2'd0;
  localparam logic [1:0] CFG_CLEAR = 2'd1;
  localparam int CTRL_CG_OVERRIDE_BIT = 0;
  localparam int CTRL_COUNT_ENABLE_BIT = 1;
  localparam logic [1:0] CTRL_RESET_VALUE = 2'b10;

  // TILE OPERATIONS
  localparam logic [1:0] TILE_MOPA = 2'd0;
  localparam logic [1:0] TILE_ZERO = 2'd1;
  localparam logic [1:0] TILE_LOAD = 2'd2;
  localparam logic [1:0] TILE_STORE = 2'd3;

endpackage
