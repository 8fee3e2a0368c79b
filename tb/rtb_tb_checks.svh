// Monitors: every transfer goes to the model, every output rule is checked
// Compiled only where rtb_tb includes it, so the file may also be listed as a source
`ifdef RTB_TB_BODY

  // Monitor state
  int         ev_hist[$];
  bit         ev_ready_q;
  longint     ev_drops;
  longint     events_accepted;
  longint     beats_accepted [4];
  longint     eg_beats;
  longint     eg_packets;
  longint     rf_requests;
  longint     eg_seen_cycle [256];
  longint     rf_seen_cycle [256][3];
  bit         eg_wait;
  bit [208:0] eg_held;
  bit [3:0]   rf_wait;
  bit [127:0] rf_held [4];
  longint     replay_offer_cycle [256];
  longint     close_credit_cycle [256];

  // Replay order on egress, and the cycles of timer replays of each pair.
  // sweep_seen is the first timer replay of the last burst, which comes
  // a few hundred cycles at most after the start of the sweep that sent it.
  int         eg_order [$];
  longint     timer_seen [256][$];
  longint     sweep_seen = -100000;

  // Optional trace of one pair (+trace_pair=<n>)
  int trace_pair = -1;
  int trace_slice = -1;

  initial begin
    void'($value$plusargs("trace_pair=%d", trace_pair));
    void'($value$plusargs("trace_slice=%d", trace_slice));
  end

  function automatic void trace(int p, string what);
    if (p == trace_pair || p / 64 == trace_slice) $display("TRACE %0d pair %0d: %s", cyc, p, what);
  endfunction

  // Edges after rst_n is first sampled low from which every output is judged
  // low. +reset_act=<n> moves it and the hub outputs with it, for diagnosis only.
  int reset_act = RESET_ACT;

  initial void'($value$plusargs("reset_act=%d", reset_act));

  function automatic void check_all_low(string when);
    if (in_tready != 0 || ev_ready || eg_tvalid || rf_valid != 0 || ev_credit_valid != 0)
      bench_fail($sformatf("%s: in_tready %b ev_ready %b eg_tvalid %b rf_valid %b ev_credit_valid %b",
                           when, in_tready, ev_ready, eg_tvalid, rf_valid, ev_credit_valid));
  endfunction

  function automatic void check_hub_low(string when);
    if (ev_ready || eg_tvalid || ev_credit_valid != 0)
      bench_fail($sformatf("%s: ev_ready %b eg_tvalid %b ev_credit_valid %b",
                           when, ev_ready, eg_tvalid, ev_credit_valid));
  endfunction

  // End of the sweep, taken from the rise of ev_ready
  bit sweep_done;

  // Every pair is closed after a core reset
  function automatic void reset_engine_view();
    for (int p = 0; p < 256; p++) begin
      p_state[p] = PS_CLOSED;
      p_sent[p].delete();
    end
    eg_wait = 0;
    rf_wait = 0;
    ev_hist.delete();
  endfunction

  function automatic void packet_done(int k, packet_c pk);
    int p;
    p = int'(in_cur[k].pair);
    p_queued[p]--;
    if (pk != null && pk.stored && m.pairs[pk.pair].state == ST_OPEN && p_state[p] == PS_OPEN)
      p_sent[p].push_back({pk.seq, pk.len});
  endfunction

  // A drop needs one slice's events accepted in EXPIRY_WAIT cycles in a row,
  // ending at most EXPIRY_SLOT_LAG cycles before it
  function automatic void check_ev_ready();
    bit waited;
    if (ev_ready) return;
    if (!ev_ready_q) bench_fail("ev_ready low for two cycles in a row");
    waited = 0;
    for (int lag = 0; lag <= EXPIRY_SLOT_LAG; lag++) begin
      bit same;
      same = ev_hist.size() >= lag + EXPIRY_WAIT && ev_hist[lag] >= 0;
      for (int i = lag; same && i < lag + EXPIRY_WAIT; i++) if (ev_hist[i] != ev_hist[lag]) same = 0;
      if (same) waited = 1;
    end
    if (!waited) bench_fail($sformatf("ev_ready low although no slice had %0d events accepted in a row before it", EXPIRY_WAIT));
    ev_drops++;
  endfunction

  function automatic void check_tready(int k);
    int rule;
    rule = m.tready_rule(k, cyc);
    if (rule == 0 && in_tready[k]) bench_fail($sformatf("in%0d_tready high where it must be low", k));
    if (rule == 1 && !in_tready[k]) bench_fail($sformatf("in%0d_tready low where it must be high", k));
  endfunction

  // A raised valid keeps itself and its data until the transfer. The cycle
  // in which a replay's valid rose is kept for the tests.
  function automatic void check_held();
    bit [208:0] eg_now;
    eg_now = {eg_tdata, eg_tkeep, eg_tlast, eg_tuser};
    if (eg_wait && (!eg_tvalid || eg_now != eg_held)) bench_fail("egress beat changed or dropped before its transfer");
    if (eg_tvalid && !eg_wait && eg_tuser[63]) replay_offer_cycle[eg_tuser[7:0]] = cyc;
    eg_wait = eg_tvalid && !eg_tready;
    eg_held = eg_now;
    for (int k = 0; k < 4; k++) begin
      if (rf_wait[k] && (!rf_valid[k] || rf_data[k] != rf_held[k]))
        bench_fail($sformatf("refetch request on port %0d changed or dropped before its transfer", k));
      if (rf_valid[k] && !rf_wait[k] && !rf_data[k][118]) replay_offer_cycle[rf_data[k][7:0]] = cyc;
      rf_wait[k] = rf_valid[k] && !rf_ready[k];
      rf_held[k] = rf_data[k];
    end
  endfunction

  function automatic void credit_view();
    for (int k = 0; k < 4; k++) begin
      if (ev_credit_valid[k]) begin
        bit [41:0] c;
        int p;
        c = ev_credit_data[42 * k +: 42];
        p = int'(c[7:0]);
        trace(p, $sformatf("credit kind %0d bytes %0d", c[9:8], c[41:10]));
        if (c[9:8] == CR_OPEN && p_state[p] == PS_OPENING) p_state[p] = PS_OPEN;
        if (c[9:8] == CR_CLOSE) begin
          p_state[p] = PS_CLOSED;
          close_credit_cycle[p] = cyc;
        end
      end
    end
  endfunction

  function automatic void timer_replay_seen(int p);
    if (timer_seen[p].size() >= 64) void'(timer_seen[p].pop_front());
    timer_seen[p].push_back(cyc);
    if (cyc - sweep_seen > 2000) sweep_seen = cyc;
  endfunction

  // First timer replay of pair p after cycle c, or 0
  function automatic longint timer_after(int p, longint c);
    foreach (timer_seen[p][i]) if (timer_seen[p][i] > c) return timer_seen[p][i];
    return 0;
  endfunction

  // One clk edge in normal operation
  function automatic void monitor_cycle();
    bit judged;
    judged = hi_count > SWEEP_MAX;

    // events
    if (judged) check_ev_ready();
    ev_ready_q = ev_ready;
    if (ev_acc) begin
      int s;
      trace(int'(ev_data[7:0]), $sformatf("event kind %0d flags %b ack 0x%08h blocks %h", ev_data[11:8], ev_data[15:12], ev_data[47:16], ev_data[239:48]));
      m.event_accepted(cyc, ev_data);
      events_accepted++;
      s = int'(ev_data[7:6]);
      ev_hist.push_front(s);
    end else begin
      ev_hist.push_front(-1);
    end
    if (ev_hist.size() > EXPIRY_WAIT + EXPIRY_SLOT_LAG) void'(ev_hist.pop_back());

    // ingress
    for (int k = 0; k < 4; k++) begin
      if (k == trace_slice)
        $display("TRACE %0d slice %0d: tvalid %b tready %b tlast %b in use %0d", cyc, k, in_tvalid[k], in_tready[k], in_tlast[k], m.slices[k].in_use);
      if (judged) check_tready(k);
      if (in_acc[k]) begin
        packet_c pk;
        beats_accepted[k]++;
        if (in_beat[k] == 0) begin
          p_started[in_cur[k].pair]++;
          trace(int'(in_cur[k].pair), $sformatf("first beat seq 0x%08h", in_cur[k].seq));
        end
        pk = m.ingress_beat(k, cyc, in_tdata[k], in_tkeep[k], in_tlast[k], in_tuser[k], 0);
        if (in_tlast[k]) begin
          if (pk != null) trace(pk.pair, $sformatf("packet seq 0x%08h len %0d stored %0d line %0d", pk.seq, pk.len, pk.stored, pk.first_line));
          packet_done(k, pk);
        end
      end
    end

    // egress and refetch
    check_held();
    if (eg_tvalid && eg_tready) begin
      if (eg_tuser[63]) begin
        trace(int'(eg_tuser[7:0]), $sformatf("egress seq 0x%08h len %0d timer %0d", eg_tuser[39:8], eg_tuser[52:40], eg_tuser[62]));
        eg_seen_cycle[eg_tuser[7:0]] = cyc;
        eg_packets++;
        eg_order.push_back(int'(eg_tuser[7:0]));
        if (eg_tuser[62]) timer_replay_seen(int'(eg_tuser[7:0]));
      end
      eg_beats++;
      m.egress_beat(cyc, eg_tdata, eg_tkeep, eg_tlast, eg_tuser);
    end
    for (int k = 0; k < 4; k++) begin
      if (rf_valid[k] && rf_ready[k]) begin
        int kind;
        kind = rf_data[k][118] ? RF_CUT : (rf_data[k][117] ? RF_TIMER : RF_ACK);
        trace(int'(rf_data[k][7:0]), $sformatf("refetch timer %0d cut %0d near %0d seq 0x%08h len %0d offset %0d last %0d edge 0x%08h",
                                               rf_data[k][117], rf_data[k][118], rf_data[k][127], rf_data[k][39:8],
                                               rf_data[k][52:40], rf_data[k][84:77], rf_data[k][126:119], rf_data[k][116:85]));
        rf_requests++;
        if (rf_data[k][117] && !rf_data[k][118]) timer_replay_seen(int'(rf_data[k][7:0]));
        m.refetch(cyc, k, rf_data[k]);
        rf_seen_cycle[rf_data[k][7:0]][kind] = cyc;
      end
    end

    // credits
    m.ports_held(eg_tvalid, rf_valid);
    m.check_credits(cyc, ev_credit_valid, ev_credit_data);
    credit_view();
  endfunction

  always @(posedge clk) begin
    cyc++;
    m.tick(cyc);
    in_acc = in_tvalid & in_tready;
    ev_acc = ev_valid && ev_ready;
    if (!rst_n) begin
      hi_count = 0;
      sweep_done = 0;
      low_count++;
      if (low_count == 1) begin
        m.core_reset(cyc);
        reset_engine_view();
      end
      if (low_count < reset_act) begin
        // the reset has not acted yet: beats taken now belong to a cut packet
        for (int k = 0; k < 4; k++) begin
          if (in_acc[k]) begin
            void'(m.ingress_beat(k, cyc, in_tdata[k], in_tkeep[k], in_tlast[k], in_tuser[k], 1));
            if (in_tlast[k]) p_queued[in_cur[k].pair]--;
          end
        end
      end
      if (low_count >= reset_act - (RESET_ACT - RESET_ACT_HUB))
        check_hub_low($sformatf("%0d cycles into the core reset", low_count - 1));
      if (low_count >= reset_act)
        check_all_low($sformatf("%0d cycles into the core reset", low_count - 1));
    end else begin
      if (low_count > 0 && low_count < RESET_MIN_LOW)
        bench_fail($sformatf("bench: rst_n low for only %0d cycles", low_count));
      low_count = 0;
      if (hi_count < 1000000000) hi_count++;
      if (hi_count <= SWEEP_MIN) begin
        check_all_low("during the reset sweep");
      end else begin
        if (ev_ready) sweep_done = 1;
        if (!sweep_done && (eg_tvalid || rf_valid != 0 || ev_credit_valid != 0))
          bench_fail($sformatf("eg_tvalid %b rf_valid %b ev_credit_valid %b before ev_ready rose after the sweep",
                               eg_tvalid, rf_valid, ev_credit_valid));
        monitor_cycle();
      end
    end
    if (cyc > watchdog_limit) bench_fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
    -> tick;
  end

  // Register ring monitor
  int        ring_low;
  int        ring_hi;
  bit        fwd_expect;
  bit [63:0] fwd_word;
  longint    ring_forwarded;
  longint    ring_edges;
  int        ring_after_sweep;
  int        ring_after_reset;

  // What the node may answer to each request, decided when it arrives
  bit        rsp_arrived [32];
  longint    rsp_arrival_edge [32];
  int        rsp_after_sweep [32];
  bit        rsp_busy [32];
  bit        rsp_must_err [32];
  bit        rsp_may_err [32];

  function automatic void ring_request(bit [63:0] w);
    int  tag;
    bit  busy;
    bit  mapped;
    bit  sweeping;
    bit  in_reset;
    tag = int'(w[60:56]);
    busy = 0;
    for (int t = 0; t < 32; t++) if (t != tag && rsp_pending[t] && rsp_arrived[t]) busy = 1;
    mapped = reg_mapped(w[47:32]);
    sweeping = rst_n && !sweep_done;
    // The node learns of a core reset through a synchroniser as well. No time
    // is specified, so it gets the ring cycles it has after the sweep.
    in_reset = !rst_n && ring_after_reset > SWEEP_RING_SYNC;
    rsp_arrived[tag] = 1;
    rsp_arrival_edge[tag] = ring_edges;
    rsp_after_sweep[tag] = (rst_n && sweep_done) ? ring_after_sweep : -1;
    rsp_busy[tag] = busy;
    rsp_must_err[tag] = busy || !mapped || sweeping || in_reset;
    rsp_may_err[tag] = rsp_must_err[tag] || !rst_n || !sweep_done || ring_after_sweep <= SWEEP_RING_SYNC;
  endfunction

  function automatic void ring_response(bit [63:0] w);
    int tag;
    tag = int'(w[60:56]);
    if (!w[62] || w[55:48] != NODE_ID[7:0])
      bench_fail($sformatf("ring_out packet 0x%016h is neither a forwarded packet nor a response of node 0x2A", w));
    if (rsp_lost[tag]) bench_fail($sformatf("ring response 0x%016h of a request lost in a ring reset", w));
    if (!rsp_pending[tag] || !rsp_arrived[tag]) bench_fail($sformatf("ring response 0x%016h with no request outstanding", w));
    if (w[47:32] != rsp_req[tag][47:32] || w[61] != rsp_req[tag][61])
      bench_fail($sformatf("ring response 0x%016h does not fit request 0x%016h", w, rsp_req[tag]));
    if (w[61] && !w[63] && w[31:0] != 0) bench_fail($sformatf("write response 0x%016h carries data", w));
    if (w[63] && !rsp_may_err[tag])
      bench_fail($sformatf("request 0x%016h answered with error, arrived %0d ring cycles after the sweep",
                           rsp_req[tag], rsp_after_sweep[tag]));
    if (!w[63] && rsp_must_err[tag])
      bench_fail($sformatf("request 0x%016h answered without error (%s)", rsp_req[tag],
                           rsp_busy[tag] ? "node busy" : (!reg_mapped(rsp_req[tag][47:32]) ? "unmapped" : "core in reset or sweep")));
    if (w[63] && rsp_busy[tag] && ring_edges != rsp_arrival_edge[tag] + 1)
      bench_fail($sformatf("busy error for request 0x%016h left %0d ring cycles after it arrived, not in its own slot",
                           rsp_req[tag], ring_edges - rsp_arrival_edge[tag]));
    rsp_word[tag] = w;
    rsp_done[tag] = 1;
    rsp_pending[tag] = 0;
    rsp_arrived[tag] = 0;
  endfunction

  bit trace_ring;

  initial trace_ring = $test$plusargs("trace_ring");

  always @(posedge ring_clk) begin
    ring_edges++;
    if (rst_n && sweep_done) ring_after_sweep++;
    else ring_after_sweep = 0;
    if (!rst_n && low_count >= reset_act) ring_after_reset++;
    else ring_after_reset = 0;
    if (trace_ring && (ring_in_valid || ring_out_valid || !ring_rst_n))
      $display("TRACE %0d ring: rst_n %b in %b %h out %b %h", cyc, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    // Until the ring reset acts, packets are still forwarded. Outputs are not
    // judged again until a few cycles after it has ended.
    if (!ring_rst_n) begin
      ring_hi = 0;
      ring_low++;
      if (ring_low >= RING_RESET_ACT) begin
        if (ring_out_valid) bench_fail("ring_out_valid high during the ring reset");
      end else if (fwd_expect) begin
        if (!ring_out_valid || ring_out_data != fwd_word)
          bench_fail($sformatf("ring packet 0x%016h not forwarded before the ring reset acted", fwd_word));
        ring_forwarded++;
      end
      fwd_expect = 0;
      if (ring_low < RING_RESET_ACT - 1 && ring_in_valid && (ring_in_data[62] || ring_in_data[55:48] != NODE_ID[7:0])) begin
        fwd_expect = 1;
        fwd_word = ring_in_data;
      end
    end else begin
      ring_low = 0;
      ring_hi++;
      if (ring_hi > 2) begin
        if (fwd_expect) begin
          if (!ring_out_valid || ring_out_data != fwd_word)
            bench_fail($sformatf("ring packet 0x%016h not forwarded in the next ring cycle", fwd_word));
          ring_forwarded++;
        end else if (ring_out_valid) begin
          ring_response(ring_out_data);
        end
      end
      fwd_expect = 0;
      if (ring_hi > 3 && ring_in_valid) begin
        if (ring_in_data[62] || ring_in_data[55:48] != NODE_ID[7:0]) begin
          fwd_expect = 1;
          fwd_word = ring_in_data;
        end else begin
          ring_request(ring_in_data);
        end
      end
    end
    -> ring_tick;
  end

  // Wait until the block owes nothing and all ports are idle for n cycles
  task automatic wait_quiet(int n, int limit);
    int quiet;
    int t;
    quiet = 0;
    t = 0;
    while (quiet < n) begin
      @(tick);
      t++;
      if (!in_busy[0] && !in_busy[1] && !in_busy[2] && !in_busy[3] && in_tvalid == 0
          && in_q[0].size() + in_q[1].size() + in_q[2].size() + in_q[3].size() == 0
          && ev_q.size() == 0 && !ev_valid && m.drained() && !eg_tvalid && rf_valid == 0)
        quiet++;
      else
        quiet = 0;
      if (t > limit)
        bench_fail($sformatf("block not idle after %0d cycles: credits pending %0d, replays pending %0d%s, aborts unmatched %0d, egress %b, refetch %b",
                             limit, m.credits_pending(), m.exact_owed(), m.exact_missing(), m.abort_q.size(), eg_tvalid, rf_valid));
    end
  endtask

  // Stop every generator
  function automatic void stop_traffic();
    for (int k = 0; k < 4; k++) in_auto[k] = 0;
    ev_auto = 0;
    ring_fwd_permille = 0;
  endfunction

`endif
