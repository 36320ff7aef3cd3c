// The sizing parameter of the 16-lane derivative: INT8 multiplier lanes a tile.
package mma_lanes_pkg;
  localparam int LANES = 16;
endpackage
