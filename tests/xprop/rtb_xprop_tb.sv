// Four-state check that no control output is unknown once the resets have acted
`timescale 1ns/1ps
module rtb_xprop_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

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
    .ev_valid (1'b0), .ev_ready (ev_ready), .ev_data ('x),
    .ev_credit_valid (ev_credit_valid), .ev_credit_data (ev_credit_data),
    .eg_tvalid (eg_tvalid), .eg_tready (1'b1), .eg_tdata (eg_tdata), .eg_tkeep (eg_tkeep), .eg_tlast (eg_tlast), .eg_tuser (eg_tuser),
    .rf0_valid (rf_valid[0]), .rf0_ready (1'b1), .rf0_data (rf_data[0]),
    .rf1_valid (rf_valid[1]), .rf1_ready (1'b1), .rf1_data (rf_data[1]),
    .rf2_valid (rf_valid[2]), .rf2_ready (1'b1), .rf2_data (rf_data[2]),
    .rf3_valid (rf_valid[3]), .rf3_ready (1'b1), .rf3_data (rf_data[3]),
    .ring_in_valid (1'b0), .ring_in_data ('x), .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data)
  );

  // Control outputs, judged from the end of the reset sweep on
  logic [14:0] control;
  assign control = {in_tready, ev_ready, ev_credit_valid, eg_tvalid, rf_valid, ring_out_valid};

  integer cycle = 0;
  integer unknown = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 300 && cycle < 2000 && (^control) === 1'bx) begin
      unknown <= unknown + 1;
      if (unknown < 5) begin
        $display("XPROP unknown control output at cycle %0d: %b", cycle, control);
      end
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2000) @(posedge clk);
    if (unknown == 0) begin
      $display("XPROP PASS: no control output unknown after reset");
    end else begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
