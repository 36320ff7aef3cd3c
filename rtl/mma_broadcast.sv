// Broadcast data register that drives the column, row and predicates of every tile.
module mma_broadcast
  import mma_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load_enable,
  input  logic                 take_load,
  input  logic [VEC_BITS-1:0]  head_col,
  input  logic [VEC_BITS-1:0]  head_row,
  input  logic [PRED_BITS-1:0] head_col_pred,
  input  logic [PRED_BITS-1:0] head_row_pred,
  input  logic [VEC_BITS-1:0]  load_data,
  output logic [VEC_BITS-1:0]  bc_col,
  output logic [VEC_BITS-1:0]  bc_row,
  output logic [PRED_BITS-1:0] bc_col_pred,
  output logic [PRED_BITS-1:0] bc_row_pred
);

  // The register holds a MOPA over all its phases, so this gate is a write
  // enable and the clock-gate override never opens it.
  logic broadcast_clk;

  mma_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_col <= take_load ? load_data : head_col;
    bc_row <= head_row;
    bc_col_pred <= head_col_pred;
    bc_row_pred <= head_row_pred;
  end

endmodule
