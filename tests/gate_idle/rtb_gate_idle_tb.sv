// Every coarse clock gate of the slices and the top opens under traffic and stays closed in idle
`timescale 1ns/1ps
module rtb_gate_idle_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Ports
  logic [3:0]   in_tvalid = '0;
  logic [3:0]   in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [63:0]  in_tuser = '0;
  logic         ev_valid = 1'b0;
  logic         ev_ready;
  logic [239:0] ev_data = '0;
  logic [3:0]   ev_credit_valid;
  logic [167:0] ev_credit_data;
  logic         eg_tvalid;
  logic [127:0] eg_tdata;
  logic [15:0]  eg_tkeep;
  logic         eg_tlast;
  logic [63:0]  eg_tuser;
  logic [3:0]   rf_valid;
  logic [127:0] rf_data [4];
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [17:0]  scan_out;

  rtb_top dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .scan_in (18'd0), .scan_out (scan_out),
    .in0_tvalid (in_tvalid[0]), .in0_tready (in_tready[0]), .in0_tdata (in_tdata), .in0_tkeep (in_tkeep), .in0_tlast (in_tlast), .in0_tuser (in_tuser),
    .in1_tvalid (in_tvalid[1]), .in1_tready (in_tready[1]), .in1_tdata (in_tdata), .in1_tkeep (in_tkeep), .in1_tlast (in_tlast), .in1_tuser (in_tuser),
    .in2_tvalid (in_tvalid[2]), .in2_tready (in_tready[2]), .in2_tdata (in_tdata), .in2_tkeep (in_tkeep), .in2_tlast (in_tlast), .in2_tuser (in_tuser),
    .in3_tvalid (in_tvalid[3]), .in3_tready (in_tready[3]), .in3_tdata (in_tdata), .in3_tkeep (in_tkeep), .in3_tlast (in_tlast), .in3_tuser (in_tuser),
    .ev_valid (ev_valid), .ev_ready (ev_ready), .ev_data (ev_data),
    .ev_credit_valid (ev_credit_valid), .ev_credit_data (ev_credit_data),
    .eg_tvalid (eg_tvalid), .eg_tready (1'b1), .eg_tdata (eg_tdata), .eg_tkeep (eg_tkeep), .eg_tlast (eg_tlast), .eg_tuser (eg_tuser),
    .rf0_valid (rf_valid[0]), .rf0_ready (1'b1), .rf0_data (rf_data[0]),
    .rf1_valid (rf_valid[1]), .rf1_ready (1'b1), .rf1_data (rf_data[1]),
    .rf2_valid (rf_valid[2]), .rf2_ready (1'b1), .rf2_data (rf_data[2]),
    .rf3_valid (rf_valid[3]), .rf3_ready (1'b1), .rf3_data (rf_data[3]),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data)
  );

  // Gated clocks, nine units a slice and six gates at the top
  `define RTB_SLICE_GATES(s) {s.u_ingress.u_gate.gated_clk, s.u_ring.u_gate.gated_clk, s.u_desc.u_gate.gated_clk, \
    s.u_alloc.u_gate.gated_clk, s.u_updater.u_gate.gated_clk, s.u_release.u_gate.gated_clk, \
    s.u_retransmit.u_gate.gated_clk, s.u_arm.u_gate.gated_clk, s.u_regs.u_gate.gated_clk}

  localparam int SLICE_GATES = 9;
  localparam int GATES = 4 * SLICE_GATES + 6;
  localparam int WHEEL_FIRST = 4 * SLICE_GATES + 3;

  wire [GATES-1:0] gated;
  assign gated[8:0] = `RTB_SLICE_GATES(dut.u_slice0);
  assign gated[17:9] = `RTB_SLICE_GATES(dut.u_slice1);
  assign gated[26:18] = `RTB_SLICE_GATES(dut.u_slice2);
  assign gated[35:27] = `RTB_SLICE_GATES(dut.u_slice3);
  assign gated[36] = dut.u_dispatch.u_gate.gated_clk;
  assign gated[37] = dut.u_egress.u_gate.gated_clk;
  assign gated[38] = dut.u_regs.u_gate.gated_clk;
  assign gated[39] = dut.u_wheel.u_restart_gate.gated_clk;
  assign gated[40] = dut.u_wheel.u_sweep_gate.gated_clk;
  assign gated[41] = dut.u_wheel.u_gate.gated_clk;

  string gate_name [GATES];

  initial begin
    string units [SLICE_GATES];
    units = '{"u_ingress", "u_ring", "u_desc", "u_alloc", "u_updater", "u_release", "u_retransmit", "u_arm", "u_regs"};
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < SLICE_GATES; i++) gate_name[k * SLICE_GATES + i] = $sformatf("u_slice%0d.%s.u_gate", k, units[SLICE_GATES - 1 - i]);
    gate_name[36] = "u_dispatch.u_gate";
    gate_name[37] = "u_egress.u_gate";
    gate_name[38] = "u_regs.u_gate";
    gate_name[39] = "u_wheel.u_restart_gate";
    gate_name[40] = "u_wheel.u_sweep_gate";
    gate_name[41] = "u_wheel.u_gate";
  end

  // Edge counts in the traffic phase, from the end of the reset sweep, and
  // in the idle window
  bit counting = 1'b0;
  int edges [GATES];

  for (genvar g = 0; g < GATES; g++) begin : g_count
    always @(posedge gated[g]) if (counting) edges[g]++;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int failures = 0;

  function automatic void fail(string msg);
    $display("GATE FAIL %s", msg);
    failures++;
  endfunction

  // Stop when a wait runs past its limit
  task automatic check_time(int start, int limit, string what);
    if (cycle - start > limit) begin
      fail($sformatf("no %s within %0d cycles", what, limit));
      $finish;
    end
  endtask

  // Link events
  task automatic send_event(int pair, int kind, bit [3:0] flags, bit [31:0] ack);
    @(negedge clk);
    ev_data = '0;
    ev_data[7:0] = 8'(pair);
    ev_data[11:8] = 4'(kind);
    ev_data[15:12] = flags;
    ev_data[47:16] = ack;
    ev_valid = 1'b1;
    @(posedge clk);
    while (!ev_ready) @(posedge clk);
    @(negedge clk) ev_valid = 1'b0;
  endtask

  // One packet of full beats on its slice's port
  task automatic send_packet(int pair, bit [31:0] seq, int beats);
    int k;
    k = pair / 64;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      in_tvalid[k] = 1'b1;
      in_tdata = {4{32'(pair * 256 + b)}};
      in_tkeep = '1;
      in_tlast = (b == beats - 1);
      in_tuser = {24'(pair), seq, 8'(pair)};
      @(posedge clk);
      while (!in_tready[k]) @(posedge clk);
    end
    @(negedge clk) in_tvalid[k] = 1'b0;
  endtask

  // Credits and replays seen, per slice
  bit [3:0] open_seen = '0;
  bit [3:0] release_seen = '0;
  bit [3:0] replay_seen = '0;
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ev_credit_valid[k] && ev_credit_data[42 * k + 8 +: 2] == 2'd1) open_seen[k] <= 1'b1;
      if (ev_credit_valid[k] && ev_credit_data[42 * k + 8 +: 2] == 2'd0) release_seen[k] <= 1'b1;
      if (rf_valid[k]) replay_seen[k] <= 1'b1;
    end
    if (eg_tvalid && eg_tuser[63]) replay_seen[eg_tuser[7:6]] <= 1'b1;
  end

  // Ring read of ID, answered by node 0x2A
  logic id_read = 1'b0;

  always @(posedge ring_clk)
    if (ring_out_valid && ring_out_data[62] && ring_out_data[55:48] == 8'h2A && !ring_out_data[63]) id_read <= 1'b1;

  task automatic read_id();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, 1'b0, 5'd1, 8'h2A, 16'h0000, 32'h0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  localparam bit [31:0] SEQ = 32'h1000_0000;
  localparam int BEATS = 3;
  localparam int SETTLE = 200;
  localparam int IDLE_CYCLES = 4096;
  // A tick every 4,096 cycles, and a sweep stays under 520 of them
  localparam int SWEEP_MAX = 520;

  initial begin
    int start;
    repeat (20) @(posedge clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (!ev_ready) begin
      @(posedge clk);
      check_time(start, 300, "ev_ready after the reset sweep");
    end
    repeat (50) @(posedge clk);
    counting = 1'b1;

    // Traffic through every unit: open, store, replay, release and a register read
    for (int k = 0; k < 4; k++) send_event(k * 64 + 5, 0, 4'b0000, SEQ);
    start = cycle;
    while (open_seen != 4'b1111) begin
      @(posedge clk);
      check_time(start, 100, "open credit on every lane");
    end
    for (int k = 0; k < 4; k++) send_packet(k * 64 + 5, SEQ, BEATS);
    repeat (20) @(posedge clk);
    for (int k = 0; k < 4; k++) send_event(k * 64 + 5, 1, 4'b1000, SEQ);
    start = cycle;
    while (replay_seen != 4'b1111) begin
      @(posedge clk);
      check_time(start, 2000, "replay from every slice");
    end
    for (int k = 0; k < 4; k++) send_event(k * 64 + 5, 1, 4'b0000, SEQ + 16 * BEATS);
    start = cycle;
    while (release_seen != 4'b1111) begin
      @(posedge clk);
      check_time(start, 100, "release credit on every lane");
    end
    read_id();
    start = cycle;
    while (!id_read) begin
      @(posedge clk);
      check_time(start, 200, "response to the ID read");
    end

    // The wheel's sweep and macro gates open only in sweeps, judged below
    counting = 1'b0;
    foreach (edges[g])
      if (edges[g] == 0 && g <= WHEEL_FIRST) fail($sformatf("%s never opened during traffic", gate_name[g]));

    // Idle window, one tick long so that it holds exactly one quiet sweep
    repeat (SETTLE) @(posedge clk);
    foreach (edges[g]) edges[g] = 0;
    counting = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    counting = 1'b0;
    foreach (edges[g]) begin
      $display("GATE %-28s %5d edges in %0d idle cycles", gate_name[g], edges[g], IDLE_CYCLES);
      if (g < WHEEL_FIRST && edges[g] != 0)
        fail($sformatf("%s passed %0d clock edges in %0d idle cycles, expected none", gate_name[g], edges[g], IDLE_CYCLES));
      if (g >= WHEEL_FIRST && edges[g] > SWEEP_MAX)
        fail($sformatf("%s passed %0d clock edges in %0d idle cycles, more than one sweep of %0d", gate_name[g], edges[g], IDLE_CYCLES, SWEEP_MAX));
      if (g > WHEEL_FIRST && edges[g] == 0)
        fail($sformatf("%s passed no clock edge in %0d idle cycles, which must hold a sweep", gate_name[g], IDLE_CYCLES));
    end

    if (failures == 0) $display("GATE PASS: %0d gates open under traffic and closed in %0d idle cycles", GATES, IDLE_CYCLES);
    $finish;
  end

endmodule
