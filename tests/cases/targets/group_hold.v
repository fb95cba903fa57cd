module agu_group (core_clk,
    scan_en,
    xin_valid,
    rd_valid);
 input core_clk;
 input scan_en;
 input xin_valid;
 output [1:0] rd_valid;

 wire cfg_clk;
 wire divide_n;
 wire xin_q;
 wire station_q;
 wire state_n;
 wire net1;
 wire net2;
 wire net3;
 wire net4;

 DFFHQNx1_ASAP7_75t_R \u_clock_div.divide_q$_DFF_P_  (.CLK(core_clk),
    .D(divide_n),
    .QN(divide_n));
 BUFx4_ASAP7_75t_R \u_clock_div.u_cfg_clk_buf  (.A(divide_n),
    .Y(cfg_clk));
 SDFHx1_ASAP7_75t_R \u_ingress.xin_q$_DFF_P_  (.CLK(core_clk),
    .D(xin_valid),
    .QN(xin_q),
    .SE(scan_en),
    .SI(xin_valid));
 SDFHx1_ASAP7_75t_R \u_station0.xin_q$_DFF_P_  (.CLK(core_clk),
    .D(net4),
    .QN(station_q),
    .SE(scan_en),
    .SI(xin_q));
 SDFHx1_ASAP7_75t_R \u_axi.state_q$_DFF_P_  (.CLK(cfg_clk),
    .D(state_n),
    .QN(state_n),
    .SE(scan_en),
    .SI(station_q));
 INVx2_ASAP7_75t_R _1_ (.A(xin_q),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R hold2 (.A(net2),
    .Y(net3));
 BUFx2_ASAP7_75t_R hold3 (.A(net3),
    .Y(net4));
 agu_tile u_tile0 (.core_clk(core_clk),
    .scan_en(scan_en),
    .data_in(station_q),
    .data_out(rd_valid[0]));
 agu_tile u_tile1 (.core_clk(core_clk),
    .scan_en(scan_en),
    .data_in(station_q),
    .data_out(rd_valid[1]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
