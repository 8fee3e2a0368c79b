// Woolpack-RTB: four retransmission buffer slices and the shared hub.
// The hub registers the event link, dispatches each event to its pair's
// slice, returns the slices' credits, merges their replay streams onto
// egress, keeps the per-pair retransmission timers and bridges the register
// ring into the core clock domain.
module rtb_top
  import rtb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [17:0]   scan_in,
  output logic [17:0]   scan_out,

  // Ingress, one port a slice
  input  logic          in0_tvalid,
  output logic          in0_tready,
  input  logic [127:0]  in0_tdata,
  input  logic [15:0]   in0_tkeep,
  input  logic          in0_tlast,
  input  logic [63:0]   in0_tuser,
  input  logic          in1_tvalid,
  output logic          in1_tready,
  input  logic [127:0]  in1_tdata,
  input  logic [15:0]   in1_tkeep,
  input  logic          in1_tlast,
  input  logic [63:0]   in1_tuser,
  input  logic          in2_tvalid,
  output logic          in2_tready,
  input  logic [127:0]  in2_tdata,
  input  logic [15:0]   in2_tkeep,
  input  logic          in2_tlast,
  input  logic [63:0]   in2_tuser,
  input  logic          in3_tvalid,
  output logic          in3_tready,
  input  logic [127:0]  in3_tdata,
  input  logic [15:0]   in3_tkeep,
  input  logic          in3_tlast,
  input  logic [63:0]   in3_tuser,

  // Event link and credits
  input  logic          ev_valid,
  output logic          ev_ready,
  input  logic [239:0]  ev_data,
  output logic [3:0]    ev_credit_valid,
  output logic [167:0]  ev_credit_data,

  // Egress
  output logic          eg_tvalid,
  input  logic          eg_tready,
  output logic [127:0]  eg_tdata,
  output logic [15:0]   eg_tkeep,
  output logic          eg_tlast,
  output logic [63:0]   eg_tuser,

  // Refetch, one port a slice
  output logic          rf0_valid,
  input  logic          rf0_ready,
  output logic [127:0]  rf0_data,
  output logic          rf1_valid,
  input  logic          rf1_ready,
  output logic [127:0]  rf1_data,
  output logic          rf2_valid,
  input  logic          rf2_ready,
  output logic [127:0]  rf2_data,
  output logic          rf3_valid,
  input  logic          rf3_ready,
  output logic [127:0]  rf3_data,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data
);

  // Top scan chains are stitched in the layout
  assign scan_out[17:16] = 2'b00;

  // Resets and sweep
  logic       core_rst;
  logic       ring_rst;
  logic       sweep;
  logic       core_ready;
  logic [3:0] slice_rst_n;

  rtb_reset_ctrl u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_rst    (core_rst),
    .ring_rst    (ring_rst),
    .sweep       (sweep),
    .core_ready  (core_ready),
    .slice_rst_n (slice_rst_n)
  );

  // Slice-side buses, index k is slice k
  logic [3:0]           s_in_tvalid;
  logic [3:0]           s_in_tready;
  logic [127:0]         s_in_tdata [4];
  logic [15:0]          s_in_tkeep [4];
  logic [3:0]           s_in_tlast;
  logic [63:0]          s_in_tuser [4];
  logic [3:0]           s_rf_valid;
  logic [3:0]           s_rf_ready;
  logic [127:0]         s_rf_data [4];
  logic [3:0]           s_ev_valid;
  logic [EV_BITS-1:0]   s_ev_data [4];
  logic [3:0]           s_crd_valid;
  logic [CRD_BITS-1:0]  s_crd_data [4];
  logic [3:0]           s_rpl_valid;
  logic [3:0]           s_rpl_ready;
  logic [127:0]         s_rpl_data [4];
  logic [15:0]          s_rpl_keep [4];
  logic [3:0]           s_rpl_last;
  logic [63:0]          s_rpl_user [4];
  logic [3:0]           s_rpl_sent;
  logic [3:0]           s_tmr_valid;
  logic [5:0]           s_tmr_pair [4];
  logic [3:0]           s_reg_valid;
  logic                 s_reg_write;
  logic [2:0]           s_reg_addr;
  logic [31:0]          s_reg_rdata [4];

  // Ingress and refetch pass straight through
  assign s_in_tvalid = {in3_tvalid, in2_tvalid, in1_tvalid, in0_tvalid};
  assign s_in_tdata[0] = in0_tdata;
  assign s_in_tdata[1] = in1_tdata;
  assign s_in_tdata[2] = in2_tdata;
  assign s_in_tdata[3] = in3_tdata;
  assign s_in_tkeep[0] = in0_tkeep;
  assign s_in_tkeep[1] = in1_tkeep;
  assign s_in_tkeep[2] = in2_tkeep;
  assign s_in_tkeep[3] = in3_tkeep;
  assign s_in_tlast = {in3_tlast, in2_tlast, in1_tlast, in0_tlast};
  assign s_in_tuser[0] = in0_tuser;
  assign s_in_tuser[1] = in1_tuser;
  assign s_in_tuser[2] = in2_tuser;
  assign s_in_tuser[3] = in3_tuser;
  assign in0_tready = s_in_tready[0];
  assign in1_tready = s_in_tready[1];
  assign in2_tready = s_in_tready[2];
  assign in3_tready = s_in_tready[3];
  assign rf0_valid = s_rf_valid[0];
  assign rf1_valid = s_rf_valid[1];
  assign rf2_valid = s_rf_valid[2];
  assign rf3_valid = s_rf_valid[3];
  assign rf0_data = s_rf_data[0];
  assign rf1_data = s_rf_data[1];
  assign rf2_data = s_rf_data[2];
  assign rf3_data = s_rf_data[3];
  assign s_rf_ready = {rf3_ready, rf2_ready, rf1_ready, rf0_ready};

  // Slices. Their registers are counters that a write clears, so they
  // never read reg_wdata, which is tied low here rather than run from the
  // hub to all four slices across the channel.
  rtb_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .slice_id  (2'd0),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .in_tvalid (s_in_tvalid[0]),
    .in_tready (s_in_tready[0]),
    .in_tdata  (s_in_tdata[0]),
    .in_tkeep  (s_in_tkeep[0]),
    .in_tlast  (s_in_tlast[0]),
    .in_tuser  (s_in_tuser[0]),
    .rf_valid  (s_rf_valid[0]),
    .rf_ready  (s_rf_ready[0]),
    .rf_data   (s_rf_data[0]),
    .ev_valid  (s_ev_valid[0]),
    .ev_data   (s_ev_data[0]),
    .crd_valid (s_crd_valid[0]),
    .crd_data  (s_crd_data[0]),
    .rpl_valid (s_rpl_valid[0]),
    .rpl_ready (s_rpl_ready[0]),
    .rpl_data  (s_rpl_data[0]),
    .rpl_keep  (s_rpl_keep[0]),
    .rpl_last  (s_rpl_last[0]),
    .rpl_user  (s_rpl_user[0]),
    .rpl_sent  (s_rpl_sent[0]),
    .tmr_valid (s_tmr_valid[0]),
    .tmr_pair  (s_tmr_pair[0]),
    .reg_valid (s_reg_valid[0]),
    .reg_write (s_reg_write),
    .reg_addr  (s_reg_addr),
    .reg_wdata (32'd0),
    .reg_rdata (s_reg_rdata[0])
  );

  rtb_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .slice_id  (2'd1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .in_tvalid (s_in_tvalid[1]),
    .in_tready (s_in_tready[1]),
    .in_tdata  (s_in_tdata[1]),
    .in_tkeep  (s_in_tkeep[1]),
    .in_tlast  (s_in_tlast[1]),
    .in_tuser  (s_in_tuser[1]),
    .rf_valid  (s_rf_valid[1]),
    .rf_ready  (s_rf_ready[1]),
    .rf_data   (s_rf_data[1]),
    .ev_valid  (s_ev_valid[1]),
    .ev_data   (s_ev_data[1]),
    .crd_valid (s_crd_valid[1]),
    .crd_data  (s_crd_data[1]),
    .rpl_valid (s_rpl_valid[1]),
    .rpl_ready (s_rpl_ready[1]),
    .rpl_data  (s_rpl_data[1]),
    .rpl_keep  (s_rpl_keep[1]),
    .rpl_last  (s_rpl_last[1]),
    .rpl_user  (s_rpl_user[1]),
    .rpl_sent  (s_rpl_sent[1]),
    .tmr_valid (s_tmr_valid[1]),
    .tmr_pair  (s_tmr_pair[1]),
    .reg_valid (s_reg_valid[1]),
    .reg_write (s_reg_write),
    .reg_addr  (s_reg_addr),
    .reg_wdata (32'd0),
    .reg_rdata (s_reg_rdata[1])
  );

  rtb_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .slice_id  (2'd2),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .in_tvalid (s_in_tvalid[2]),
    .in_tready (s_in_tready[2]),
    .in_tdata  (s_in_tdata[2]),
    .in_tkeep  (s_in_tkeep[2]),
    .in_tlast  (s_in_tlast[2]),
    .in_tuser  (s_in_tuser[2]),
    .rf_valid  (s_rf_valid[2]),
    .rf_ready  (s_rf_ready[2]),
    .rf_data   (s_rf_data[2]),
    .ev_valid  (s_ev_valid[2]),
    .ev_data   (s_ev_data[2]),
    .crd_valid (s_crd_valid[2]),
    .crd_data  (s_crd_data[2]),
    .rpl_valid (s_rpl_valid[2]),
    .rpl_ready (s_rpl_ready[2]),
    .rpl_data  (s_rpl_data[2]),
    .rpl_keep  (s_rpl_keep[2]),
    .rpl_last  (s_rpl_last[2]),
    .rpl_user  (s_rpl_user[2]),
    .rpl_sent  (s_rpl_sent[2]),
    .tmr_valid (s_tmr_valid[2]),
    .tmr_pair  (s_tmr_pair[2]),
    .reg_valid (s_reg_valid[2]),
    .reg_write (s_reg_write),
    .reg_addr  (s_reg_addr),
    .reg_wdata (32'd0),
    .reg_rdata (s_reg_rdata[2])
  );

  rtb_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .slice_id  (2'd3),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .in_tvalid (s_in_tvalid[3]),
    .in_tready (s_in_tready[3]),
    .in_tdata  (s_in_tdata[3]),
    .in_tkeep  (s_in_tkeep[3]),
    .in_tlast  (s_in_tlast[3]),
    .in_tuser  (s_in_tuser[3]),
    .rf_valid  (s_rf_valid[3]),
    .rf_ready  (s_rf_ready[3]),
    .rf_data   (s_rf_data[3]),
    .ev_valid  (s_ev_valid[3]),
    .ev_data   (s_ev_data[3]),
    .crd_valid (s_crd_valid[3]),
    .crd_data  (s_crd_data[3]),
    .rpl_valid (s_rpl_valid[3]),
    .rpl_ready (s_rpl_ready[3]),
    .rpl_data  (s_rpl_data[3]),
    .rpl_keep  (s_rpl_keep[3]),
    .rpl_last  (s_rpl_last[3]),
    .rpl_user  (s_rpl_user[3]),
    .rpl_sent  (s_rpl_sent[3]),
    .tmr_valid (s_tmr_valid[3]),
    .tmr_pair  (s_tmr_pair[3]),
    .reg_valid (s_reg_valid[3]),
    .reg_write (s_reg_write),
    .reg_addr  (s_reg_addr),
    .reg_wdata (32'd0),
    .reg_rdata (s_reg_rdata[3])
  );

  // Timer wheel
  logic        exp_valid;
  logic [7:0]  exp_pair;
  logic        exp_ready;
  logic [15:0] rto_ticks;
  logic        cnt_expiry;
  logic        exp_soon;

  rtb_timer_wheel u_wheel (
    .clk        (clk),
    .rst        (core_rst),
    .sweep      (sweep),
    .scan_en    (scan_en),
    .tmr_valid  (s_tmr_valid),
    .tmr_pair   (s_tmr_pair),
    .rto_ticks  (rto_ticks),
    .exp_valid  (exp_valid),
    .exp_pair   (exp_pair),
    .exp_ready  (exp_ready),
    .exp_soon   (exp_soon),
    .cnt_expiry (cnt_expiry)
  );

  // Event dispatch and credit return
  rtb_dispatcher u_dispatch (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_data         (ev_data),
    .exp_valid       (exp_valid),
    .exp_pair        (exp_pair),
    .exp_ready       (exp_ready),
    .exp_soon        (exp_soon),
    .s_ev_valid      (s_ev_valid),
    .s_ev_data       (s_ev_data),
    .s_crd_valid     (s_crd_valid),
    .s_crd_data      (s_crd_data),
    .ev_credit_valid (ev_credit_valid),
    .ev_credit_data  (ev_credit_data)
  );

  // Egress replay arbiter
  rtb_egress_arb u_egress (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .s_rpl_valid (s_rpl_valid),
    .s_rpl_ready (s_rpl_ready),
    .s_rpl_data  (s_rpl_data),
    .s_rpl_keep  (s_rpl_keep),
    .s_rpl_last  (s_rpl_last),
    .s_rpl_user  (s_rpl_user),
    .s_rpl_sent  (s_rpl_sent),
    .eg_tvalid   (eg_tvalid),
    .eg_tready   (eg_tready),
    .eg_tdata    (eg_tdata),
    .eg_tkeep    (eg_tkeep),
    .eg_tlast    (eg_tlast),
    .eg_tuser    (eg_tuser)
  );

  // Register ring node and core-side register access
  logic        creq_valid;
  logic        creq_write;
  logic [15:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        cresp_valid;
  logic        cresp_error;
  logic [31:0] cresp_rdata;

  rtb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_rst       (core_rst),
    .core_ready     (core_ready),
    .creq_valid     (creq_valid),
    .creq_write     (creq_write),
    .creq_addr      (creq_addr),
    .creq_wdata     (creq_wdata),
    .cresp_valid    (cresp_valid),
    .cresp_error    (cresp_error),
    .cresp_rdata    (cresp_rdata)
  );

  rtb_top_regs u_regs (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .creq_valid  (creq_valid),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .cresp_valid (cresp_valid),
    .cresp_error (cresp_error),
    .cresp_rdata (cresp_rdata),
    .rto_ticks   (rto_ticks),
    .cnt_expiry  (cnt_expiry),
    .exp_valid   (exp_valid),
    .s_reg_valid (s_reg_valid),
    .s_reg_write (s_reg_write),
    .s_reg_addr  (s_reg_addr),
    .s_reg_rdata (s_reg_rdata)
  );

endmodule
