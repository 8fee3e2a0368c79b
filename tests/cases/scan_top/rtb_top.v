// Small stand-in for the top's final netlist: four slices, and the top's
// own chains of three flops on clk and two on ring_clk
module rtb_top (clk, ring_clk, scan_en, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [17:0] scan_in;
 output [17:0] scan_out;

 wire t16_0, t16_1, t17_0;

 rtb_slice u_slice0 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
 rtb_slice u_slice1 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]));
 rtb_slice u_slice2 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
 rtb_slice u_slice3 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));

 SDFHx1_ASAP7_75t_R g16_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(t16_0));
 SDFHx1_ASAP7_75t_R g16_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t16_0), .QN(t16_1));
 SDFHx1_ASAP7_75t_R g16_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(t16_1), .QN(scan_out[16]));
 SDFHx1_ASAP7_75t_R g17_0 (.CLK(ring_clk), .D(1'b1), .SE(scan_en), .SI(scan_in[17]), .QN(t17_0));
 SDFHx1_ASAP7_75t_R g17_1 (.CLK(ring_clk), .D(1'b1), .SE(scan_en), .SI(t17_0), .QN(scan_out[17]));
endmodule
