// Scenario building blocks and the traffic scenarios
// Compiled only where rtb_tb includes it, so the file may also be listed as a source
`ifdef RTB_TB_BODY

  // Pairs first .. first+n-1 of every slice, slices interleaved
  function automatic void pick_pairs(int first, int n, ref int list[$]);
    for (int i = 0; i < n; i++)
      for (int k = 0; k < 4; k++) list.push_back(k * 64 + first + i);
  endfunction

  function automatic void use_pairs(int list[$]);
    for (int k = 0; k < 4; k++) slice_pairs[k].delete();
    foreach (list[i]) slice_pairs[list[i] / 64].push_back(list[i]);
  endfunction

  function automatic void start_traffic(int list[$], int min_beats, int max_beats);
    use_pairs(list);
    auto_pairs = list;
    auto_ptr = 0;
    for (int k = 0; k < 4; k++) begin
      in_min_beats[k] = min_beats;
      in_max_beats[k] = max_beats;
      in_auto[k] = slice_pairs[k].size() > 0;
    end
    ev_auto = 1;
  endfunction

  // Stop the generators, acknowledge everything and wait until the block is idle
  task automatic drain(int limit = 60000);
    stop_traffic();
    wait_ingress_idle();
    wait_events_sent();
    for (int p = 0; p < 256; p++) ack_all(p);
    eg_mode = EGM_ALWAYS;
    for (int k = 0; k < 4; k++) rf_permille[k] = 1000;
    wait_quiet(64, limit);
  endtask

  task automatic wait_settled();
    int n;
    n = 0;
    while (!(m.settled(0, cyc) && m.settled(1, cyc) && m.settled(2, cyc) && m.settled(3, cyc))) begin
      @(tick);
      if (++n > 20000) bench_fail("descriptor releases never settled");
    end
  endtask

  function automatic bit [15:0] slice_reg(bit [15:0] base, int k);
    return 16'(base + k * 'h40);
  endfunction

  // Counters and FREE against the model, read while the block is idle
  task automatic check_counters();
    bit [31:0] r;
    wait_settled();
    for (int k = 0; k < 4; k++) begin
      slice_c s;
      s = m.slices[k];
      reg_read(slice_reg(REG_STORED, k), r);
      if (r != s.stored_cnt) bench_fail($sformatf("STORED of slice %0d reads %0d, expected %0d", k, r, s.stored_cnt));
      reg_read(slice_reg(REG_DROPPED, k), r);
      if (r < s.dropped_cnt || r > s.dropped_cnt + s.cut_cnt)
        bench_fail($sformatf("DROPPED of slice %0d reads %0d, expected %0d (plus up to %0d packets cut by a core reset)",
                             k, r, s.dropped_cnt, s.cut_cnt));
      reg_read(slice_reg(REG_REPLAYS, k), r);
      if (r != s.eg_start_cnt) bench_fail($sformatf("REPLAYS of slice %0d reads %0d, expected %0d", k, r, s.eg_start_cnt));
      reg_read(slice_reg(REG_REFETCHES, k), r);
      if (r != s.rf_cnt) bench_fail($sformatf("REFETCHES of slice %0d reads %0d, expected %0d", k, r, s.rf_cnt));
      reg_read(slice_reg(REG_ABORTS, k), r);
      if (r != s.eg_abort_cnt) bench_fail($sformatf("ABORTS of slice %0d reads %0d, expected %0d", k, r, s.eg_abort_cnt));
      reg_expect(slice_reg(REG_FREE, k), m.free_expected(k));
    end
  endtask

  // 1. Full-rate workload with the figures for the performance and power checks
  task automatic test_workload();
    int        list[$];
    longint    beats0 [4];
    longint    events0;
    longint    c0;
    longint    eg0;
    longint    rf0;
    longint    credits0;
    real       t0;
    real       t1;
    real       gbps;
    real       worst;
    real       mps;
    int        window;
    watchdog_limit = 60000;
    window = 4600;
    pick_pairs(0, 16, list);
    open_pairs(list);
    ack_permille = 150;
    sack_permille = 30;
    rtx_permille = 10;
    eg_mode = EGM_RANDOM;
    eg_permille = 900;
    for (int k = 0; k < 4; k++) rf_permille[k] = 900;
    ring_fwd_permille = 100;
    start_traffic(list, 3, 92);
    cycles(1500);

    // full-load window
    c0 = cyc;
    t0 = $realtime;
    events0 = events_accepted;
    for (int k = 0; k < 4; k++) beats0[k] = beats_accepted[k];
    cycles(window);
    t1 = $realtime;
    worst = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      gbps = real'(beats_accepted[k] - beats0[k]) * 128.0 / (real'(cyc - c0) * period_ns);
      $display("NOTE slice %0d: %0d beats in %0d cycles, %0.2f Gb/s", k, beats_accepted[k] - beats0[k], cyc - c0, gbps);
      if (gbps < worst) worst = gbps;
    end
    mps = real'(events_accepted - events0) * 1000.0 / (real'(cyc - c0) * period_ns);
    $display("FIGURE slice_gbps %0.2f", worst);
    $display("FIGURE event_mps %0.2f", mps);
    $display("FIGURE full_start_ns %0.1f", t0 / 1000.0);
    $display("FIGURE full_end_ns %0.1f", t1 / 1000.0);

    // idle window: pairs open, nothing owed
    drain();
    wait_settled();
    eg0 = eg_packets;
    rf0 = rf_requests;
    events0 = events_accepted;
    credits0 = m.credit_count;
    t0 = $realtime;
    cycles(window);
    t1 = $realtime;
    if (eg_packets != eg0 || rf_requests != rf0 || events_accepted != events0 || m.credit_count != credits0)
      bench_fail("activity during the idle window");
    $display("FIGURE idle_start_ns %0.1f", t0 / 1000.0);
    $display("FIGURE idle_end_ns %0.1f", t1 / 1000.0);
    $display("NOTE credits checked %0d, egress packets %0d, refetches %0d, aborts %0d, forwarded ring packets %0d",
             m.credit_count, eg_packets, rf_requests, m.slices[0].eg_abort_cnt + m.slices[1].eg_abort_cnt
             + m.slices[2].eg_abort_cnt + m.slices[3].eg_abort_cnt, ring_forwarded);
    if (eg_packets == 0) bench_fail("no replay seen in the workload");
    check_counters();
    reg_expect(REG_EXPIRIES, 0);
  endtask

  // Filler events of other pairs
  function automatic void filler_events(int n, int list[$]);
    for (int i = 0; i < n; i++) push_event(engine_ack_word(list[rng.range(0, list.size() - 1)]));
  endfunction

  // Retransmit request on the pair's current state, SACK blocks kept
  function automatic void send_trigger(int p);
    send_ack(p, p_acked[p], 4'b1000);
  endfunction

  // 2. Events of one pair 1 to 4 cycles apart, mixed with other pairs. Each
  // case leaves its pair with an edge and SACK blocks that a later trigger
  // shows, so an event that misses its predecessor changes a credit or a replay.
  localparam int SAME_PAIR_CASES = 12;

  task automatic test_same_pair();
    int        subjects[$];
    int        fillers[$];
    int        reopen[$];
    int        x;
    bit [31:0] s [8];
    bit [31:0] e [8];
    watchdog_limit = 60000;
    m.exact_walk = 1;
    pick_pairs(20, 3, fillers);
    for (int c = 0; c < SAME_PAIR_CASES - 1; c++)
      for (int k = 0; k < 4; k++) subjects.push_back(k * 64 + 1 + c);
    open_pairs(subjects);
    open_pairs(fillers);
    foreach (subjects[i]) for (int j = 0; j < 8; j++) queue_packet(subjects[i], rng.range(1, 5), rng.range(1, 16));
    foreach (fillers[i]) for (int j = 0; j < 4; j++) queue_packet(fillers[i], rng.range(1, 5), rng.range(1, 16));
    wait_ingress_idle();
    cycles(16);
    ack_permille = 500;
    sack_permille = 0;
    rtx_permille = 0;

    for (int d = 1; d <= 4; d++) begin
      for (int c = 0; c < SAME_PAIR_CASES; c++) begin
        x = ((d + c) % 4) * 64 + 1 + c;
        if (c < SAME_PAIR_CASES - 1) begin
          for (int j = 0; j < 8; j++) begin
            s[j] = sent_seq(x, j);
            e[j] = sent_end(x, j);
          end
        end
        case (c)
          // edge moves
          0: begin
            send_ack(x, e[0]);
            filler_events(d - 1, fillers);
            send_ack(x, e[2]);
          end
          1: begin
            send_ack(x, e[2]);
            filler_events(d - 1, fillers);
            send_ack(x, e[0]);
          end
          // blocks kept by an ACK without flags
          2: begin
            send_ack(x, p_acked[x], 4'b0001, {128'h0, blk(s[3], e[4])});
            filler_events(d - 1, fillers);
            send_ack(x, e[0]);
          end
          // trigger right after new blocks
          3: begin
            send_ack(x, e[0], 4'b0001, {128'h0, blk(s[4], e[5])});
            filler_events(d - 1, fillers);
            send_trigger(x);
          end
          4: begin
            send_close(x);
            filler_events(d - 1, fillers);
            send_open(x);
            reopen.push_back(x);
          end
          5: begin
            send_ack(x, e[1]);
            filler_events(d - 1, fillers);
            send_close(x);
          end
          // an event with only block 2 leaves no blocks
          6: begin
            send_ack(x, p_acked[x], 4'b0011, {64'h0, blk(s[2], e[3]), blk(s[5], e[5])});
            filler_events(d - 1, fillers);
            send_ack(x, p_acked[x], 4'b0100, {blk(s[3], e[3]), 128'h0});
          end
          // block 2 of a full event is not kept
          7: begin
            send_ack(x, p_acked[x], 4'b0111, {blk(s[2], e[2]), blk(s[3], e[3]), blk(s[5], e[5])});
            filler_events(d - 1, fillers);
            send_ack(x, e[0]);
          end
          // the edge passes block 0, block 1 stays
          8: begin
            send_ack(x, p_acked[x], 4'b0011, {64'h0, blk(s[5], e[6]), blk(s[2], e[2])});
            filler_events(d - 1, fillers);
            send_ack(x, e[2]);
          end
          // new blocks replace the stored ones
          9: begin
            send_ack(x, p_acked[x], 4'b0001, {128'h0, blk(s[4], e[4])});
            filler_events(d - 1, fillers);
            send_ack(x, p_acked[x], 4'b0010, {64'h0, blk(s[6], e[6]), 64'h0});
          end
          // an ACK right after a trigger, served before or after it
          10: begin
            send_trigger(x);
            filler_events(d - 1, fillers);
            send_ack(x, e[1], 4'b0001, {128'h0, blk(s[3], e[3])});
          end
          default: begin
            send_open(x);
            filler_events(d - 1, fillers);
            send_close(x);
            reopen.push_back(x);
          end
        endcase
        filler_events(rng.range(0, 3), fillers);
      end
    end
    // unknown kinds with every flag set must change nothing
    foreach (subjects[i])
      push_event(ev_word(subjects[i], 3 + i % 13, 4'b1111, p_nxt[subjects[i]],
                         {blk(p_nxt[subjects[i]] - 3, p_nxt[subjects[i]] - 2), blk(p_nxt[subjects[i]] - 5, p_nxt[subjects[i]] - 4),
                          blk(p_nxt[subjects[i]] - 7, p_nxt[subjects[i]] - 6)}));
    wait_events_sent();

    // later behaviour: close credits, then a retransmit request on every open subject
    foreach (reopen[i]) wait_state(reopen[i], PS_CLOSED, 5000);
    for (int d = 1; d <= 4; d++) wait_state(((d + 5) % 4) * 64 + 6, PS_CLOSED, 5000);
    wait_quiet(32, 20000);
    foreach (reopen[i]) begin
      open_pair(reopen[i]);
      for (int j = 0; j < 3; j++) queue_packet(reopen[i], rng.range(1, 4), rng.range(1, 16));
    end
    wait_ingress_idle();
    foreach (subjects[i]) if (p_state[subjects[i]] == PS_OPEN) send_trigger(subjects[i]);
    foreach (reopen[i]) send_trigger(reopen[i]);
    wait_quiet(32, 20000);

    // a second round on the same pairs, after the first replays are done
    foreach (subjects[i])
      if (p_state[subjects[i]] == PS_OPEN && p_sent[subjects[i]].size() > 2) begin
        x = subjects[i];
        send_ack(x, sent_end(x, 0), 4'b1001, {128'h0, blk(sent_seq(x, 2), sent_end(x, p_sent[x].size() - 1))});
      end
    wait_quiet(32, 20000);
    $display("NOTE same-pair run: %0d egress packets, %0d refetches", eg_packets, rf_requests);
    if (eg_packets + rf_requests < 40) bench_fail("too few replays in the same-pair run");
    drain();
    check_counters();
  endtask

  // 3. Egress held off for long stretches while ingress runs at full rate
  task automatic test_eg_stall();
    int     list[$];
    longint aborts;
    watchdog_limit = 60000;
    pick_pairs(8, 8, list);
    open_pairs(list);
    ack_permille = 300;
    sack_permille = 30;
    rtx_permille = 25;
    eg_mode = EGM_STRETCH;
    eg_low_min = 300;
    eg_low_max = 1500;
    eg_high_min = 20;
    eg_high_max = 200;
    for (int k = 0; k < 4; k++) rf_permille[k] = 900;
    start_traffic(list, 3, 92);
    cycles(14000);
    drain();
    aborts = 0;
    for (int k = 0; k < 4; k++) aborts += m.slices[k].eg_abort_cnt;
    $display("NOTE egress stalls: %0d egress packets, %0d aborts, %0d refetches", eg_packets, aborts, rf_requests);
    if (aborts == 0) bench_fail("no replay was cut by an abort beat, so the overwrite path went unchecked");
    check_counters();
  endtask

  // 4. One- and two-beat packets: rates and the descriptor limit
  task automatic measure_rate(int beats_lo, int beats_hi, int window, string what, real want, real slack);
    longint beats0 [4];
    real    rate;
    cycles(200);
    for (int k = 0; k < 4; k++) beats0[k] = beats_accepted[k];
    cycles(window);
    for (int k = 0; k < 4; k++) begin
      rate = real'(beats_accepted[k] - beats0[k]) / real'(window);
      $display("NOTE %s, slice %0d: %0.3f beats a cycle", what, k, rate);
      if (rate < want - slack || rate > want + slack)
        bench_fail($sformatf("%s on slice %0d: %0.3f beats a cycle, expected %0.3f", what, k, rate, want));
    end
  endtask

  // Release serves pairs in turn. Slice 2 is full, pair b holding 191
  // packets, when b's ACK arrives among ACKs for pair a in every cycle.
  // Each of those moves a's edge by one byte inside its one long packet, so
  // a has release work all the time. The descriptors of b must still come
  // back in time, which the ingress monitor sees as tready rising.
  task automatic release_in_turn();
    int a;
    int b;
    a = 2 * 64 + 24;
    b = 2 * 64 + 25;
    open_pairs('{a, b});
    queue_packet(a, 92, 16);
    wait_packets(a);
    for (int i = 0; i < DESCRIPTORS - 1; i++) queue_packet(b, 1, rng.range(1, 16));
    while (m.slices[2].in_use < DESCRIPTORS) @(tick);
    wait_packets(b);
    cycles(100);
    for (int i = 0; i < 800; i++) begin
      send_ack(a, p_acked[a] + 1);
      if (i == 100) ack_sent(b);
    end
    wait_events_sent();
    ack_all(a);
    wait_quiet(32, 20000);
    wait_settled();
    reg_expect(slice_reg(REG_FREE, 2), DESCRIPTORS);
  endtask

  task automatic test_short_packets();
    int        list[$];
    int        p;
    bit [31:0] r;
    watchdog_limit = cyc + 60000;
    pick_pairs(30, 4, list);
    open_pairs(list);

    // descriptor limit on slice 2: 200 packets and no ACK
    p = 2 * 64 + 30;
    for (int i = 0; i < 200; i++) queue_packet(p, 1, rng.range(1, 16));
    while (m.slices[2].in_use < DESCRIPTORS) @(tick);
    cycles(100);
    if (p_queued[p] != 200 - DESCRIPTORS) bench_fail($sformatf("%0d packets stored with no free descriptor", 200 - p_queued[p]));
    reg_read(slice_reg(REG_FREE, 2), r);
    if (r != 0) bench_fail($sformatf("FREE of slice 2 reads %0d with every descriptor in use", r));
    ack_sent(p);
    wait_packets(p);
    ack_sent(p);
    wait_quiet(32, 20000);
    wait_settled();
    reg_expect(slice_reg(REG_FREE, 2), DESCRIPTORS);
    release_in_turn();

    // sustained rates, ACKs covering the newest packet
    ack_permille = 1000;
    partial_permille = 0;
    ack_newest = 1;
    start_traffic(list, 1, 1);
    measure_rate(1, 1, 2000, "one-beat packets", 0.5, 0.002);
    for (int k = 0; k < 4; k++) begin
      in_min_beats[k] = 2;
      in_max_beats[k] = 2;
    end
    measure_rate(2, 2, 2000, "two-beat packets", 1.0, 0.002);
    for (int k = 0; k < 4; k++) in_min_beats[k] = 1;
    cycles(2000);
    drain();
    check_counters();
  endtask

  // 5. Timer bound of a pair that gets no ACK while every other pair does
  task automatic test_timer_bound();
    int        list[$];
    int        victim;
    int        guard;
    longint    restart;
    longint    bound;
    bit [31:0] r;
    watchdog_limit = 160000;
    victim = 64 + 37;
    guard = 2 * 64 + 50;
    for (int p = 0; p < 256; p++) list.push_back(p);
    open_pairs(list);

    // The guard is stored with RTO 16, and RTO is written only after the sweep
    // that follows its restart, so its deadline stays 16 ticks away.
    queue_packet(guard, 4, 16);
    wait_packets(guard);
    while (cyc <= m.pairs[guard].last_restart + TICK_CYCLES + TIMER_SLACK) @(tick);
    reg_write(REG_RTO, 2);
    for (int i = 0; i < 3; i++) queue_packet(victim, rng.range(3, 8), 16);
    wait_packets(victim);
    list.delete();
    for (int p = 0; p < 256; p++) if (p != victim && p != guard) list.push_back(p);
    ack_permille = 1000;
    partial_permille = 100;
    start_traffic(list, 3, 12);
    restart = m.pairs[victim].last_restart;
    bound = restart + longint'(m.rto_high_after(restart) + 2) * TICK_CYCLES;
    while (m.timer_served_cycle[victim] <= restart) begin
      @(tick);
      if (cyc > bound + 600)
        bench_fail($sformatf("no timer replay of pair %0d within RTO + 2 ticks of its restart in cycle %0d", victim, restart));
    end
    $display("NOTE pair %0d: timer replay %0d cycles after its last restart, bound %0d; ev_ready dropped %0d times",
             victim, m.timer_served_cycle[victim] - restart, bound - restart, ev_drops);
    cycles(300);
    drain();
    reg_read(REG_EXPIRIES, r);
    if (r == 0) bench_fail("EXPIRIES reads 0 after a timer replay");
    check_counters();
    timer_each_pair();
    long_sweep();
    neighbour_restarts();

    // Every timer has fired once since the last restarts, so no expiry is
    // left to count. A write of any value clears EXPIRIES.
    cycles(2 * TICK_CYCLES + 1000);
    reg_read(REG_EXPIRIES, r);
    if (r == 0) bench_fail("EXPIRIES reads 0 after the long sweep");
    reg_write(REG_EXPIRIES, 32'h8000_0001);
    reg_expect(REG_EXPIRIES, 0);
    reg_write(REG_RTO, 16);
    check_counters();
  endtask

  // Small ACKs that restart the timer of a pair without freeing a packet
  bit keepalive_on [256];

  task automatic keepalive(int p, int period);
    while (keepalive_on[p]) begin
      cycles(period);
      if (keepalive_on[p]) send_ack(p, p_acked[p] + 1);
    end
  endtask

  // A retransmit request with a SACK hole for each of the 64 pairs of slice 2,
  // accepted in 64 consecutive cycles. Every pair's hole must be replayed.
  // The hole packets are written first, so the oldest are near the write
  // front when the requests come and go to the refetch port with near set.
  //
  // The specification gives the egress rate (one beat a cycle, one packet at
  // a time) but no scheduler latency. The bound is therefore the egress time
  // of every hole beat plus BURST_DESC_CYCLES for each descriptor the walks
  // read (each hole packet and the packet each walk stops at), counted from
  // the last request's credit cycle. It stays far below the first possible
  // timer expiry, and the header's timer bit tells the two apart as well.
  localparam int BURST_DESC_CYCLES = 16;

  task automatic trigger_burst();
    int     list[$];
    int     holes [64];
    longint bound;
    longint e0;
    longint first;
    longint last;
    longint c0;
    longint done;
    longint eg0;
    longint rf0;
    int     k;
    k = 2;
    for (int i = 0; i < 64; i++) list.push_back(k * 64 + i);
    open_pairs(list);

    // hole packets first, then the packet each block covers
    bound = 0;
    for (int i = 0; i < 64; i++) begin
      holes[i] = (i % 3 == 0) ? 2 : 1;
      bound += BURST_DESC_CYCLES * (holes[i] + 1);
    end
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 64; i++)
        if (j < holes[i]) begin
          queue_packet(list[i], 1 + (i + j) % 2, rng.range(1, 16));
          bound += 1 + (i + j) % 2;
        end
    foreach (list[i]) queue_packet(list[i], 4, 16);
    wait_ingress_idle();
    cycles(16);

    e0 = events_accepted;
    eg0 = eg_packets;
    rf0 = rf_requests;
    foreach (list[i]) begin
      int n;
      n = p_sent[list[i]].size();
      send_ack(list[i], p_acked[list[i]], 4'b1001, {128'h0, blk(sent_seq(list[i], n - 1), sent_end(list[i], n - 1))});
    end
    first = 0;
    while (events_accepted < e0 + 64) begin
      @(tick);
      if (first == 0 && events_accepted > e0) first = cyc;
      if (ev_q.size() == 0 && !ev_valid && events_accepted < e0 + 64) bench_fail("bench: requests of the burst lost");
      if (cyc > first + 1000 && first != 0) bench_fail("requests of the burst not accepted within 1000 cycles");
    end
    last = cyc;
    if (last - first != 63)
      bench_fail($sformatf("bench: the 64 requests took %0d cycles to be accepted", last - first + 1));

    c0 = last + CREDIT_DELAY;
    bound += c0;
    while (m.exact_owed() != 0) begin
      @(tick);
      if (cyc > bound) bench_fail($sformatf("holes not replayed %0d cycles after the requests:%s", cyc - c0, m.exact_missing()));
    end
    done = cyc;
    foreach (list[i])
      if (replay_offer_cycle[list[i]] <= first)
        bench_fail($sformatf("no replay of pair %0d after its request", list[i]));
    $display("NOTE 64 requests on slice %0d: holes replayed as %0d egress packets and %0d refetches, %0d cycles after the last credit cycle, bound %0d",
             k, eg_packets - eg0, rf_requests - rf0, done - c0, bound - c0);
    foreach (list[i]) ack_all(list[i]);
    wait_quiet(32, 10000);
  endtask

  // Every pair keeps its own cursor. Each of the 256 pairs stores three
  // packets and gets three retransmit requests, one after another: the
  // first names a block on the second packet and replays the first, the
  // second names a block on the third packet and goes on from the second,
  // and the third repeats the second and replays nothing. That is two
  // packets a pair, from the ring or refetched.
  task automatic cursor_every_pair();
    int     list[$];
    longint seen;
    longint replays;
    for (int p = 0; p < 256; p++) begin
      if (p_state[p] == PS_CLOSED) send_open(p);
      list.push_back(p);
    end
    foreach (list[i]) wait_state(list[i], PS_OPEN);
    foreach (list[i]) ack_all(list[i]);
    wait_quiet(32, 10000);
    wait_settled();
    for (int j = 0; j < 3; j++) foreach (list[i]) queue_packet(list[i], 1, rng.range(1, 16));
    wait_ingress_idle();
    cycles(16);

    seen = eg_packets + rf_requests;
    for (int round = 0; round < 3; round++) begin
      foreach (list[i]) begin
        int x;
        x = list[i];
        if (round == 0) send_ack(x, p_acked[x], 4'b1001, {128'h0, blk(sent_seq(x, 1), sent_end(x, 1))});
        else send_ack(x, p_acked[x], 4'b1001, {128'h0, blk(sent_seq(x, 2), sent_end(x, 2))});
      end
      wait_quiet(32, 10000);
    end
    replays = eg_packets + rf_requests - seen;
    $display("NOTE three requests on each of 256 pairs: %0d replays", replays);
    if (replays != 2 * 256) bench_fail($sformatf("%0d replays for three requests on each of 256 pairs, expected 512", replays));
    foreach (list[i]) ack_all(list[i]);
    wait_quiet(32, 10000);
    wait_settled();
  endtask

  // 6. Two SACK holes replayed, a trigger for each pair of a slice, and a
  // freed descriptor reused by another pair
  task automatic test_reuse_holes();
    int        d;
    int        a;
    int        b;
    longint    c0;
    longint    seen;
    bit [31:0] s [6];
    bit [31:0] e [6];
    watchdog_limit = 60000;
    m.exact_walk = 1;

    // Two holes: the first request replays the first hole and stops at the
    // first block. The second one names only the second block, so it goes on
    // from that block up to the second block.
    d = 3 * 64 + 5;
    open_pair(d);
    for (int j = 0; j < 6; j++) queue_packet(d, rng.range(3, 6), 16);
    wait_packets(d);
    for (int j = 0; j < 6; j++) begin
      s[j] = sent_seq(d, j);
      e[j] = sent_end(d, j);
    end
    seen = eg_packets + rf_requests;
    send_ack(d, p_acked[d], 4'b1011, {64'h0, blk(s[5], e[5]), blk(s[2], e[3])});
    wait_quiet(32, 10000);
    if (eg_packets + rf_requests - seen != 2) bench_fail("first hole not replayed as two packets");
    send_ack(d, p_acked[d], 4'b1001, {128'h0, blk(s[5], e[5])});
    wait_quiet(32, 10000);
    if (eg_packets + rf_requests - seen != 5) bench_fail("second hole not replayed");
    ack_all(d);
    wait_quiet(32, 10000);

    trigger_burst();
    cursor_every_pair();

    // Descriptor reuse. Every descriptor of slice 0 is in use when the timer
    // of pair a fires, so the one freed from its first packet holds bytes of
    // pair b. Small ACKs restart the timer of b, so none of its replays is legal.
    a = 3;
    b = 4;
    reg_write(REG_RTO, 2);
    open_pair(a);
    open_pair(b);
    queue_packet(a, 4, 16);
    queue_packet(a, 4, 16);
    wait_packets(a);
    send_ack(a, sent_end(a, 0));
    wait_events_sent();
    cycles(100);
    for (int i = 0; i < DESCRIPTORS - 2; i++) queue_packet(b, 1, 16);
    wait_packets(b);
    keepalive_on[b] = 1;
    fork
      keepalive(b, 2000);
    join_none
    queue_packet(a, 1, 8);
    wait_packets(a);
    if (m.slices[0].in_use != DESCRIPTORS) bench_fail($sformatf("slice 0 holds %0d packets, expected %0d", m.slices[0].in_use, DESCRIPTORS));
    c0 = cyc;
    while (m.timer_served_cycle[a] <= c0) begin
      @(tick);
      if (cyc > c0 + 4 * TICK_CYCLES + 600) bench_fail($sformatf("no timer replay of pair %0d", a));
    end
    keepalive_on[b] = 0;
    cycles(200);
    reg_write(REG_RTO, 16);
    drain();
    check_counters();
  endtask

`endif
