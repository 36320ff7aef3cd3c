module load_stage_gate
  import mma_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ready_reset_n,
  input  logic                scan_en,
  input  logic                cg_override,
  input  logic                ld_valid,
  input  logic [VEC_BITS-1:0] ld_data,
  input  logic [4:0]          ld_row,
  input  logic                head_pop
);

  mma_load_stage u_load_stage (
    .clk           (clk),
    .reset_n       (reset_n),
    .ready_reset_n (ready_reset_n),
    .scan_en       (scan_en),
    .cg_override   (cg_override),
    .ld_valid      (ld_valid),
    .ld_ready      (),
    .ld_data       (ld_data),
    .ld_row        (ld_row),
    .head_valid    (),
    .head_data     (),
    .head_row      (),
    .head_pop      (head_pop)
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
    .macro_clk (u_load_stage.u_load_sram.u_macro.clk),
    .access    (u_load_stage.u_load_sram.u_macro.ce_in),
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
