module scan_case (clk,
    rst_n,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire early_clk;
 wire gated_clk;
 wire link_a0;
 wire link_a0_buffered;
 wire link_a1;
 wire link_a2;
 wire link_b0;
 wire link_b1;
 wire link_b2;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(early_clk));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(early_clk),
    .ENA(rst_n),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk),
    .D(d),
    .QN(link_a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_SL repeater (.A(link_a0),
    .Y(link_a0_buffered));
 SDFHx2_ASAP7_75t_L a1 (.CLK(early_clk),
    .D(link_a0),
    .QN(link_a1),
    .SE(scan_en),
    .SI(link_a0_buffered));
 SDFHx1_ASAP7_75t_SL a2 (.CLK(gated_clk),
    .D(link_a1),
    .QN(link_a2),
    .SE(scan_en),
    .SI(d));
 BUFx2_ASAP7_75t_R output_buffer (.A(link_a2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b0 (.CLK(gated_clk),
    .D(d),
    .QN(link_b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx4_ASAP7_75t_SL b1 (.CLK(clk),
    .D(link_b0),
    .QN(link_b1),
    .SE(scan_en),
    .SI(link_b0));
 SDFHx1_ASAP7_75t_L b2 (.CLK(early_clk),
    .D(link_b1),
    .QN(link_b2),
    .SE(scan_en),
    .SI(link_b1));
 TAPCELL_ASAP7_75t_L tap ();
 assign scan_out[1] = link_b2;
endmodule
