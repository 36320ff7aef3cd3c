// Row mux register: the eight tile read ports and the status vector onto one row.
module mma_row_mux
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                cg_override,

  // SOURCES
  input  logic [TILES-1:0]    rd_valid,
  input  logic [VEC_BITS-1:0] rd_data [TILES],
  input  logic                token_valid,
  input  logic                token_is_status,
  input  logic [TILES-1:0]    token_select,
  input  logic [TAG_BITS-1:0] token_tag,
  input  logic [VEC_BITS-1:0] status_vector,

  // ROW
  output logic                row_valid,
  output logic [VEC_BITS-1:0] row_data,
  output logic [TAG_BITS-1:0] row_tag
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // SELECT
  // The select comes from the command token, and a STORE's row is valid
  // when its tile shows rd_valid, which keeps the wide select off the tile
  // outputs.
  logic [VEC_BITS-1:0] selected;

  always_comb begin
    selected = token_is_status ? status_vector : '0;
    for (int p = 0; p < TILES; p++) begin
      selected = selected | (rd_data[p] & {VEC_BITS{token_select[p]}});
    end
  end

  // REGISTER
  logic row_clk;

  mma_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (token_valid | cg_override),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= selected;
    row_tag <= token_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= (token_valid & token_is_status) | (|rd_valid);
    end
  end

endmodule
