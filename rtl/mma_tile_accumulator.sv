// Accumulator rows of one tile with their write gates, and the accumulate stage that closes the loop.
module mma_tile_accumulator
  import mma_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  valid,
  input  logic [TILE_ROWS-1:0]                  write_rows,
  input  logic [VEC_BITS/32-1:0][TILE_ROWS-1:0] read_rows,  // one copy a column lane
  input  logic [VEC_BITS/64-1:0]                wide,       // one copy an element
  input  logic [VEC_BITS-1:0]                   increment,
  output logic [VEC_BITS-1:0]                   row_read
);

  logic [TILE_ROWS-1:0][VEC_BITS-1:0] row_term;
  logic [VEC_BITS-1:0]                next_row;

  // ROWS
  // Each row loads through its own gate, so no hold mux stands between the adders and the flops.
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    logic                row_clk;
    logic [VEC_BITS-1:0] row_value;

    mma_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid & write_rows[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= next_row;
    end

    for (genvar j = 0; j < VEC_BITS / 32; j++) begin : g_column
      assign row_term[r][32*j +: 32] = row_value[32*j +: 32] & {32{read_rows[j][r]}};
    end
  end

  // ROW SELECT
  always_comb begin
    row_read = '0;
    for (int r = 0; r < TILE_ROWS; r++) begin
      row_read = row_read | row_term[r];
    end
  end

  // ADDERS
  for (genvar e = 0; e < VEC_BITS / 64; e++) begin : g_element
    mma_tile_adder u_adder (
      .wide        (wide[e]),
      .accumulator (row_read[64*e +: 64]),
      .increment   (increment[64*e +: 64]),
      .sum         (next_row[64*e +: 64])
    );
  end

endmodule
