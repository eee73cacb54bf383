module top (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  DFFHQNx1_ASAP7_75t_R \u_x.r0$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(a)
  );
  DFFHQNx1_ASAP7_75t_R \u_x.r1$_DFF_P_  (
    .QN(q1),
    .CLK(clk),
    .D(n1)
  );
  NAND2xp5_ASAP7_75t_R _1_ (
    .Y(n1),
    .A(q0),
    .B(b)
  );
  INVx1_ASAP7_75t_R _2_ (
    .Y(y),
    .A(q1)
  );
  DFFHQNx1_ASAP7_75t_R \u_x.r2$_DFF_P_  (
    .QN(q2),
    .CLK(clk),
    .D(n2)
  );
  AND2x2_ASAP7_75t_R _3_ (
    .Y(n2),
    .A(q0),
    .B(b)
  );
  BUFx2_ASAP7_75t_R _8_ (
    .Y(z0),
    .A(q2)
  );
  INVx1_ASAP7_75t_R _4_ (
    .Y(z),
    .A(z0)
  );
endmodule
