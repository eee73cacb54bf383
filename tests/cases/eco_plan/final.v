module top (clk, a, b, y, scan_in, scan_out, scan_en);
  input clk;
  input a;
  input b;
  output y;
  input scan_in;
  output scan_out;
  input scan_en;
  SDFHx1_ASAP7_75t_R \u_x.r0$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(a),
    .SE(scan_en),
    .SI(scan_in));
  SDFHx1_ASAP7_75t_R \u_x.r1$_DFF_P_  (.CLK(clk),
    .QN(q1),
    .D(n1),
    .SE(scan_en),
    .SI(q0));
  NAND2xp5_ASAP7_75t_R _5_ (.Y(n1),
    .A(q0),
    .B(b));
  INVx1_ASAP7_75t_R _6_ (.Y(y),
    .A(q1));
  BUFx2_ASAP7_75t_L _7_ (.Y(scan_out),
    .A(q1));
endmodule
