module access_witness (
  input  logic clk,
  input  logic macro_clk,
  input  logic access,
  output logic agree
);

  // ACCESS PARITY
  // taken toggles on the macro's own clock pin, expected on the free clock,
  // both at every edge with the access enable high. They part at the first
  // access that the gate does not pass, and never meet again.
  logic taken;
  logic expected;

  always_ff @(posedge macro_clk) begin
    if (access) begin
      taken <= !taken;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      expected <= !expected;
    end
  end

  assign agree = taken == expected;

endmodule
