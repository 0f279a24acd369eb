module rma_engine (a,
    b,
    clk,
    scan_en,
    scan_in,
    scan_out,
    y);
 input a;
 input b;
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire clknet_0_clk;
 wire net1;
 wire revision_0;
 wire spare_g00_00_low;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(a),
    .QN(_000_),
    .SE(net1),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(b),
    .QN(_001_),
    .SE(net1),
    .SI(_000_));
 NAND2x1_ASAP7_75t_R _100_ (.A(_000_),
    .B(_001_),
    .Y(_002_));
 SDFHx1_ASAP7_75t_R \u_core.y_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_002_),
    .QN(_003_),
    .SE(net1),
    .SI(_001_));
 AND2x2_ASAP7_75t_R _101_ (.A(revision_0),
    .B(_000_),
    .Y(_004_));
 SDFHx1_ASAP7_75t_R \u_csr.rdata_q[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .D(_004_),
    .QN(scan_out),
    .SE(net1),
    .SI(_003_));
 BUFx2_ASAP7_75t_R output2 (.A(_003_),
    .Y(y));
 TIEHIx1_ASAP7_75t_R \u_csr.u_revision.g_bit[0].g_high.u_tie  (.H(revision_0));
 TIELOx1_ASAP7_75t_R spare_revision_0 ();
 AO22x1_ASAP7_75t_R spare_g00_00_AO22x1_0 (.A1(spare_g00_00_low),
    .A2(spare_g00_00_low),
    .B1(spare_g00_00_low),
    .B2(spare_g00_00_low));
 AOI21x1_ASAP7_75t_R spare_g00_00_AOI21x1_0 (.A1(spare_g00_00_low),
    .A2(spare_g00_00_low),
    .B(spare_g00_00_low));
 BUFx2_ASAP7_75t_R spare_g00_00_BUFx2_0 (.A(spare_g00_00_low));
 HB2xp67_ASAP7_75t_R spare_g00_00_HB2xp67_0 (.A(spare_g00_00_low));
 HB4xp67_ASAP7_75t_R spare_g00_00_HB4xp67_0 (.A(spare_g00_00_low));
 INVx1_ASAP7_75t_R spare_g00_00_INVx1_0 (.A(spare_g00_00_low));
 INVx1_ASAP7_75t_R spare_g00_00_INVx1_1 (.A(spare_g00_00_low));
 NAND2x1_ASAP7_75t_R spare_g00_00_NAND2x1_0 (.A(spare_g00_00_low),
    .B(spare_g00_00_low));
 NAND2x1_ASAP7_75t_R spare_g00_00_NAND2x1_1 (.A(spare_g00_00_low),
    .B(spare_g00_00_low));
 NOR2x1_ASAP7_75t_R spare_g00_00_NOR2x1_0 (.A(spare_g00_00_low),
    .B(spare_g00_00_low));
 NOR2x1_ASAP7_75t_R spare_g00_00_NOR2x1_1 (.A(spare_g00_00_low),
    .B(spare_g00_00_low));
 OAI21x1_ASAP7_75t_R spare_g00_00_OAI21x1_0 (.A1(spare_g00_00_low),
    .A2(spare_g00_00_low),
    .B(spare_g00_00_low));
 SDFHx1_ASAP7_75t_R spare_g00_00_SDFHx1_0 (.CLK(spare_g00_00_low),
    .D(spare_g00_00_low),
    .SE(spare_g00_00_low),
    .SI(spare_g00_00_low));
 XOR2x1_ASAP7_75t_R spare_g00_00_XOR2x1_0 (.A(spare_g00_00_low),
    .B(spare_g00_00_low));
 TIELOx1_ASAP7_75t_R spare_g00_00_tie (.L(spare_g00_00_low));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
