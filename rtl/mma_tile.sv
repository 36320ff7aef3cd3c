// Hardened tile: four accumulator rows with their multiplier lanes, sum trees and accumulate adders.
// The 16-lane derivative's cell has a name of its own, so that both designs'
// views can sit in one library.
`ifdef MMA_L16
module mma_tile_l16
`else
module mma_tile
`endif
  import mma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out,
  input  logic                     bc_valid,
  input  logic [1:0]               bc_op,
  input  logic [TILE_ROWS-1:0]     bc_rows,
  input  logic                     bc_size,
  input  logic                     bc_row_signed,
  input  logic                     bc_col_signed,
  input  logic [1:0]               bc_phase,
  input  logic                     bc_row_half,
  input  logic                     bc_cg_override,
  input  logic [VEC_BITS-1:0]      bc_col,
  input  logic [SLICE_BITS-1:0]    bc_row,
  input  logic [PRED_BITS-1:0]     bc_col_pred,
  input  logic [SLICE_BITS/8-1:0]  bc_row_pred,
  output logic                     rd_valid,
  output logic [VEC_BITS-1:0]      rd_data
);

  localparam int COLUMNS = VEC_BITS / 32;
  localparam int COLUMN_LANES = LANES / COLUMNS;

  // Chains are stitched after layout.
  assign scan_out = '0;

  // RESET
  logic reset_n;  // third reset stage

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // VALID PIPELINE
  logic t0_valid;
  logic t1_valid;
  logic t2_valid;
  logic t3_valid;
  logic t3_store;
  logic cg_override;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cg_override <= 1'b0;
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      cg_override <= bc_cg_override;
      t0_valid <= bc_valid;
      t1_valid <= t0_valid;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      rd_valid <= t3_valid & t3_store;
    end
  end

  // STAGE CLOCK GATES
  logic t1_clk;
  logic t2_clk;
  logic t3_clk;
  logic read_clk;

  mma_clock_gate u_gate_t1 (
    .clk         (clk),
    .enable      (t0_valid | cg_override),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  mma_clock_gate u_gate_t2 (
    .clk         (clk),
    .enable      (t1_valid | cg_override),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  mma_clock_gate u_gate_t3 (
    .clk         (clk),
    .enable      (t2_valid | cg_override),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  mma_clock_gate u_gate_read (
    .clk         (clk),
    .enable      ((t3_valid & t3_store) | cg_override),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // T0 INPUT REGISTERS
  // The pin registers load every cycle. A gate here would put its enable on the path from the
  // bc_valid pin, which the input budget leaves no time for.
  logic [1:0]              t0_op;
  logic [TILE_ROWS-1:0]    t0_rows;
  logic                    t0_size;
  logic                    t0_row_signed;
  logic                    t0_col_signed;
  logic [1:0]              t0_phase;
  logic                    t0_row_half;
  logic [VEC_BITS-1:0]     t0_col;
  logic [SLICE_BITS-1:0]   t0_row;
  logic [PRED_BITS-1:0]    t0_col_pred;
  logic [SLICE_BITS/8-1:0] t0_row_pred;

  always_ff @(posedge clk) begin
    t0_op <= bc_op;
    t0_rows <= bc_rows;
    t0_size <= bc_size;
    t0_row_signed <= bc_row_signed;
    t0_col_signed <= bc_col_signed;
    t0_phase <= bc_phase;
    t0_row_half <= bc_row_half;
    t0_col <= bc_col;
    t0_row <= bc_row;
    t0_col_pred <= bc_col_pred;
    t0_row_pred <= bc_row_pred;
  end

  // T1 LANE OPERANDS
  // A LOAD word rides through the lanes, LOAD_BITS in each. A load byte is multiplied by one, which
  // keeps a select out of the multiplier stage. A 16-bit load part bypasses the multiplier instead.
  localparam int LOAD_BITS = 32 / COLUMN_LANES;
  localparam bit LOAD_BY_PRODUCT = LOAD_BITS == 8;

  logic [COLUMNS-1:0][COLUMN_LANES-1:0][17:0] lane_operands;
  logic [1:0]                                 t1_op;
  logic [TILE_ROWS-1:0]                       t1_rows;
  logic                                       t1_size;
  logic [COLUMNS-1:0][COLUMN_LANES-1:0][17:0] t1_operands;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    for (genvar k = 0; k < COLUMN_LANES; k++) begin : g_lane
      logic [8:0]           row_operand;
      logic [8:0]           col_operand;
      logic [LOAD_BITS-1:0] load_part;
      logic [17:0]          load_operands;

      mma_tile_lane #(
        .COLUMN (j),
        .INDEX  (k)
      ) u_lane (
        .size        (t0_size),
        .phase       (t0_phase),
        .row_half    (t0_row_half),
        .row_signed  (t0_row_signed),
        .col_signed  (t0_col_signed),
        .mopa        (t0_op == TILE_MOPA),
        .row         (t0_row),
        .row_pred    (t0_row_pred),
        .col         (t0_col[64*(j/2) +: 64]),
        .col_pred    (t0_col_pred[8*(j/2) +: 8]),
        .row_operand (row_operand),
        .col_operand (col_operand)
      );

      assign load_part = t0_col[32*j+LOAD_BITS*k +: LOAD_BITS];
      assign load_operands = LOAD_BY_PRODUCT ? {9'd1, 9'(load_part)} : 18'(load_part);
      assign lane_operands[j][k] = (t0_op == TILE_LOAD) ? load_operands : {row_operand, col_operand};
    end
  end

  always_ff @(posedge t1_clk) begin
    t1_op <= t0_op;
    t1_rows <= t0_rows;
    t1_size <= t0_size;
    t1_operands <= lane_operands;
  end

  // T2 LANE PRODUCTS
  logic [COLUMNS-1:0][COLUMN_LANES-1:0][16:0] lane_product;
  logic [1:0]                                 t2_op;
  logic [TILE_ROWS-1:0]                       t2_rows;
  logic                                       t2_wide;
  logic [COLUMNS-1:0][COLUMN_LANES-1:0][16:0] t2_product;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_multiply
    for (genvar k = 0; k < COLUMN_LANES; k++) begin : g_lane
      logic signed [8:0]    row_operand;
      logic signed [8:0]    col_operand;
      logic [16:0]          product;
      logic [LOAD_BITS-1:0] load_part;

      assign row_operand = t1_operands[j][k][17:9];
      assign col_operand = t1_operands[j][k][8:0];
      assign product = 17'(row_operand) * 17'(col_operand);
      assign load_part = t1_operands[j][k][LOAD_BITS-1:0];
      assign lane_product[j][k] = (!LOAD_BY_PRODUCT && t1_op == TILE_LOAD) ? 17'(load_part) : product;
    end
  end

  always_ff @(posedge t2_clk) begin
    t2_op <= t1_op;
    t2_rows <= t1_rows;
    t2_wide <= t1_size & (t1_op == TILE_MOPA);
    t2_product <= lane_product;
  end

  // T3 ELEMENT INCREMENTS
  logic [VEC_BITS-1:0] element_increment;

  for (genvar e = 0; e < COLUMNS / 2; e++) begin : g_element
    mma_tile_element u_element (
      .wide      (t2_wide),
      .load      (t2_op == TILE_LOAD),
      .product   (t2_product[2*e +: 2]),
      .increment (element_increment[64*e +: 64])
    );
  end

  logic [TILE_ROWS-1:0]              t3_write_rows;
  logic [COLUMNS-1:0][TILE_ROWS-1:0] t3_read_rows;
  logic [COLUMNS/2-1:0]              t3_wide;
  logic [VEC_BITS-1:0]               t3_increment;

  // ZERO and LOAD read no row, which clears the accumulator input of the adders. The row select and
  // the carry select are registered once per column lane and element to keep their fan-out low.
  always_ff @(posedge t3_clk) begin
    t3_store <= t2_op == TILE_STORE;
    t3_write_rows <= (t2_op == TILE_STORE) ? '0 : t2_rows;
    t3_read_rows <= {COLUMNS{(t2_op == TILE_MOPA || t2_op == TILE_STORE) ? t2_rows : {TILE_ROWS{1'b0}}}};
    t3_wide <= {(COLUMNS / 2){t2_wide}};
    t3_increment <= element_increment;
  end

  // T4 ACCUMULATE
  logic [VEC_BITS-1:0] row_read;

  mma_tile_accumulator u_accumulator (
    .clk        (clk),
    .scan_en    (scan_en),
    .valid      (t3_valid),
    .write_rows (t3_write_rows),
    .read_rows  (t3_read_rows),
    .wide       (t3_wide),
    .increment  (t3_increment),
    .row_read   (row_read)
  );

  // READ REGISTER
  always_ff @(posedge read_clk) begin
    rd_data <= row_read;
  end

endmodule
