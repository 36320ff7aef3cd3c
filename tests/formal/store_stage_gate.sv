module store_stage_gate
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ready_reset_n,
  input  logic                scan_en,
  input  logic                cg_override,
  input  logic                row_valid,
  input  logic [VEC_BITS-1:0] row_data,
  input  logic [TAG_BITS-1:0] row_tag,
  input  logic                ro_ready
);

  mma_store_stage u_store_stage (
    .clk           (clk),
    .reset_n       (reset_n),
    .ready_reset_n (ready_reset_n),
    .scan_en       (scan_en),
    .cg_override   (cg_override),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_tag       (row_tag),
    .ro_valid      (),
    .ro_ready      (ro_ready),
    .ro_data       (),
    .ro_tag        (),
    .ro_done       (),
    .rows_held     ()
  );

  // START
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    if (cycle == 2'd0) begin
      assume (!reset_n);
    end
  end

  // MACRO CLOCK PIN
  logic agree;

  access_witness u_staging (
    .clk       (clk),
    .macro_clk (u_store_stage.u_store_sram.u_macro.clk),
    .access    (u_store_stage.u_store_sram.u_macro.ce_in),
    .agree     (agree)
  );

  always_comb begin
    if (cycle == 2'd2) begin
      assume (agree);
    end
    if (cycle[1]) begin
      staging: assert (agree);
    end
  end

endmodule
