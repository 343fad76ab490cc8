module top (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire m1;
  wire qa;
  wire qb;
  DFFHQNx1_ASAP7_75t_L \reg_a$_DFF_P_  (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L \reg_b$_DFFE_PP_  (.CLK(clk), .D(m1), .QN(qb));
  OR2x2_ASAP7_75t_L h1 (.A(qa), .B(b), .Y(m1));
  INVx1_ASAP7_75t_L h2 (.A(qb), .Y(q));
endmodule
