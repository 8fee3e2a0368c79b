// Scenarios around close and reopen, resets, idle wake-up, registers, ring wrap,
// the scheduler's order and the timer sweep
// Compiled only where rtb_tb includes it, so the file may also be listed as a source
`ifdef RTB_TB_BODY

  int closes_done;
  int opens_ignored;
  int loops_running;

  // One pair opened and closed again and again, with packets in flight
  task automatic reopen_loop(int p, int target);
    while (closes_done < target) begin
      int started;
      open_pair(p);
      started = p_started[p];
      for (int i = rng.range(1, 3); i > 0; i--) queue_packet(p, rng.range(1, 24), rng.range(1, 16));
      if (rng.chance(800)) while (p_started[p] == started) @(tick);
      cycles(rng.range(0, 12));
      if (rng.chance(300)) ack_sent(p);
      if (rng.chance(150)) begin
        send_close(p);
        send_open(p);
        opens_ignored++;
      end else begin
        send_close(p);
      end
      wait_state(p, PS_CLOSED, 20000);
      wait_packets(p);
      closes_done++;
    end
    loops_running--;
  endtask

  // Retransmit requests, each followed at once by its pair's close, while a
  // long replay of another pair of the same slice holds the scheduler with
  // egress stalled. The close drops the waiting trigger, so after the close
  // credit and a reopen nothing of the pair may be replayed, old packets or new.
  task automatic stale_trigger_rounds();
    int     early;
    longint c0;
    early = 0;
    for (int k = 0; k < 4; k++) begin
      int        busy;
      int        subjects[$];
      int        n;
      bit [31:0] s;
      bit [31:0] e;
      busy = k * 64 + 60;
      subjects = '{k * 64 + 56, k * 64 + 57, k * 64 + 58};
      open_pair(busy);
      open_pairs(subjects);
      for (int j = 0; j < 4; j++) queue_packet(busy, 64, 16);
      foreach (subjects[i]) for (int j = 0; j < 3; j++) queue_packet(subjects[i], rng.range(2, 4), rng.range(1, 16));
      wait_ingress_idle();

      // long replay of busy: three packets of 64 beats, egress held low
      eg_mode = EGM_RANDOM;
      eg_permille = 0;
      c0 = cyc;
      send_ack(busy, p_acked[busy], 4'b1001, {128'h0, blk(sent_seq(busy, 3), sent_end(busy, 3))});
      while (!(eg_tvalid && eg_tuser[7:0] == 8'(busy))) begin
        @(tick);
        if (cyc > c0 + 2000) bench_fail($sformatf("replay of pair %0d not offered on egress", busy));
      end

      // request and close back to back, the hole ending at the third packet
      foreach (subjects[i]) begin
        n = p_sent[subjects[i]].size();
        s = sent_seq(subjects[i], n - 1);
        e = sent_end(subjects[i], n - 1);
        send_ack(subjects[i], p_acked[subjects[i]], 4'b1001, {128'h0, blk(s, e)});
        send_close(subjects[i]);
      end
      foreach (subjects[i]) wait_state(subjects[i], PS_CLOSED, 5000);
      foreach (subjects[i]) if (replay_offer_cycle[subjects[i]] > c0) early++;

      // reopen with new packets, then let egress run
      open_pairs(subjects);
      foreach (subjects[i]) for (int j = 0; j < 2; j++) queue_packet(subjects[i], rng.range(2, 4), 16);
      wait_ingress_idle();
      cycles(50);
      eg_mode = EGM_ALWAYS;
      wait_quiet(32, 5000);
      foreach (subjects[i])
        if (replay_offer_cycle[subjects[i]] > close_credit_cycle[subjects[i]])
          bench_fail($sformatf("pair %0d replayed in cycle %0d, after its close credit in cycle %0d",
                               subjects[i], replay_offer_cycle[subjects[i]], close_credit_cycle[subjects[i]]));
      ack_all(busy);
      foreach (subjects[i]) ack_all(subjects[i]);
      wait_quiet(32, 5000);
    end
    $display("NOTE stale triggers: 12 requests each followed by its close, %0d of those pairs replayed before the close credit", early);
  endtask

  // A close changes its own pair only. Pair 40 of every slice closes while
  // the other 63 pairs of its slice are open, and each of those must still
  // store a packet after the close credit.
  task automatic close_among_open();
    int list[$];
    int closing[$];
    for (int k = 0; k < 4; k++) begin
      closing.push_back(k * 64 + 40);
      for (int i = 0; i < 64; i++) if (p_state[k * 64 + i] == PS_CLOSED) list.push_back(k * 64 + i);
    end
    open_pairs(list);
    foreach (closing[i]) send_close(closing[i]);
    foreach (closing[i]) wait_state(closing[i], PS_CLOSED, 5000);

    list.delete();
    for (int p = 0; p < 256; p++) if (p_state[p] == PS_OPEN) list.push_back(p);
    if (list.size() != 4 * 63) bench_fail($sformatf("bench: %0d pairs open after the closes, expected 252", list.size()));
    foreach (list[i]) queue_packet(list[i], 1, rng.range(1, 16));
    wait_ingress_idle();
    wait_quiet(32, 10000);
    check_counters();
    foreach (list[i]) ack_all(list[i]);
    wait_quiet(32, 10000);
  endtask

  // 7. Close and reopen over 200 times, then retransmit requests dropped by a
  // close, and closes that wait for their pair's held replay
  task automatic test_reopen();
    int list[$];
    watchdog_limit = 80000;
    for (int k = 0; k < 4; k++) in_gap_permille[k] = 100;
    pick_pairs(40, 4, list);
    loops_running = list.size();
    foreach (list[i]) begin
      fork
        automatic int p = list[i];
        reopen_loop(p, 208);
      join_none
    end
    while (loops_running > 0) @(tick);
    $display("NOTE %0d closes, %0d opens sent right after a close", closes_done, opens_ignored);
    if (opens_ignored == 0) bench_fail("no open sent right after a close");
    wait_quiet(64, 20000);
    for (int k = 0; k < 4; k++) in_gap_permille[k] = 0;
    m.exact_walk = 1;
    stale_trigger_rounds();
    close_held_egress();
    close_held_reopen();
    close_held_refetch();
    close_behind_job();
    close_after_drain();
    close_among_open();
    for (int k = 0; k < 4; k++)
      if (m.slices[k].in_use != 0) bench_fail($sformatf("model holds %0d packets on slice %0d", m.slices[k].in_use, k));
    wait_settled();
    for (int k = 0; k < 4; k++) reg_expect(slice_reg(REG_FREE, k), DESCRIPTORS);
    check_counters();
  endtask

  // 8. Core reset in mid-traffic
  task automatic test_core_reset();
    int        list[$];
    int        late[$];
    int        cut[$];
    int        fresh;
    int        tag;
    bit [31:0] r;
    bit        err;
    bit        ok;
    int        tries;
    watchdog_limit = 60000;
    reg_write(REG_RTO, 2);
    pick_pairs(10, 6, list);
    open_pairs(list);
    ack_permille = 300;
    sack_permille = 20;
    rtx_permille = 20;
    eg_mode = EGM_RANDOM;
    eg_permille = 900;
    start_traffic(list, 3, 40);
    cycles(3000);

    // slice 3 between packets, slices 0 to 2 inside one
    in_auto[3] = 0;
    while (in_busy[3] || in_q[3].size() != 0) @(tick);
    in_hold[3] = 1;
    for (int k = 0; k < 3; k++) in_auto[k] = 0;
    tries = 0;
    while (!(in_busy[0] && in_busy[1] && in_busy[2]
             && in_beat[0] > 0 && in_beat[1] > 0 && in_beat[2] > 0
             && in_beat[0] + 2 < int'(in_cur[0].beats) && in_beat[1] + 2 < int'(in_cur[1].beats)
             && in_beat[2] + 2 < int'(in_cur[2].beats))) begin
      @(tick);
      for (int k = 0; k < 3; k++) if (!in_busy[k] && in_q[k].size() == 0) queue_packet(slice_pairs[k][0], rng.range(8, 40), 16);
      if (++tries > 5000) bench_fail("bench could not stop slices 0 to 2 inside a packet");
    end
    ev_auto = 0;
    ev_flush = 1;
    eg_mode = EGM_ALWAYS;
    for (int k = 0; k < 4; k++) rf_permille[k] = 1000;
    for (int k = 0; k < 3; k++) begin
      while (in_q[k].size() > 0) p_queued[in_q[k].pop_back().pair]--;
      cut.push_back(int'(in_cur[k].pair));
    end
    core_reset_pulse(RESET_MIN_LOW);

    // Accesses waiting for the first cycle after the sweep. The ring monitor
    // judges every answer by when its request arrived.
    fresh = 3 * 64 + 50;
    queue_packet(3 * 64 + 51, 2, 16);
    in_hold[3] = 0;
    send_open(fresh);
    repeat (4) @(ring_tick);
    ok = 0;
    while (!ok) begin
      tag = reg_send(0, REG_ID, 0);
      reg_wait(tag, r, err);
      if (!err) begin
        if (r != ID_VALUE) bench_fail($sformatf("ID reads 0x%08h after the core reset", r));
        $display("NOTE first register read without error arrived %0d ring cycles after the sweep", rsp_after_sweep[tag]);
        ok = 1;
      end
      @(ring_tick);
    end
    wait_state(fresh, PS_OPEN);
    wait_ingress_idle();

    // registers back at their reset values, counting from the reset
    reg_expect(REG_RTO, RTO_RESET);
    reg_expect(REG_EXPIRIES, 0);
    check_counters();

    // after the cut packets: fresh pairs, complete packets, retransmit requests
    m.exact_walk = 1;
    foreach (cut[i]) late.push_back(cut[i]);
    late.push_back(fresh);
    open_pairs(cut);
    foreach (late[i]) for (int j = 0; j < 2; j++) queue_packet(late[i], rng.range(2, 12), rng.range(1, 16));
    wait_ingress_idle();
    foreach (late[i]) send_trigger(late[i]);
    wait_quiet(32, 20000);
    for (int k = 0; k < 4; k++) reg_expect(slice_reg(REG_FREE, k), m.free_expected(k));
    if (eg_packets == 0) bench_fail("no replay after the core reset");
    drain();
    check_counters();
  endtask

  // 9. Ring reset in mid-traffic, then accesses during a core reset
  task automatic test_ring_reset();
    int     list[$];
    int     tag;
    longint ev0;
    longint beats0;
    watchdog_limit = 60000;
    pick_pairs(4, 4, list);
    open_pairs(list);
    ack_permille = 300;
    sack_permille = 10;
    rtx_permille = 5;
    eg_mode = EGM_RANDOM;
    eg_permille = 900;
    ring_fwd_permille = 200;
    for (int k = 0; k < 4; k++) in_gap_permille[k] = 50;
    start_traffic(list, 3, 60);
    cycles(800);

    // a write in progress when the ring is reset
    ring_fwd_permille = 0;
    repeat (3) @(ring_tick);
    ev0 = events_accepted;
    beats0 = beats_accepted[0] + beats_accepted[1] + beats_accepted[2] + beats_accepted[3];
    ring_reset_len = 12;
    ring_reset_arm = 1;
    tag = reg_send(1, REG_RTO, 32'h0000_0123);
    while (ring_rst_n) @(ring_tick);
    for (int i = 0; i < 4; i++) ring_q.push_back(foreign_word());
    while (!ring_rst_n) @(ring_tick);
    if (events_accepted - ev0 < 100 || beats_accepted[0] + beats_accepted[1] + beats_accepted[2] + beats_accepted[3] - beats0 < 100)
      bench_fail("core traffic stalled during the ring reset");
    repeat (20) @(ring_tick);
    reg_expect(REG_RTO, 'h123, 'hFFFF);
    m.rto_write(rsp_sent[tag], cyc, 'h123);

    // accesses across the crossing with forwarded traffic around them
    ring_fwd_permille = 200;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] v;
      bit [31:0] r;
      v = 32'(rng.range(17, 40));
      reg_write(REG_RTO, v);
      reg_expect(REG_RTO, v, 'hFFFF);
      reg_expect(REG_ID, ID_VALUE);
      reg_read(slice_reg(REG_FREE, i % 4), r);
      if (r > DESCRIPTORS) bench_fail($sformatf("FREE of slice %0d reads %0d", i % 4, r));
    end
    reg_write(REG_RTO, 32'h0000_0021);
    drain();
    check_counters();

    // Requests during a core reset and its sweep are answered with error. The
    // specification gives no time for the node to learn of the reset, so the
    // first request waits as long as the node may take to learn of the sweep's end.
    fork
      core_reset_pulse(100);
    join_none
    while (low_count < reset_act) @(tick);
    repeat (SWEEP_RING_SYNC + 1) @(ring_tick);
    reg_expect_error(0, REG_ID);
    reg_expect_error(1, REG_RTO);
    while (!rst_n) @(tick);
    repeat (4) @(ring_tick);
    if (hi_count > SWEEP_MIN - 100) bench_fail("bench too late for a request inside the sweep");
    reg_expect_error(0, REG_ID);
    wait_ring_ready();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_RTO, RTO_RESET);
    reg_expect(REG_EXPIRIES, 0);
    check_counters();
    list.delete();
    pick_pairs(4, 1, list);
    open_pairs(list);
    foreach (list[i]) queue_packet(list[i], 4, 16);
    wait_ingress_idle();
  endtask

  // 10. Long idle, then one beat and one event; first beat right after the open credit
  task automatic test_idle_wake();
    int        p;
    int        q;
    int        r;
    longint    c0;
    longint    beats0;
    longint    ev0;
    bit [31:0] expiries;
    watchdog_limit = 40000;
    m.exact_walk = 1;
    p = 7;
    q = 2 * 64 + 9;
    r = 64 + 3;

    // No timer fires after the reset. The reset disarms every timer and no
    // pair stores a packet or gets an ACK here, so nothing restarts one.
    // RTO is set to 1 inside the first tick, so a timer left armed through
    // the reset would fire within RTO + 2 ticks and show in EXPIRIES.
    reg_write(REG_RTO, 1);
    if (hi_count > TICK_CYCLES - TIMER_SLACK) bench_fail("bench: RTO written after the first tick");
    while (hi_count < 3 * TICK_CYCLES + 600) @(tick);
    reg_read(REG_EXPIRIES, expiries);
    if (expiries != 0)
      bench_fail($sformatf("EXPIRIES reads %0d after %0d idle cycles since the core reset, with no timer restarted", expiries, hi_count));
    reg_write(REG_RTO, RTO_RESET);

    open_pair(p);
    open_pair(q);
    queue_packet(q, 3, 16);
    wait_packets(q);
    wait_quiet(150, 5000);

    beats0 = beats_accepted[0];
    ev0 = events_accepted;
    c0 = cyc;
    queue_packet(p, 1, 5);
    send_ack(q, sent_end(q, 0));
    cycles(1);
    if (beats_accepted[0] != beats0 + 1 || events_accepted != ev0 + 1)
      bench_fail("beat or event after the idle stretch not taken in its first cycle");
    wait_quiet(150, 5000);

    send_open(r);
    wait_state(r, PS_OPEN);
    beats0 = beats_accepted[1];
    queue_packet(r, 4, 16);
    cycles(1);
    if (beats_accepted[1] != beats0 + 1) bench_fail("first beat right after the open credit not taken");
    wait_packets(r);
    send_trigger(p);
    send_trigger(r);
    wait_quiet(150, 5000);
    if (eg_packets + rf_requests != 2) bench_fail($sformatf("%0d replays, expected 2", eg_packets + rf_requests));
    ack_all(r);
    wait_quiet(32, 5000);
    check_counters();
    for (int k = 0; k < 4; k++) serve_in_turn(k);
    port_share();
    check_counters();
    timer_after_request();
    check_counters();
  endtask

  // 11. Register map, and EXPIRIES after a single expiry of an idle pair
  task automatic test_registers();
    bit [15:0] unmapped [$];
    int        t1;
    int        t2;
    bit [31:0] d1;
    bit [31:0] d2;
    bit        e1;
    bit        e2;
    watchdog_limit = 90000;
    m.exact_walk = 1;
    ring_fwd_permille = 300;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_RTO, RTO_RESET);
    reg_expect(REG_EXPIRIES, 0);
    check_counters();

    // RTO keeps bits 15:0, read-only registers ignore writes
    reg_write(REG_RTO, 32'h0000_0ABC);
    reg_expect(REG_RTO, 32'h0ABC, 'hFFFF);
    reg_write(REG_RTO, 32'hFFFF_0007);
    reg_expect(REG_RTO, 32'h0007, 'hFFFF);
    reg_write(REG_RTO, 16);
    reg_write(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(slice_reg(REG_FREE, 1), 5);
    reg_expect(slice_reg(REG_FREE, 1), DESCRIPTORS);

    // unmapped addresses
    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h0118, 16'h013C, 16'h0158, 16'h01FC, 16'h0200, 16'h0240, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(0, unmapped[i]);
      reg_expect_error(1, unmapped[i]);
    end

    // a second request before the first is answered
    t1 = reg_send(0, REG_ID, 0);
    t2 = reg_send(0, REG_RTO, 0);
    reg_wait(t1, d1, e1);
    reg_wait(t2, d2, e2);
    if (e1 || d1 != ID_VALUE) bench_fail($sformatf("first of two requests: error %0d data 0x%08h", e1, d1));
    if (!e2) bench_fail("second request while the node was busy answered without error");

    // counters against known traffic
    for (int k = 0; k < 4; k++) begin
      open_pair(k * 64 + 1);
      for (int j = 0; j < 3 + 2 * k; j++) queue_packet(k * 64 + 1, rng.range(1, 6), rng.range(1, 16));
      for (int j = 0; j <= k; j++) queue_packet(k * 64 + 60, rng.range(1, 3), 16);
    end
    wait_ingress_idle();
    for (int k = 0; k < 4; k++) send_trigger(k * 64 + 1);
    wait_quiet(32, 10000);
    check_counters();

    // clear on write
    reg_write(slice_reg(REG_STORED, 2), 32'h55);
    m.slices[2].stored_cnt = 0;
    reg_write(slice_reg(REG_REPLAYS, 0), 32'hFFFF_FFFF);
    m.slices[0].eg_start_cnt = 0;
    reg_write(slice_reg(REG_DROPPED, 3), 0);
    m.slices[3].dropped_cnt = 0;
    reg_expect(slice_reg(REG_STORED, 2), 0);
    reg_expect(slice_reg(REG_REPLAYS, 0), 0);
    queue_packet(2 * 64 + 1, 2, 16);
    queue_packet(2 * 64 + 1, 3, 16);
    queue_packet(3 * 64 + 60, 1, 4);
    wait_ingress_idle();
    wait_quiet(32, 10000);
    check_counters();
    reg_expect(REG_EXPIRIES, 0);

    // a core reset brings every register back to its reset value
    reg_write(REG_RTO, 32'h0000_0077);
    core_reset_pulse(RESET_MIN_LOW);
    wait_ring_ready();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_RTO, RTO_RESET);
    reg_expect(REG_EXPIRIES, 0);
    check_counters();

    // every timer disarmed by the reset
    expiry_once();
  endtask

  // 12. Ring overwritten several times before a replay of an old packet
  task automatic test_ring_wrap();
    int     list[$];
    int     a;
    int     b;
    longint first;
    longint c0;
    longint bound;
    watchdog_limit = 100000;
    m.exact_walk = 1;
    a = 64 + 1;
    b = 64 + 2;
    for (int i = 0; i < 8; i++) list.push_back(64 + 10 + i);
    reg_write(REG_RTO, 2);
    open_pair(a);
    open_pair(b);
    open_pairs(list);
    queue_packet(a, 8, 16);
    wait_packets(a);
    first = m.pairs[a].list[0].first_line;
    keepalive_on[a] = 1;
    fork
      keepalive(a, 2000);
    join_none
    queue_packet(b, 8, 16);
    wait_packets(b);
    bound = m.pairs[b].last_restart + longint'(m.rto_high_after(m.pairs[b].last_restart) + 2) * TICK_CYCLES + 600;

    // other pairs of slice 1 overwrite the ring four times
    ack_permille = 1000;
    start_traffic(list, 20, 92);
    while (m.slices[1].lines - first < 4 * 512) @(tick);
    in_auto[1] = 0;
    c0 = cyc;

    // retransmit request for the old packet of a, timer expiry for b
    send_trigger(a);
    while (rf_seen_cycle[a][RF_ACK] <= c0) begin
      @(tick);
      if (cyc > c0 + 5000) bench_fail($sformatf("no refetch for the overwritten packet of pair %0d", a));
    end
    while (rf_seen_cycle[b][RF_TIMER] <= c0) begin
      @(tick);
      if (cyc > bound) bench_fail($sformatf("no timer refetch for the overwritten packet of pair %0d", b));
    end
    $display("NOTE refetch of pair %0d after %0d cycles, timer refetch of pair %0d in cycle %0d",
             a, rf_seen_cycle[a][RF_ACK] - c0, b, rf_seen_cycle[b][RF_TIMER]);
    keepalive_on[a] = 0;
    reg_write(REG_RTO, 16);
    drain();
    check_counters();
    fill_and_overwrite();
    check_counters();
  endtask

  // Triggers of different pairs are served in turn. Pair a is taken while
  // a replay of x holds the streamer with egress stalled. Triggers of c and d
  // and a second one of a then wait together, so c and d must leave before
  // the second replay of a.
  task automatic serve_in_turn(int k);
    int        x;
    int        a;
    int        c;
    int        d;
    int        first;
    int        second;
    int        pos [int];
    longint    c0;
    x = k * 64 + 20;
    a = k * 64 + 11;
    c = k * 64 + 13;
    d = k * 64 + 15;
    open_pairs('{x, a, c, d});
    queue_packet(x, 40, 16);
    for (int j = 0; j < 3; j++) queue_packet(a, 1, rng.range(1, 16));
    queue_packet(c, 1, 16);
    queue_packet(d, 2, 16);
    wait_ingress_idle();
    cycles(16);

    eg_mode = EGM_RANDOM;
    eg_permille = 0;
    first = eg_order.size();
    c0 = cyc;
    send_trigger(x);
    while (!(eg_tvalid && eg_tuser[7:0] == 8'(x))) begin
      @(tick);
      if (cyc > c0 + 2000) bench_fail($sformatf("replay of pair %0d not offered on egress", x));
    end
    send_trigger(a);
    cycles(40);

    // the hole of the second trigger of a ends at its third packet
    send_trigger(c);
    send_trigger(d);
    send_ack(a, p_acked[a], 4'b1001, {128'h0, blk(sent_seq(a, 2), sent_end(a, 2))});
    wait_events_sent();
    cycles(40);
    eg_mode = EGM_ALWAYS;
    wait_quiet(32, 5000);

    second = -1;
    for (int i = first; i < eg_order.size(); i++) begin
      int p;
      p = eg_order[i];
      if (p == a && pos.exists(a)) begin
        if (second < 0) second = i;
      end else if (!pos.exists(p)) begin
        pos[p] = i;
      end
    end
    if (!pos.exists(x) || !pos.exists(a) || !pos.exists(c) || !pos.exists(d) || second < 0)
      bench_fail($sformatf("replays of pairs %0d, %0d, %0d, %0d missing in the order test", x, a, c, d));
    if (second < pos[c] || second < pos[d])
      bench_fail($sformatf("second trigger of pair %0d served before the waiting pairs %0d and %0d", a, c, d));
    ack_all(x);
    ack_all(a);
    ack_all(c);
    ack_all(d);
    wait_quiet(32, 5000);
  endtask

  // Release and the scheduler read the descriptor port together. On every
  // slice, pair 62 replays 48 packets while pairs 30 to 61 each get an ACK
  // for their one packet, so release walks many short lists during the
  // replay. Every replay must come and every descriptor must be free again.
  task automatic port_share();
    int list[$];
    for (int p = 0; p < 256; p++) ack_all(p);
    for (int i = 0; i < 32; i++) for (int k = 0; k < 4; k++) list.push_back(k * 64 + 30 + i);
    open_pairs(list);
    open_pairs('{62, 64 + 62, 128 + 62, 192 + 62});
    for (int j = 0; j < 48; j++) for (int k = 0; k < 4; k++) queue_packet(k * 64 + 62, 1, rng.range(1, 16));
    foreach (list[i]) queue_packet(list[i], 1, 16);
    wait_ingress_idle();
    cycles(16);
    for (int k = 0; k < 4; k++)
      send_ack(k * 64 + 62, p_acked[k * 64 + 62], 4'b1001, {128'h0, blk(p_nxt[k * 64 + 62] + 16, p_nxt[k * 64 + 62] + 32)});
    foreach (list[i]) ack_all(list[i]);
    wait_quiet(32, 10000);
    for (int k = 0; k < 4; k++) ack_all(k * 64 + 62);
    wait_quiet(32, 10000);
    wait_free_all();
  endtask

  // Each pair's own restart arms its timer, and the restarts of other pairs
  // leave it alone. Slices 0 and 1 store one packet on each of their pairs
  // while slices 2 and 3 are quiet, then the other way round. Pair 63 of a
  // slice stores first, so every other restart of its slice comes after its
  // own. Each pair must see a timer replay within RTO + 2 ticks of its
  // restart, and a second one within RTO + 2 ticks of the first, whose
  // service restarted it. The second one shows that the timer was armed by
  // this pair's own restart and not left over from earlier traffic.
  task automatic timer_each_pair();
    reg_write(REG_RTO, 1);
    for (int half = 0; half < 2; half++) begin
      int     list[$];
      longint c0;
      bit     done;
      for (int k = 2 * half; k < 2 * half + 2; k++) begin
        list.push_back(k * 64 + 63);
        for (int i = 0; i < 63; i++) list.push_back(k * 64 + i);
      end
      c0 = cyc;
      foreach (list[i]) queue_packet(list[i], 1, 16);
      wait_ingress_idle();
      done = 0;
      while (!done) begin
        @(tick);
        done = 1;
        foreach (list[i]) begin
          int     p;
          longint from;
          longint fired;
          p = list[i];
          fired = timer_after(p, c0);
          if (fired != 0 && timer_after(p, fired + 1000) != 0) continue;
          done = 0;
          from = (fired == 0) ? m.pairs[p].last_restart : fired;
          if (cyc > from + longint'(m.rto_high_after(from) + 2) * TICK_CYCLES + 600) begin
            if (fired == 0) bench_fail($sformatf("no timer replay of pair %0d within RTO + 2 ticks of its restart in cycle %0d", p, from));
            bench_fail($sformatf("no second timer replay of pair %0d within RTO + 2 ticks of the first in cycle %0d", p, from));
          end
        end
      end
      foreach (list[i]) ack_all(list[i]);
      wait_quiet(64, 20000);
    end
  endtask

  // Restarts of one pair leave the timers of its neighbours alone. Pairs 61
  // and 63 of every slice store one packet and get no ACK, while pair 62
  // stores a packet every 500 cycles. Pairs 61 and 63 must each see a timer
  // replay within RTO + 2 ticks of their own store.
  task automatic neighbour_restarts();
    int     waiting[$];
    int     busy[$];
    longint c0;
    longint next;
    bit     done;
    reg_write(REG_RTO, 1);
    for (int k = 0; k < 4; k++) begin
      waiting.push_back(k * 64 + 61);
      waiting.push_back(k * 64 + 63);
      busy.push_back(k * 64 + 62);
    end
    foreach (waiting[i]) if (p_state[waiting[i]] == PS_CLOSED) open_pair(waiting[i]);
    foreach (busy[i]) if (p_state[busy[i]] == PS_CLOSED) open_pair(busy[i]);
    c0 = cyc;
    foreach (waiting[i]) queue_packet(waiting[i], 1, 16);
    wait_ingress_idle();

    next = cyc;
    done = 0;
    while (!done) begin
      @(tick);
      if (cyc >= next) begin
        foreach (busy[i]) queue_packet(busy[i], 1, 16);
        next = cyc + 500;
      end
      done = 1;
      foreach (waiting[i]) begin
        int     p;
        longint from;
        p = waiting[i];
        if (timer_after(p, c0) != 0) continue;
        done = 0;
        from = m.pairs[p].last_restart;
        if (cyc > from + longint'(m.rto_high_after(from) + 2) * TICK_CYCLES + 600)
          bench_fail($sformatf("no timer replay of pair %0d within RTO + 2 ticks of its store in cycle %0d, with pair %0d restarting",
                               p, from, busy[i / 2]));
      end
    end
    foreach (waiting[i]) ack_all(waiting[i]);
    wait_ingress_idle();
    foreach (busy[i]) ack_all(busy[i]);
    wait_quiet(64, 20000);
  endtask

  // A retransmit request does not restart the timer, and neither does the
  // walk that serves it. Pair 25 of every slice stores one packet and gets a
  // request with no ACK, so that walk is the last one its slice makes. Each
  // pair must still see a timer replay within RTO + 2 ticks of its store.
  task automatic timer_after_request();
    int     list[$];
    longint c0;
    bit     done;
    m.exact_walk = 0;
    reg_write(REG_RTO, 1);
    for (int k = 0; k < 4; k++) list.push_back(k * 64 + 25);
    open_pairs(list);
    c0 = cyc;
    foreach (list[i]) queue_packet(list[i], 1, 16);
    wait_ingress_idle();
    foreach (list[i]) send_trigger(list[i]);

    done = 0;
    while (!done) begin
      @(tick);
      done = 1;
      foreach (list[i]) begin
        int     p;
        longint from;
        p = list[i];
        if (timer_after(p, c0) != 0) continue;
        done = 0;
        from = m.pairs[p].last_restart;
        if (cyc > from + longint'(m.rto_high_after(from) + 2) * TICK_CYCLES + 600)
          bench_fail($sformatf("no timer replay of pair %0d within RTO + 2 ticks of its store in cycle %0d, after a retransmit request",
                               p, from));
      end
    end
    foreach (list[i]) ack_all(list[i]);
    wait_quiet(64, 20000);
    reg_write(REG_RTO, RTO_RESET);
    m.exact_walk = 1;
  endtask

  // A sweep held past the next tick by expiries that wait for their event
  // slot. Every pair stores a packet just after a sweep, so all expire in
  // the same later sweep, and link events for the slice being swept make
  // each expiry wait 16 cycles.
  //
  // The next tick must still get its sweep: a pair served early in the long
  // sweep is restarted then, and its next expiry comes within RTO + 1 ticks.
  // Pairs a, mid and b move their edge shortly before the long sweep, so
  // that sweep restarts all three with the same tick and RTO. RTO reads 3
  // while the sweep reaches mid and is back at 1 before it reaches b, long
  // after the next tick has begun. All three must expire in the same later
  // sweep.
  //
  // SWEEP_ALLOWANCE covers a pair's place in a sweep, the event slot and
  // the scheduler queue.
  localparam int SWEEP_ALLOWANCE = 1000;

  task automatic long_sweep();
    int     s;
    int     a;
    int     mid;
    int     b;
    int     switch_at [3];
    longint drops0;
    longint first [256];
    longint c0;
    longint t0;
    longint ta;
    longint tm;
    longint tb;
    longint span;
    a = 2;
    mid = 2 * 64 + 20;
    b = 3 * 64 + 62;
    switch_at = '{62, 125, 187};
    if (cyc - sweep_seen > 40000) bench_fail("bench: no recent timer replay to find the sweeps by");
    reg_write(REG_RTO, 1);
    while ((cyc - sweep_seen) % TICK_CYCLES != 1500) @(tick);
    c0 = cyc;
    for (int p = 0; p < 256; p++) queue_packet(p, 1, 16);
    queue_packet(a, 1, 16);
    queue_packet(mid, 1, 16);
    queue_packet(b, 1, 16);
    wait_ingress_idle();
    if (cyc - c0 > 1000) bench_fail("bench: stores took too long to fit between two sweeps");

    // a, mid and b restarted between the two sweeps, then events for the
    // slice being swept from just before the long sweep on
    while (cyc < c0 + 6000) @(tick);
    send_ack(a, sent_end(a, 0));
    send_ack(mid, sent_end(mid, 0));
    send_ack(b, sent_end(b, 0));
    wait_events_sent();
    //
    // Each drop of ev_ready sends one expiry, so the drops count the sweep's
    // progress. A held event may not change, so the events move on to the
    // next slice one expiry before its first: the last expiry of each slice
    // goes out at once, and the other 253 wait.
    while (cyc < c0 + 6100) @(tick);
    t0 = cyc;
    drops0 = ev_drops;
    s = 0;
    ev_block_pair = 1;
    fork
      begin
        while (ev_drops - drops0 < 60) @(tick);
        reg_write(REG_RTO, 3);
        while (ev_drops - drops0 < 200) @(tick);
        reg_write(REG_RTO, 1);
      end
    join_none
    while (s < 3) begin
      @(tick);
      if (ev_drops - drops0 >= switch_at[s]) begin
        s++;
        ev_block_pair = s * 64 + 1;
      end
      if (cyc > t0 + 3 * TICK_CYCLES) bench_fail($sformatf("long sweep: %0d drops of ev_ready", ev_drops - drops0));
    end
    while (timer_after(255, t0) == 0) begin
      @(tick);
      if (cyc > t0 + 3 * TICK_CYCLES) bench_fail("long sweep: no timer replay of pair 255");
    end
    ev_block_pair = -1;
    for (int p = 0; p < 256; p++) first[p] = timer_after(p, t0);
    span = first[255] - first[0];
    $display("NOTE long sweep: first timer replays of pairs 0 and 255 %0d cycles apart", span);
    if (span < TICK_CYCLES + 100) bench_fail($sformatf("bench: the long sweep lasted only %0d cycles", span));

    // the sweep of the next tick
    for (int p = 0; p < 64; p++) begin
      longint next;
      if (p == a) continue;
      next = 0;
      while (next == 0) begin
        next = timer_after(p, first[p] + 1000);
        if (next == 0) begin
          if (cyc > first[p] + 2 * TICK_CYCLES + SWEEP_ALLOWANCE)
            bench_fail($sformatf("pair %0d: no timer replay within RTO + 1 ticks of the one in cycle %0d", p, first[p]));
          @(tick);
        end
      end
    end

    // a, mid and b in one sweep
    ta = 0;
    tm = 0;
    tb = 0;
    while (ta == 0 || tm == 0 || tb == 0) begin
      @(tick);
      ta = timer_after(a, t0);
      tm = timer_after(mid, t0);
      tb = timer_after(b, t0);
      if (cyc > t0 + 4 * TICK_CYCLES)
        bench_fail($sformatf("no timer replay of pair %0d, %0d or %0d after the long sweep", a, mid, b));
    end
    $display("NOTE pairs %0d, %0d and %0d restarted in the long sweep: timer replays in cycles %0d, %0d and %0d",
             a, mid, b, ta, tm, tb);
    if (tm > ta + SWEEP_ALLOWANCE || ta > tm + SWEEP_ALLOWANCE)
      bench_fail($sformatf("pairs %0d and %0d restarted in one sweep expired %0d cycles apart", a, mid, tm - ta));
    if (tb > ta + SWEEP_ALLOWANCE || ta > tb + SWEEP_ALLOWANCE)
      bench_fail($sformatf("pairs %0d and %0d restarted in one sweep expired %0d cycles apart", a, b, tb - ta));
    for (int p = 0; p < 256; p++) ack_all(p);
    wait_quiet(64, 20000);
  endtask

  // Every descriptor holds a packet that is replayed twice: by a trigger
  // while it is still in the ring, where it must leave on egress, and by a
  // timer expiry after the ring has been overwritten, where it must be
  // refetched with near clear. Pairs 0 to 62 of every slice fill 189
  // descriptors and pair 63 overwrites the ring. Two rounds, because the
  // pairs' list tails hold no packet and move between rounds.
  // FREE of every slice back at 192, read until it is
  task automatic wait_free_all();
    bit [31:0] r;
    longint    c0;
    c0 = cyc;
    for (int k = 0; k < 4; k++) begin
      r = 0;
      while (r != DESCRIPTORS) begin
        reg_read(slice_reg(REG_FREE, k), r);
        if (cyc > c0 + 20000) bench_fail($sformatf("FREE of slice %0d reads %0d long after every packet was acknowledged", k, r));
      end
    end
    $display("NOTE every descriptor free %0d cycles after the wait began", cyc - c0);
  endtask

  task automatic fill_and_overwrite();
    int     list[$];
    longint eg0;
    longint rf0;
    longint c0;
    for (int k = 0; k < 4; k++) for (int i = 0; i < 64; i++) list.push_back(k * 64 + i);
    open_pairs(list);
    m.exact_walk = 0;
    reg_write(REG_RTO, 1);
    for (int round = 0; round < 2; round++) begin
      wait_free_all();
      $display("NOTE fill round %0d from cycle %0d", round, cyc);
      for (int j = 0; j < 3; j++)
        for (int i = 0; i < 63; i++)
          for (int k = 0; k < 4; k++) queue_packet(k * 64 + i, 1, rng.range(1, 16));
      wait_ingress_idle();
      for (int k = 0; k < 4; k++)
        if (m.slices[k].in_use != 189) bench_fail($sformatf("slice %0d holds %0d packets, expected 189", k, m.slices[k].in_use));

      // replays from the ring, the hole ending past the newest packet
      eg0 = eg_packets;
      rf0 = rf_requests;
      for (int i = 0; i < 63; i++)
        for (int k = 0; k < 4; k++)
          send_ack(k * 64 + i, p_acked[k * 64 + i], 4'b1001, {128'h0, blk(p_nxt[k * 64 + i] + 16, p_nxt[k * 64 + i] + 32)});
      wait_events_sent();
      c0 = cyc;
      while (eg_packets - eg0 < 4 * 189) begin
        @(tick);
        if (cyc > c0 + 6000) bench_fail($sformatf("%0d of %0d packets replayed from the ring", eg_packets - eg0, 4 * 189));
      end
      if (rf_requests != rf0) bench_fail($sformatf("%0d refetches while every packet was in the ring", rf_requests - rf0));

      // the ring overwritten, then timer replays as refetches
      $display("NOTE fill round %0d: %0d replays from the ring by cycle %0d", round, eg_packets - eg0, cyc);
      // The one-byte ACKs restart the timers after the overwrite, so the
      // bench knows that the ring had moved on when each expiry came.
      for (int k = 0; k < 4; k++) for (int j = 0; j < 3; j++) queue_packet(k * 64 + 63, 180, 16);
      wait_ingress_idle();
      for (int k = 0; k < 4; k++) ack_all(k * 64 + 63);
      for (int i = 0; i < 63; i++)
        for (int k = 0; k < 4; k++) send_ack(k * 64 + i, p_acked[k * 64 + i] + 1);
      wait_events_sent();
      c0 = cyc;
      for (int i = 0; i < 63; i++) begin
        for (int k = 0; k < 4; k++) begin
          while (rf_seen_cycle[k * 64 + i][RF_TIMER] <= c0) begin
            @(tick);
            if (cyc > c0 + 3 * TICK_CYCLES + 2000)
              bench_fail($sformatf("no timer refetch of pair %0d after the ring was overwritten", k * 64 + i));
          end
        end
      end
      foreach (list[i]) ack_all(list[i]);
      wait_quiet(64, 20000);
    end
    reg_write(REG_RTO, 16);
    m.exact_walk = 1;
  endtask

`endif
