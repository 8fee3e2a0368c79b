// Small stand-in for the slice's final netlist: chain c has c + 2 scan flops
module rtb_slice (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire s0_0, s1_0, s1_1, s2_0, s2_1, s2_2, s3_0, s3_1, s3_2, s3_3, in0;

 BUFx2_ASAP7_75t_R scan_input0 (.A(scan_in[0]), .Y(in0));
 SDFHx1_ASAP7_75t_R f0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(in0), .QN(s0_0));
 SDFHx1_ASAP7_75t_R f0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(s0_0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R f1_0 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(s1_0));
 SDFHx1_ASAP7_75t_R f1_1 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(s1_0), .QN(s1_1));
 SDFHx1_ASAP7_75t_R f1_2 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(s1_1), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R f2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(s2_0));
 SDFHx1_ASAP7_75t_R f2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(s2_0), .QN(s2_1));
 SDFHx1_ASAP7_75t_R f2_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(s2_1), .QN(s2_2));
 SDFHx1_ASAP7_75t_R f2_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(s2_2), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R f3_0 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[3]), .QN(s3_0));
 SDFHx1_ASAP7_75t_R f3_1 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(s3_0), .QN(s3_1));
 SDFHx1_ASAP7_75t_R f3_2 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(s3_1), .QN(s3_2));
 SDFHx1_ASAP7_75t_R f3_3 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(s3_2), .QN(s3_3));
 SDFHx1_ASAP7_75t_R f3_4 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(s3_3), .QN(scan_out[3]));
endmodule
