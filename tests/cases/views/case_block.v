module case_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clock_leaf;
 wire d_buffered;
 wire captured;
 wire captured_inverted;
 wire launched;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_leaf));
 BUFx2_ASAP7_75t_R input_buffer (.A(d),
    .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_leaf),
    .D(d_buffered),
    .QN(captured));
 INVx1_ASAP7_75t_R inverter (.A(captured),
    .Y(captured_inverted));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clock_leaf),
    .D(captured_inverted),
    .QN(launched));
 BUFx2_ASAP7_75t_R output_buffer (.A(launched),
    .Y(q));
endmodule
