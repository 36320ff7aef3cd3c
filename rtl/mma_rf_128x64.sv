// Wrapper around the 128 x 64 two-port register file macro, with unused bits tied.
module mma_rf_128x64 #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;     // bits above WIDTH are never written
  /* verilator lint_on UNUSEDSIGNAL */

  // UNUSED BITS TIED
  generate
    if (WIDTH < 64) begin : g_narrow
      assign macro_write_data = {{(64 - WIDTH){1'b0}}, write_data};
      assign macro_write_mask = {{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}};
    end else begin : g_full
      assign macro_write_data = write_data;
      assign macro_write_mask = {64{1'b1}};
    end
  endgenerate

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
