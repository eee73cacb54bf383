module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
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
endmodule
