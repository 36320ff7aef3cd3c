module case_tile (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire launch;
 wire stage1;
 wire stage2;
 wire stage3;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk),
    .D(d),
    .QN(launch));
 INVx1_ASAP7_75t_R inverter1 (.A(launch),
    .Y(stage1));
 INVx1_ASAP7_75t_R inverter2 (.A(stage1),
    .Y(stage2));
 INVx1_ASAP7_75t_R inverter3 (.A(stage2),
    .Y(stage3));
 DFFHQNx1_ASAP7_75t_R last (.CLK(clk),
    .D(stage3),
    .QN(q));
endmodule
