module top (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire n2;
  wire qa;
  wire qb;
  DFFHQNx1_ASAP7_75t_L \reg_a$_DFF_P_  (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L \reg_b$_DFF_P_  (.CLK(clk), .D(n2), .QN(qb));
  AND2x2_ASAP7_75t_L g1 (.A(qa), .B(b), .Y(n1));
  BUFx2_ASAP7_75t_L hold1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L g2 (.A(qb), .Y(q));
endmodule
