// The sizing parameter of the 32-lane block: INT8 multiplier lanes a tile.
package mma_lanes_pkg;
  localparam int LANES = 32;
endpackage
