module case_top (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire into_tiles;
 wire between_tiles;
 wire out_of_tiles;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk),
    .D(a),
    .QN(into_tiles));
 case_tile u_tile0 (.clk(clk),
    .d(into_tiles),
    .q(between_tiles));
 case_tile u_tile1 (.clk(clk),
    .d(between_tiles),
    .q(out_of_tiles));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk),
    .D(out_of_tiles),
    .QN(y));
endmodule
