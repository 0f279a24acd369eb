module rma_engine(a, b, c, clk, scan_en, scan_in, scan_out, y);
  input a;
  input b;
  input c;
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  output y;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  DFFHQNx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (
    .QN(_00_),
    .CLK(clk),
    .D(a)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (
    .QN(_01_),
    .CLK(clk),
    .D(b)
  );
  AND2x2_ASAP7_75t_R _10_ (
    .Y(_05_),
    .A(_00_),
    .B(_01_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.z_q$_DFF_P_  (
    .QN(_06_),
    .CLK(clk),
    .D(_05_)
  );
  XOR2x1_ASAP7_75t_R _11_ (
    .Y(_02_),
    .A(c),
    .B(_06_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.y_q$_DFF_P_  (
    .QN(_03_),
    .CLK(clk),
    .D(_02_)
  );
  AND2x2_ASAP7_75t_R _12_ (
    .Y(_04_),
    .A(_07_),
    .B(_00_)
  );
  DFFHQNx1_ASAP7_75t_R \u_csr.rdata_q[0]$_DFFE_PP_  (
    .QN(scan_out),
    .CLK(clk),
    .D(_04_)
  );
  TIELOx1_ASAP7_75t_R \u_csr.u_revision.g_bit[0].g_low.u_tie  (
    .L(_07_)
  );
  assign y = _03_;
endmodule
