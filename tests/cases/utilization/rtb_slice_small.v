// A slice synthesis netlist far too small for its outline
module rtb_slice(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_R _1_ (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
endmodule
