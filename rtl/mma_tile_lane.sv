// Operand select and predicate mask of one 9 x 9 multiplier lane.
module mma_tile_lane
  import mma_pkg::*;
#(
  parameter int COLUMN = 0,  // 32-bit column lane above the lane
  parameter int INDEX = 0    // lane within its column lane
) (
  input  logic                       size,
  input  logic [1:0]                 phase,
  input  logic                       row_half,
  input  logic                       row_signed,
  input  logic                       col_signed,
  input  logic                       mopa,
  input  logic [SLICE_BITS-1:0]      row,
  input  logic [SLICE_BITS/8-1:0]    row_pred,
  input  logic [63:0]                col,       // 64-bit column slice that holds the lane
  input  logic [7:0]                 col_pred,
  output logic [8:0]                 row_operand,
  output logic [8:0]                 col_operand
);

  localparam int COLUMN_LANES = LANES / 8;
  localparam int SLOT = (COLUMN % 2) * COLUMN_LANES + INDEX;  // lane under its 64-bit element
  localparam logic COLUMN_ODD = 1'(COLUMN % 2);
  localparam logic HALFWORD_SLOT = 1'(SLOT / 4);             // INT16 product of the phase it helps build
  localparam logic ROW_HIGH = 1'((SLOT % 4) / 2);            // INT16 row byte of the lane
  localparam logic COL_HIGH = 1'(SLOT % 2);                  // INT16 column byte of the lane

  // PRODUCT INDEX BY PHASE
  logic [1:0] int8_byte;
  logic [1:0] halfword;

  if (COLUMN_LANES == 4) begin : g_full
    assign int8_byte = 2'(INDEX);
    assign halfword = {HALFWORD_SLOT, phase[0]};
  end else begin : g_half
    assign int8_byte = {phase[0], 1'(INDEX)};
    assign halfword = phase;
  end

  // OPERAND SELECT
  // Each size has its own few candidate bytes, chosen by register bits alone, so that the select
  // stays two muxes deep.
  logic [7:0] int8_row_byte;
  logic [7:0] int8_col_byte;
  logic [7:0] int16_row_byte;
  logic [7:0] int16_col_byte;
  logic       int8_active;
  logic       int16_active;

  assign int8_row_byte = row[8*{row_half, int8_byte} +: 8];
  assign int8_col_byte = col[8*{COLUMN_ODD, int8_byte} +: 8];
  assign int16_row_byte = row[8*{halfword, ROW_HIGH} +: 8];
  assign int16_col_byte = col[8*{halfword, COL_HIGH} +: 8];

  // PREDICATE MASK
  assign int8_active = row_pred[{row_half, int8_byte}] & col_pred[{COLUMN_ODD, int8_byte}];
  assign int16_active = row_pred[{halfword, 1'b0}] & col_pred[{halfword, 1'b0}];

  // OPERANDS
  logic [8:0] int8_row_operand;
  logic [8:0] int8_col_operand;
  logic [8:0] int16_row_operand;
  logic [8:0] int16_col_operand;
  logic       active;

  assign int8_row_operand = {row_signed & int8_row_byte[7], int8_row_byte};
  assign int8_col_operand = {col_signed & int8_col_byte[7], int8_col_byte};
  assign int16_row_operand = {ROW_HIGH & row_signed & int16_row_byte[7], int16_row_byte};
  assign int16_col_operand = {COL_HIGH & col_signed & int16_col_byte[7], int16_col_byte};

  assign active = mopa & (size ? int16_active : int8_active);
  assign row_operand = active ? (size ? int16_row_operand : int8_row_operand) : 9'd0;
  assign col_operand = size ? int16_col_operand : int8_col_operand;

endmodule
