// Reset register tree: the pin stage and one second-stage copy for every unit and tile.
module mma_reset_tree #(
  parameter int COPIES = 14
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              ready_reset_n,
  output logic [COPIES-1:0] reset_n
);

  logic pin_stage;

  // PIN STAGE
  always_ff @(posedge clk) begin
    pin_stage <= rst_n;
  end

  // The handshake ready registers take the pin and the first stage as well as
  // their unit's own stages, so they drop one edge after reset is sampled.
  assign ready_reset_n = rst_n & pin_stage;

  // SECOND STAGE
  always_ff @(posedge clk) begin
    reset_n <= {COPIES{pin_stage}};
  end

endmodule
