`timescale 1ps/1ps

// Self-checking top-level testbench of rtb_top, one scenario per run (+test=<name>)
module rtb_tb;
  import rtb_model_pkg::*;

  // Clocks
  real period_ns;
  int  clk_high_ps;
  int  clk_low_ps;
  bit  clk;
  bit  ring_clk;
  bit  running = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    while (running) begin
      #(clk_low_ps) clk = 1;
      #(clk_high_ps) clk = 0;
    end
  end

  initial begin
    while (running) begin
      #5000 ring_clk = 1;
      #5000 ring_clk = 0;
    end
  end

  // DUT ports
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic [3:0]   in_tvalid = '0;
  logic [3:0]   in_tlast = '0;
  wire  [3:0]   in_tready;
  logic [127:0] in_tdata [4];
  logic [15:0]  in_tkeep [4];
  logic [63:0]  in_tuser [4];
  logic         ev_valid = 0;
  wire          ev_ready;
  logic [239:0] ev_data = '0;
  wire  [3:0]   ev_credit_valid;
  wire  [167:0] ev_credit_data;
  wire          eg_tvalid;
  logic         eg_tready = 0;
  wire  [127:0] eg_tdata;
  wire  [15:0]  eg_tkeep;
  wire          eg_tlast;
  wire  [63:0]  eg_tuser;
  wire  [3:0]   rf_valid;
  logic [3:0]   rf_ready = '0;
  wire  [127:0] rf_data [4];
  logic         ring_in_valid = 0;
  logic [63:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  wire  [17:0]  scan_out;

  initial begin
    for (int k = 0; k < 4; k++) begin
      in_tdata[k] = '0;
      in_tkeep[k] = '0;
      in_tuser[k] = '0;
    end
  end

  rtb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (18'd0),
    .scan_out        (scan_out),
    .in0_tvalid      (in_tvalid[0]),
    .in0_tready      (in_tready[0]),
    .in0_tdata       (in_tdata[0]),
    .in0_tkeep       (in_tkeep[0]),
    .in0_tlast       (in_tlast[0]),
    .in0_tuser       (in_tuser[0]),
    .in1_tvalid      (in_tvalid[1]),
    .in1_tready      (in_tready[1]),
    .in1_tdata       (in_tdata[1]),
    .in1_tkeep       (in_tkeep[1]),
    .in1_tlast       (in_tlast[1]),
    .in1_tuser       (in_tuser[1]),
    .in2_tvalid      (in_tvalid[2]),
    .in2_tready      (in_tready[2]),
    .in2_tdata       (in_tdata[2]),
    .in2_tkeep       (in_tkeep[2]),
    .in2_tlast       (in_tlast[2]),
    .in2_tuser       (in_tuser[2]),
    .in3_tvalid      (in_tvalid[3]),
    .in3_tready      (in_tready[3]),
    .in3_tdata       (in_tdata[3]),
    .in3_tkeep       (in_tkeep[3]),
    .in3_tlast       (in_tlast[3]),
    .in3_tuser       (in_tuser[3]),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_data         (ev_data),
    .ev_credit_valid (ev_credit_valid),
    .ev_credit_data  (ev_credit_data),
    .eg_tvalid       (eg_tvalid),
    .eg_tready       (eg_tready),
    .eg_tdata        (eg_tdata),
    .eg_tkeep        (eg_tkeep),
    .eg_tlast        (eg_tlast),
    .eg_tuser        (eg_tuser),
    .rf0_valid       (rf_valid[0]),
    .rf0_ready       (rf_ready[0]),
    .rf0_data        (rf_data[0]),
    .rf1_valid       (rf_valid[1]),
    .rf1_ready       (rf_ready[1]),
    .rf1_data        (rf_data[1]),
    .rf2_valid       (rf_valid[2]),
    .rf2_ready       (rf_ready[2]),
    .rf2_data        (rf_data[2]),
    .rf3_valid       (rf_valid[3]),
    .rf3_ready       (rf_ready[3]),
    .rf3_data        (rf_data[3]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // The includes are named from the project root, where the bench is built
  `define RTB_TB_BODY
  `include "tb/rtb_tb_drivers.svh"
  `include "tb/rtb_tb_checks.svh"
  `include "tb/rtb_tb_tests.svh"
  `include "tb/rtb_tb_tests_more.svh"
  `include "tb/rtb_tb_tests_rate.svh"
  `include "tb/rtb_tb_tests_close.svh"
  `undef RTB_TB_BODY

  // Resets
  task automatic core_reset_pulse(int low_cycles);
    if (low_cycles < RESET_MIN_LOW) bench_fail($sformatf("bench: core reset of %0d cycles", low_cycles));
    @(negedge clk);
    rst_n = 0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
  endtask

  // Wait until the sweep after the last core reset is over
  task automatic wait_sweep();
    while (!(rst_n && sweep_done && hi_count > SWEEP_MAX + 1)) @(tick);
  endtask

  // The ring node learns of the end of the sweep through a synchroniser. A
  // request sent from here arrives late enough to be served.
  task automatic wait_ring_ready();
    wait_sweep();
    while (ring_after_sweep < SWEEP_RING_SYNC) @(ring_tick);
  endtask

  task automatic power_on();
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ring_ready();
  endtask

  // Orderly end of a run: no $finish, the clocks stop and the run ends
  task automatic finish_run();
    stop_traffic();
    eg_mode = EGM_ALWAYS;
    for (int k = 0; k < 4; k++) rf_permille[k] = 1000;
    wait_quiet(64, 60000);
    m.final_check(cyc);
    $display("NOTE refetch near bit judged %0d times, either value taken %0d times", m.near_judged, m.near_open);
    ring_settle();
    $display("BENCH PASS");
    running = 0;
  endtask

  // Run selection
  string test_name;

  initial begin
    bit [63:0] seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    m = new();
    // +close_act=<n> moves the cycle in which a close reaches ingress, for diagnosis only
    void'($value$plusargs("close_act=%d", m.close_act));
    rng = new(seed ^ {32'h0, str_hash(test_name)});
    engine_init();
    power_on();
    case (test_name)
      "workload":      test_workload();
      "same_pair":     test_same_pair();
      "eg_stall":      test_eg_stall();
      "short_pkt":     begin test_rate(); test_rate_four(); test_short_packets(); end
      "timer":         test_timer_bound();
      "reuse":         test_reuse_holes();
      "reopen":        test_reopen();
      "core_rst":      test_core_reset();
      "ring_rst":      test_ring_reset();
      "idle":          test_idle_wake();
      "regs":          test_registers();
      "wrap":          test_ring_wrap();
      "close_egress":  close_held_egress();
      "close_reopen":  close_held_reopen();
      "close_refetch": close_held_refetch();
      "close_job":     close_behind_job();
      "close_drain":   close_after_drain();
      "expiry_idle":   expiry_once();
      "rate":          test_rate();
      "rate_four":     test_rate_four();
      default:         bench_fail($sformatf("unknown test name %s", test_name));
    endcase
    finish_run();
  end

endmodule
