// Open and close credit latency of a pair with an empty list, lane free
`timescale 1ns/1ps
module lat_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  logic ev_valid = 0;
  logic [239:0] ev_data = '0;
  // Inputs idle and known; data inputs stay unknown on purpose
  logic [17:0]  scan_out;
  logic [3:0]   in_tready;
  logic         ev_ready;
  logic [3:0]   ev_credit_valid;
  logic [167:0] ev_credit_data;
  logic         eg_tvalid;
  logic [127:0] eg_tdata;
  logic [15:0]  eg_tkeep;
  logic         eg_tlast;
  logic [63:0]  eg_tuser;
  logic [3:0]   rf_valid;
  logic [127:0] rf_data [4];
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  rtb_top dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .scan_in (18'd0), .scan_out (scan_out),
    .in0_tvalid (1'b0), .in0_tready (in_tready[0]), .in0_tdata ('x), .in0_tkeep ('x), .in0_tlast (1'bx), .in0_tuser ('x),
    .in1_tvalid (1'b0), .in1_tready (in_tready[1]), .in1_tdata ('x), .in1_tkeep ('x), .in1_tlast (1'bx), .in1_tuser ('x),
    .in2_tvalid (1'b0), .in2_tready (in_tready[2]), .in2_tdata ('x), .in2_tkeep ('x), .in2_tlast (1'bx), .in2_tuser ('x),
    .in3_tvalid (1'b0), .in3_tready (in_tready[3]), .in3_tdata ('x), .in3_tkeep ('x), .in3_tlast (1'bx), .in3_tuser ('x),
    .ev_valid (ev_valid), .ev_ready (ev_ready), .ev_data (ev_data),
    .ev_credit_valid (ev_credit_valid), .ev_credit_data (ev_credit_data),
    .eg_tvalid (eg_tvalid), .eg_tready (1'b1), .eg_tdata (eg_tdata), .eg_tkeep (eg_tkeep), .eg_tlast (eg_tlast), .eg_tuser (eg_tuser),
    .rf0_valid (rf_valid[0]), .rf0_ready (1'b1), .rf0_data (rf_data[0]),
    .rf1_valid (rf_valid[1]), .rf1_ready (1'b1), .rf1_data (rf_data[1]),
    .rf2_valid (rf_valid[2]), .rf2_ready (1'b1), .rf2_data (rf_data[2]),
    .rf3_valid (rf_valid[3]), .rf3_ready (1'b1), .rf3_data (rf_data[3]),
    .ring_in_valid (1'b0), .ring_in_data ('x), .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data)
  );


  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  integer t_acc;
  task send(input [7:0] pair, input [3:0] kind);
    @(negedge clk);
    ev_data = '0; ev_data[7:0] = pair; ev_data[11:8] = kind; ev_data[47:16] = 32'h1000;
    ev_valid = 1;
    @(posedge clk);
    while (!ev_ready) @(posedge clk);
    t_acc = cycle;
    @(negedge clk) ev_valid = 0;
  endtask
  task wait_credit(input [1:0] lane, input [1:0] kind);
    @(posedge clk);
    while (!(ev_credit_valid[lane] && ev_credit_data[42*lane+8 +: 2] == kind)) @(posedge clk);
  endtask
  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1; ring_rst_n = 1;
    repeat (1500) @(posedge clk);
    send(8'd69, 4'd0);
    wait_credit(1, 2'd1);
    $display("open credit %0d cycles after accept", cycle - t_acc);
    repeat (50) @(posedge clk);
    send(8'd69, 4'd2);
    wait_credit(1, 2'd2);
    $display("close credit %0d cycles after accept", cycle - t_acc);
    $finish;
  end
endmodule
