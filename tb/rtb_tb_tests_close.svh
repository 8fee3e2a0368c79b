// Scenarios around a close that meets a replay held in the block, and an idle pair's timer.
// The reopen and register runs call them, and each also runs alone under its own test name.
// Compiled only where rtb_tb includes it, so the file may also be listed as a source
`ifdef RTB_TB_BODY

  // Close rule at the pins. Once a watched pair's close credit has left, no
  // first beat of the pair may transfer on egress and no whole-packet
  // refetch request of the pair may transfer, until the test lets go.
  bit     close_watch_on [256];
  longint close_watch_from [256];
  int     close_early_starts [256];
  bit     close_monitor_on;

  function automatic void close_rule_check(int p, string what, bit [31:0] seq);
    if (!close_watch_on[p]) return;
    if (close_credit_cycle[p] > close_watch_from[p])
      bench_fail($sformatf("pair %0d: %s of seq 0x%08h in cycle %0d, not before its close credit in cycle %0d",
                           p, what, seq, cyc, close_credit_cycle[p]));
    close_early_starts[p]++;
  endfunction

  task automatic close_rule_monitor();
    close_monitor_on = 1;
    while (running) begin
      @(tick);
      if (eg_tvalid && eg_tready && eg_tuser[63])
        close_rule_check(int'(eg_tuser[7:0]), "first beat on egress", eg_tuser[39:8]);
      for (int k = 0; k < 4; k++)
        if (rf_valid[k] && rf_ready[k] && !rf_data[k][118])
          close_rule_check(int'(rf_data[k][7:0]), "refetch request", rf_data[k][39:8]);
    end
  endtask

  task automatic start_close_monitor();
    if (!close_monitor_on) begin
      fork
        close_rule_monitor();
      join_none
    end
  endtask

  // Pair opened at 0x1000 with four packets of 32 bytes
  task automatic open_four(int p);
    if (p_state[p] != PS_CLOSED) close_pair(p);
    p_nxt[p] = 32'h0000_1000;
    open_pair(p);
    for (int j = 0; j < 4; j++) queue_packet(p, 2, 16);
    wait_packets(p);
  endtask

  // A retransmit request whose first hole covers the four packets, and the
  // pair's close 100 cycles later. We then wait for the close credit with
  // the stalled port still stalled, 300 cycles at most, and 50 more.
  task automatic request_then_close(int p);
    longint c0;
    send_ack(p, 32'h0000_1000, 4'b1001, {128'h0, blk(32'h0000_10C8, 32'h0000_112C)});
    wait_events_sent();
    cycles(99);
    close_watch_from[p] = cyc;
    close_watch_on[p] = 1;
    close_early_starts[p] = 0;
    send_close(p);
    wait_events_sent();
    c0 = cyc;
    while (p_state[p] != PS_CLOSED && cyc < c0 + 300) @(tick);
    if (p_state[p] == PS_CLOSED)
      $display("NOTE pair %0d: close credit %0d cycles after the close, with the port stalled", p, cyc - c0);
    else
      $display("NOTE pair %0d: no close credit in %0d cycles with the port stalled", p, cyc - c0);
    cycles(50);
  endtask

  // Close while the pair's replay is held on a stalled egress port
  task automatic close_held_egress();
    int a;
    a = 64 + 5;
    start_close_monitor();
    open_four(a);
    eg_mode = EGM_RANDOM;
    eg_permille = 0;
    request_then_close(a);
    eg_mode = EGM_ALWAYS;
    wait_state(a, PS_CLOSED, 2000);
    wait_quiet(32, 5000);
    $display("NOTE pair %0d: %0d packets began on egress before the close credit", a, close_early_starts[a]);
    close_watch_on[a] = 0;
    check_counters();
  endtask

  // The same with a reopen at the same sequence number after the close
  // credit, and four new packets stored before egress runs again. Their
  // bytes differ from the old connection's, so the model sees a stale beat.
  task automatic close_held_reopen();
    int b;
    b = 2 * 64 + 9;
    start_close_monitor();
    open_four(b);
    eg_mode = EGM_RANDOM;
    eg_permille = 0;
    request_then_close(b);
    if (p_state[b] != PS_CLOSED) begin
      eg_mode = EGM_ALWAYS;
      wait_state(b, PS_CLOSED, 2000);
      eg_mode = EGM_RANDOM;
    end
    open_four(b);
    cycles(20);
    eg_mode = EGM_ALWAYS;
    wait_quiet(32, 5000);
    $display("NOTE pair %0d: %0d packets began on egress before the close credit", b, close_early_starts[b]);
    close_watch_on[b] = 0;
    ack_all(b);
    wait_quiet(32, 5000);
    check_counters();
  endtask

  // Close while the pair's first refetch request is held with rf_ready
  // low. Another pair of the slice writes 640 lines first, so the four
  // packets have left the ring.
  task automatic close_held_refetch();
    int a;
    int q;
    int k;
    k = 1;
    a = k * 64 + 5;
    q = k * 64 + 6;
    start_close_monitor();

    open_four(a);
    if (p_state[q] == PS_CLOSED) open_pair(q);
    for (int j = 0; j < 8; j++) queue_packet(q, 80, 16);
    wait_packets(q);
    ack_all(q);
    rf_permille[k] = 0;
    request_then_close(a);
    rf_permille[k] = 1000;
    wait_state(a, PS_CLOSED, 2000);
    wait_quiet(32, 5000);
    $display("NOTE pair %0d: %0d refetch requests transferred before the close credit", a, close_early_starts[a]);
    close_watch_on[a] = 0;
    check_counters();
  endtask

  // Pair opened at 0x1000 with n packets of the given beats
  task automatic open_with(int p, int n, int beats);
    if (p_state[p] != PS_CLOSED) close_pair(p);
    p_nxt[p] = 32'h0000_1000;
    open_pair(p);
    for (int j = 0; j < n; j++) queue_packet(p, beats, 16);
    wait_packets(p);
  endtask

  // Replay request whose first hole covers every packet of the pair
  function automatic void request_all(int p);
    send_ack(p, p_acked[p], 4'b1001, {128'h0, blk(p_nxt[p] + 32'h48, p_nxt[p] + 32'hAC)});
  endfunction

  // Close of a pair whose replay job has started and read nothing, because
  // the replay FIFO and the egress arbiter are full of another pair's beats.
  // Only the job then holds the pair. That happens only when the first
  // pair's replay exactly fills what the slice holds with egress stalled, so
  // we try 5 to 11 one-beat packets.
  task automatic close_behind_job();
    int     a;
    int     b;
    longint c0;
    a = 20;
    b = 21;
    start_close_monitor();
    for (int n = 5; n <= 11; n++) begin
      open_with(a, n, 1);
      open_with(b, 1, 2);

      // both replays parked behind a stalled port
      eg_mode = EGM_RANDOM;
      eg_permille = 0;
      request_all(a);
      wait_events_sent();
      cycles(12 * n + 40);
      request_all(b);
      wait_events_sent();
      cycles(40);

      // close, then 100 cycles before egress runs again
      close_watch_from[b] = cyc;
      close_watch_on[b] = 1;
      close_early_starts[b] = 0;
      send_close(b);
      wait_events_sent();
      c0 = cyc;
      cycles(100);
      if (p_state[b] == PS_CLOSED)
        $display("NOTE pair %0d behind %0d beats of pair %0d: close credit %0d cycles after the close, with the port stalled",
                 b, n, a, close_credit_cycle[b] - c0);
      else
        $display("NOTE pair %0d behind %0d beats of pair %0d: no close credit with the port stalled", b, n, a);
      eg_mode = EGM_ALWAYS;
      wait_state(b, PS_CLOSED, 2000);
      wait_quiet(32, 5000);
      close_watch_on[b] = 0;
    end
    ack_all(a);
    wait_quiet(32, 5000);
    check_counters();
  endtask

  // Close after the pair's replay has left the pins, with nothing replayed
  // on the slice since. The close credit must not wait for further replay
  // traffic to flush the replay FIFO.
  task automatic close_after_drain();
    int     c;
    longint c0;
    c = 22;
    open_with(c, 4, 2);
    request_all(c);
    wait_events_sent();
    wait_quiet(32, 5000);
    send_close(c);
    wait_events_sent();
    c0 = cyc;
    wait_state(c, PS_CLOSED, 500);
    $display("NOTE pair %0d: close credit %0d cycles after the close, its replay drained", c, cyc - c0);
    wait_quiet(32, 5000);
    check_counters();
  endtask

  // An expiry of a pair with nothing unacknowledged has no effect, so the
  // pair's timer stays disarmed. The ACK restarts the timer of pair 81 with
  // its one packet acknowledged, and EXPIRIES must then stop counting. No
  // other timer may be armed when this starts.
  task automatic expiry_once();
    int        list[$];
    bit [31:0] first;
    bit [31:0] second;

    // One idle pair on every slice, so each slice's scheduler is judged
    for (int k = 0; k < 4; k++) list.push_back(k * 64 + 17);

    // A sweep that started before the RTO write keeps the old value, so one
    // tick passes before the restart
    reg_write(REG_RTO, 1);
    cycles(TICK_CYCLES);
    reg_write(REG_EXPIRIES, 0);
    foreach (list[i]) begin
      if (p_state[list[i]] != PS_CLOSED) close_pair(list[i]);
      p_nxt[list[i]] = 32'h0000_1000;
    end
    open_pairs(list);
    foreach (list[i]) queue_packet(list[i], 4, 16);
    foreach (list[i]) wait_packets(list[i]);
    foreach (list[i]) send_ack(list[i], 32'h0000_1040);
    wait_events_sent();
    cycles(4 * TICK_CYCLES);
    reg_read(REG_EXPIRIES, first);
    cycles(8 * TICK_CYCLES);
    reg_read(REG_EXPIRIES, second);
    $display("NOTE pairs %p idle with RTO 1: EXPIRIES reads %0d, then %0d eight ticks later", list, first, second);
    if (first > list.size())
      bench_fail($sformatf("EXPIRIES reads %0d four ticks after the only restarts, expected at most %0d", first, list.size()));
    if (second != first)
      bench_fail($sformatf("EXPIRIES grew from %0d to %0d while the open pairs had nothing unacknowledged",
                           first, second));
    check_counters();
  endtask

`endif
