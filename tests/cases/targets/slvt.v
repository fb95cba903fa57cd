module agu_tile (core_clk,
    scan_en,
    data_in,
    data_out);
 input core_clk;
 input scan_en;
 input data_in;
 output data_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 SDFHx1_ASAP7_75t_SL \u_ingress.valid_q$_DFF_P_  (.CLK(core_clk),
    .D(n1),
    .QN(n2),
    .SE(scan_en),
    .SI(data_in));
 SDFHx1_ASAP7_75t_SL \u_walk.count_q$_DFF_P_  (.CLK(core_clk),
    .D(n3),
    .QN(n4),
    .SE(scan_en),
    .SI(n2));
 fakeram7_128x64 \u_desc.u_macro  (.clk(core_clk));
 BUFx2_ASAP7_75t_SL hold1 (.A(data_in),
    .Y(n5));
 NAND2xp5_ASAP7_75t_SL _1_ (.A(n5),
    .B(n2),
    .Y(n1));
 INVx2_ASAP7_75t_SL _2_ (.A(n4),
    .Y(n3));
 AND2x2_ASAP7_75t_SL _3_ (.A(n4),
    .B(n2),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
endmodule
