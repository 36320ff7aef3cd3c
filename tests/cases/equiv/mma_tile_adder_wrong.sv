// Deliberately wrong accumulate adder: the carry into the upper half ignores the element size.
module mma_tile_adder (
  input  logic        wide,
  input  logic [63:0] accumulator,
  input  logic [63:0] increment,
  output logic [63:0] sum
);

  logic [32:0] low;
  logic [31:0] high_carry_clear;
  logic [31:0] high_carry_set;

  assign low = {1'b0, accumulator[31:0]} + {1'b0, increment[31:0]};
  assign high_carry_clear = accumulator[63:32] + increment[63:32];
  assign high_carry_set = accumulator[63:32] + increment[63:32] + 32'd1;
  assign sum = {low[32] ? high_carry_set : high_carry_clear, low[31:0]};

endmodule
