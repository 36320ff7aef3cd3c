// Zero-delay models of the kit's mux-D scan flops, which store the inverse of the selected input, and of its plain flop.

// The kit's own models update through a table primitive in the active
// region, so a flop behind a clock buffer or gate takes its neighbour's new
// value in a zero-delay run. These update with a nonblocking assignment.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

// The plain flop of the spare cell groups, whose clock is tied until a
// metal-only change uses it.
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule
