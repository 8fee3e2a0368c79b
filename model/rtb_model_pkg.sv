`timescale 1ps/1ps

// Reference model of Woolpack-RTB at its ports, written from the interface
// specification alone. The bench feeds it every accepted transfer and every
// sampled output. It predicts pair states, credits and their cycle, stored
// packets and ring positions, and it judges every replay and refetch request.
package rtb_model_pkg;

  // Sizes and timing
  localparam int SLICES        = 4;
  localparam int PAIRS         = 256;
  localparam int DESCRIPTORS   = 192;
  localparam int SACK_BLOCKS   = 2;
  localparam int CREDIT_DELAY  = 7;
  localparam int CLOSE_ACT     = 4;
  localparam int TICK_CYCLES   = 4096;
  localparam int SWEEP_MIN     = 256;
  localparam int SWEEP_MAX     = 264;
  localparam int NODE_ID       = 8'h2A;
  localparam int ID_VALUE      = 32'h5752_5442;
  localparam int RTO_RESET     = 16;

  // Resets, counted in clock edges from the one that first samples the reset
  // low. The hub outputs are low from the third cycle after that edge and
  // every output from the fifth. The ring reset acts from the third ring cycle.
  localparam int RESET_ACT_HUB  = 4;
  localparam int RESET_ACT      = 6;
  localparam int RESET_MIN_LOW  = 8;
  localparam int RING_RESET_ACT = 4;

  // Ring cycles after the sweep in which the node may still refuse a request
  localparam int SWEEP_RING_SYNC = 4;

  // A timer expiry drops ev_ready after waiting this many cycles for its
  // slice's event slot. The slot logic works on registered events, so the
  // wait may end up to EXPIRY_SLOT_LAG cycles before the drop shows.
  localparam int EXPIRY_WAIT     = 16;
  localparam int EXPIRY_SLOT_LAG = 2;

  // The bench sees a timer restart when the beat or event is accepted, and
  // the wheel some cycles later. An expiry may therefore still fire this
  // long after an observed restart.
  localparam int TIMER_SLACK = 64;

  // Ring distances in lines written after a packet's first line, for any
  // segment alignment. A packet is surely replayable from the ring up to 320
  // lines (384 less 64), can never start from it at 384 lines or more, and
  // cannot be found overwritten below 449 (512 less 63). The start limit
  // also allows eight lines for beats still on their way into the ring.
  localparam int LINES_MUST_EGRESS = 320;
  localparam int LINES_START_LIMIT = 392;
  localparam int LINES_ABORT_MIN   = 449;

  // Refetch near bit. At 448 lines or fewer the front has not entered the
  // packet's segment again for any alignment, and from 513 lines on it surely
  // has. Beats accepted but not yet written may hold the front back by up to
  // LINES_IN_FLIGHT lines.
  localparam int LINES_NEAR_MAX  = 448;
  localparam int LINES_GONE_MIN  = 513;
  localparam int LINES_IN_FLIGHT = 8;

  // Field codes
  localparam int EV_OPEN = 0, EV_ACK = 1, EV_CLOSE = 2;
  localparam int CR_RELEASE = 0, CR_OPEN = 1, CR_CLOSE = 2;
  localparam int ST_CLOSED = 0, ST_OPEN = 1, ST_CLOSING = 2;
  localparam int RF_ACK = 0, RF_TIMER = 1, RF_CUT = 2;

  localparam longint NEVER = -(longint'(1) << 40);
  localparam longint LATER = longint'(1) << 60;

  // Register map
  localparam bit [15:0] REG_ID = 16'h0000, REG_RTO = 16'h0004, REG_EXPIRIES = 16'h0008;
  localparam bit [15:0] REG_STORED = 16'h0100, REG_DROPPED = 16'h0104, REG_REPLAYS = 16'h0108;
  localparam bit [15:0] REG_REFETCHES = 16'h010C, REG_ABORTS = 16'h0110, REG_FREE = 16'h0114;

  function automatic bit reg_mapped(bit [15:0] addr);
    bit [15:0] low;
    if (addr == REG_ID || addr == REG_RTO || addr == REG_EXPIRIES) return 1;
    if (addr < 16'h0100 || addr >= 16'h0200) return 0;
    low = addr & 16'h003F;
    return low <= 16'h0014 && low[1:0] == 0;
  endfunction

  // Failure reporting
  bit failed;
  longint now_cycle;

  function automatic void fail(string msg);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s [cycle %0d]", msg, now_cycle);
    end
    $finish;
  endfunction

  // Serial number arithmetic: a is after b
  function automatic bit seq_after(bit [31:0] a, bit [31:0] b);
    bit [31:0] d;
    d = a - b;
    return (d != 0) && !d[31];
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Word builders
  function automatic bit [239:0] make_event(bit [7:0] pair, bit [3:0] kind, bit [3:0] flags,
                                            bit [31:0] ack,
                                            bit [31:0] s0, bit [31:0] e0,
                                            bit [31:0] s1, bit [31:0] e1,
                                            bit [31:0] s2, bit [31:0] e2);
    return {e2, s2, e1, s1, e0, s0, ack, flags, kind, pair};
  endfunction

  function automatic bit [63:0] make_tuser(bit [7:0] pair, bit [31:0] seq, bit [23:0] handle);
    return {handle, seq, pair};
  endfunction

  function automatic bit [63:0] make_ring(bit [31:0] data, bit [15:0] addr, bit [7:0] node,
                                          bit [4:0] tag, bit write, bit response, bit error);
    return {error, response, write, tag, node, addr, data};
  endfunction

  function automatic bit [41:0] make_credit(bit [7:0] pair, bit [1:0] kind, bit [31:0] bytes);
    return {bytes, kind, pair};
  endfunction

  // Small random generator, so a seed gives the same run on every simulator
  class rng_c;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int lo, int hi);
      bit [31:0] r;
      r = next32();
      return lo + int'({1'b0, r[30:0]} % (hi - lo + 1));
    endfunction

    // true with probability permille / 1000
    function bit chance(int permille);
      return range(0, 999) < permille;
    endfunction

    function bit [127:0] next128();
      return {next32(), next32(), next32(), next32()};
    endfunction
  endclass

  class packet_c;
    int        id;
    int        serial;
    int        slice;
    int        pair;
    bit [31:0] seq;
    int        len;
    bit [23:0] handle;
    bit [127:0] data[$];
    bit [15:0]  keep[$];
    bit        stored;
    bit        complete;
    bit        freed;
    longint    first_line;
    longint    first_cycle;
    longint    done_cycle;
    longint    close_credit_cycle = LATER;

    function bit [31:0] last_byte();
      return seq + len - 1;
    endfunction

    function bit [31:0] end_seq();
      return seq + len;
    endfunction

    function string name();
      return $sformatf("pair %0d seq 0x%08h len %0d", pair, seq, len);
    endfunction
  endclass

  // One pair state that a trigger may be served with. The scheduler takes
  // the edge and hole as they are when it starts on the trigger, and the
  // bench only learns that moment from the first replay, so a trigger keeps
  // every state its pair passes through until then. For an exact trigger
  // the state also carries its walk, that is the packets it replays and the
  // packet where it stops.
  class cand_c;
    bit [31:0] edge_seq;
    bit [31:0] hole_end;
    int        from;
    int        ids[$];
    int        stop;
    bit        alive;

    function bit listed(int id);
      foreach (ids[i]) if (ids[i] == id) return 1;
      return 0;
    endfunction
  endclass

  // A replay trigger from an ACK with flags bit 3. The close credit cycle of
  // its pair ends it for every replay that begins later.
  class trigger_c;
    longint    cycle;
    longint    lines;
    bit        exact;
    bit        started;
    bit        closed;
    bit        cut;
    longint    close_credit_cycle = LATER;
    int        from[$];
    cand_c     cands[$];
    bit        used[int];
  endclass

  // A timer period of a pair that has ended and in which an expiry could
  // have fired. Its replays may come out much later, with any state the
  // pair passed through before the first of them.
  class timer_rec_c;
    bit [31:0] st_edge[$];
    bit [31:0] st_span[$];
    bit        started;
    longint    lines;
    int        max_fires;
    int        fires;
    bit        seen[int];
    longint    earliest;
    longint    close_credit_cycle = LATER;
  endclass

  // An abort beat, offset in beats
  class abort_c;
    packet_c   pkt;
    int        offset;
    bit        timer;
    bit [31:0] edges[$];
    longint    cycle;
  endclass

  class refetch_c;
    int        slice;
    bit [127:0] data;
    longint    cycle;
  endclass

  // An RTO write by the bench. The core may hold the value from the request
  // on and surely holds it from the response on.
  class rto_change_c;
    longint from_cycle;
    longint until_cycle;
    int     value;
  endclass

  class pair_c;
    int        index;
    int        state;
    bit [31:0] edge_seq;
    bit        blk_valid[SACK_BLOCKS];
    bit [31:0] blk_start[SACK_BLOCKS];
    bit [31:0] blk_end[SACK_BLOCKS];
    packet_c   list[$];
    packet_c   arriving;
    // close bookkeeping
    packet_c   closing_pkts[$];
    longint    close_cycle;
    int        close_count;
    bit        close_wait_tlast;
    longint    close_deadline;
    longint    last_close_credit;
    // walks of ACK triggers, by packet serial number
    int        next_serial;
    int        walk_from[$];
    trigger_c  last_exact;
    bit        walk_uncertain;
    trigger_c  triggers[$];
    // timer periods
    bit        epoch_valid;
    longint    epoch_start;
    bit [31:0] epoch_span;
    longint    epoch_lines;
    int        epoch_fires;
    bit        epoch_seen[int];
    timer_rec_c timer_recs[$];
    longint    last_restart;
    longint    timer_replays;

    function new(int i);
      index = i;
      state = ST_CLOSED;
      close_cycle = NEVER;
      last_close_credit = NEVER;
    endfunction

    function bit [31:0] hole_end();
      bit found;
      bit [31:0] best;
      bit [31:0] d;
      found = 0;
      best = 0;
      for (int j = 0; j < SACK_BLOCKS; j++) begin
        if (blk_valid[j] && seq_after(blk_start[j], edge_seq)) begin
          d = blk_start[j] - edge_seq;
          if (!found || d < best) best = d;
          found = 1;
        end
      end
      return found ? edge_seq + best : edge_seq + 1;
    endfunction

    function int unacked();
      int n;
      n = 0;
      foreach (list[i]) if (!seq_after(edge_seq, list[i].last_byte())) n++;
      return n;
    endfunction

    function void clear_blocks();
      for (int j = 0; j < SACK_BLOCKS; j++) blk_valid[j] = 0;
    endfunction
  endclass

  class slice_c;
    bit        in_packet;
    bit        discard_rest;
    packet_c   cur;
    longint    lines;
    longint    line_cycle[$];
    int        in_use;
    longint    release_q[$];
    longint    release_horizon;
    longint    bubble_edge;
    longint    no_check_edge;
    bit [41:0] exp_credit[longint];
    pair_c     closing[$];
    // counts since the registers were last cleared or reset
    longint    stored_cnt;
    longint    dropped_cnt;
    longint    cut_cnt;
    longint    eg_start_cnt;
    longint    eg_abort_cnt;
    longint    rf_cnt;

    function new();
      bubble_edge = -1;
      no_check_edge = -1;
    endfunction
  endclass

  class rtb_model;
    pair_c     pairs[PAIRS];
    slice_c    slices[SLICES];
    packet_c   by_key[bit [39:0]];
    int        next_id;
    int        rto;
    rto_change_c rto_hist[$];
    bit        exact_walk;
    int        close_act;
    longint    timer_served_cycle[PAIRS];
    // egress packet in progress
    bit        eg_active;
    packet_c   eg_pkt;
    int        eg_index;
    bit        eg_timer;
    bit [31:0] eg_edges[$];
    abort_c    abort_q[$];
    refetch_c  rf2_q[$];
    longint    credit_count;
    longint    event_count;
    longint    near_judged;
    longint    near_open;

    function new();
      for (int p = 0; p < PAIRS; p++) pairs[p] = new(p);
      for (int k = 0; k < SLICES; k++) slices[k] = new();
      rto_write(0, 0, RTO_RESET);
      close_act = CLOSE_ACT;
    endfunction

    // Core reset: every pair closed, lists emptied, timers disarmed,
    // registers back to their reset values
    function void core_reset(longint cyc);
      for (int p = 0; p < PAIRS; p++) begin
        pair_c ps;
        ps = pairs[p];
        foreach (ps.list[i]) ps.list[i].freed = 1;
        ps.list.delete();
        ps.arriving = null;
        ps.closing_pkts.delete();
        ps.state = ST_CLOSED;
        ps.close_cycle = NEVER;
        ps.last_close_credit = cyc;
        ps.close_wait_tlast = 0;
        ps.triggers.delete();
        ps.last_exact = null;
        ps.timer_recs.delete();
        ps.epoch_valid = 0;
        ps.walk_uncertain = 0;
        ps.clear_blocks();
      end
      for (int k = 0; k < SLICES; k++) begin
        slice_c s;
        s = slices[k];
        s.discard_rest = s.in_packet || s.discard_rest;
        s.in_packet = 0;
        s.cur = null;
        s.in_use = 0;
        s.release_q.delete();
        s.release_horizon = 0;
        s.bubble_edge = -1;
        s.exp_credit.delete();
        s.closing.delete();
        clear_counts(k);
      end
      rto_write(cyc, cyc + RESET_MIN_LOW, RTO_RESET);
      eg_active = 0;
      eg_pkt = null;
      abort_q.delete();
      rf2_q.delete();
    endfunction

    function void clear_counts(int k);
      slices[k].stored_cnt = 0;
      slices[k].dropped_cnt = 0;
      slices[k].cut_cnt = 0;
      slices[k].eg_start_cnt = 0;
      slices[k].eg_abort_cnt = 0;
      slices[k].rf_cnt = 0;
    endfunction

    // RTO history
    function void rto_write(longint from_cycle, longint until_cycle, int value);
      rto_change_c r;
      r = new();
      r.from_cycle = from_cycle;
      r.until_cycle = until_cycle;
      r.value = value;
      rto_hist.push_back(r);
      rto = value;
    endfunction

    // Lowest and highest RTO the core may hold at some point of [t0, t1]
    function void rto_bounds(longint t0, longint t1, output int lo, output int hi);
      lo = 32'h7FFF_FFFF;
      hi = 0;
      foreach (rto_hist[i]) begin
        longint upto;
        upto = (i + 1 < rto_hist.size()) ? rto_hist[i + 1].until_cycle : longint'(1) << 62;
        if (rto_hist[i].from_cycle <= t1 && upto >= t0) begin
          if (rto_hist[i].value < lo) lo = rto_hist[i].value;
          if (rto_hist[i].value > hi) hi = rto_hist[i].value;
        end
      end
    endfunction

    // The sweep after a restart sets the deadline with the RTO it finds,
    // and that sweep comes within one tick of the restart
    function int rto_low_after(longint restart);
      int lo;
      int hi;
      rto_bounds(restart, restart + TICK_CYCLES + TIMER_SLACK, lo, hi);
      return lo;
    endfunction

    function int rto_high_after(longint restart);
      int lo;
      int hi;
      rto_bounds(restart, restart + TICK_CYCLES + TIMER_SLACK, lo, hi);
      return hi;
    endfunction

    // Descriptor accounting: a freed descriptor is surely back in the free
    // list only after the release engine had time to read it
    function void release_desc(int k, longint cyc, bit was_in_use);
      slice_c s;
      s = slices[k];
      if (was_in_use) s.in_use--;
      if (s.release_horizon < cyc + 8) s.release_horizon = cyc + 8;
      s.release_horizon += 2;
      s.release_q.push_back(s.release_horizon + 48);
    endfunction

    function int in_flight_releases(int k, longint cyc);
      slice_c s;
      s = slices[k];
      while (s.release_q.size() > 0 && s.release_q[0] < cyc) void'(s.release_q.pop_front());
      return s.release_q.size();
    endfunction

    function bit settled(int k, longint cyc);
      return in_flight_releases(k, cyc) == 0;
    endfunction

    // Lines the slice had stored by the end of cycle t
    function longint lines_at(int k, longint t);
      int lo;
      int hi;
      slice_c s;
      s = slices[k];
      lo = 0;
      hi = s.line_cycle.size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (s.line_cycle[mid] <= t) lo = mid + 1;
        else hi = mid;
      end
      return longint'(lo);
    endfunction

    function int free_expected(int k);
      return DESCRIPTORS - slices[k].in_use;
    endfunction

    // Timer periods. A period runs from one observed restart to the next.
    // Expiry n of a period fires no earlier than n times the RTO after its
    // start, because a served expiry restarts the timer.
    function longint expiry_earliest(pair_c ps, int n);
      return ps.epoch_start + longint'(n) * longint'(rto_low_after(ps.epoch_start)) * TICK_CYCLES;
    endfunction

    // A lower bound for the first expiry of the current period, for the ring
    // position at the replay. The deadline may fall up to a tick early
    // against the restart that the bench sees.
    function longint timer_earliest(pair_c ps);
      return ps.epoch_start + longint'(max_int(rto_low_after(ps.epoch_start) - 1, 0)) * TICK_CYCLES;
    endfunction

    function bit timer_may_fire(pair_c ps, longint cyc);
      if (!ps.epoch_valid || ps.state != ST_OPEN) return 0;
      return cyc >= expiry_earliest(ps, 1);
    endfunction

    function void close_epoch(pair_c ps, longint cyc);
      timer_rec_c r;
      longint span;
      int lo;
      if (ps.epoch_valid && ps.state == ST_OPEN && ps.unacked() > 0
          && timer_may_fire(ps, cyc + TIMER_SLACK)) begin
        r = new();
        r.st_edge.push_back(ps.edge_seq);
        r.st_span.push_back(ps.epoch_span);
        r.lines = ps.epoch_lines;
        r.earliest = timer_earliest(ps);
        lo = rto_low_after(ps.epoch_start);
        span = cyc + TIMER_SLACK - ps.epoch_start;
        r.max_fires = (lo == 0) ? 1000 : int'(span / (longint'(lo) * TICK_CYCLES));
        r.fires = ps.epoch_fires;
        r.seen = ps.epoch_seen;
        r.started = ps.epoch_fires > 0;
        ps.timer_recs.push_back(r);
      end
      ps.epoch_valid = 0;
    endfunction

    function void restart_timer(pair_c ps, longint cyc);
      close_epoch(ps, cyc);
      ps.epoch_valid = 1;
      ps.epoch_start = cyc;
      ps.epoch_span = ps.hole_end() - ps.edge_seq;
      ps.epoch_lines = slices[ps.index / 64].lines;
      ps.epoch_fires = 0;
      ps.epoch_seen.delete();
      ps.last_restart = cyc;
    endfunction

    // Packets of one ACK trigger walk, in list order, from packet serial from
    function void walk(pair_c ps, bit [31:0] e, bit [31:0] h, int from,
                       ref int ids[$], output int stop);
      stop = ps.next_serial;
      foreach (ps.list[i]) begin
        packet_c pk;
        pk = ps.list[i];
        if (pk.serial < from) continue;
        if (!seq_after(h, pk.seq)) begin
          stop = pk.serial;
          break;
        end
        if (!seq_after(e, pk.last_byte())) ids.push_back(pk.id);
      end
    endfunction

    // A trigger that has not started takes the pair's current state
    function void add_state(pair_c ps, trigger_c t);
      bit [31:0] e;
      bit [31:0] h;
      e = ps.edge_seq;
      h = ps.hole_end();
      if (!t.exact) begin
        if (t.cands.size() >= 64) return;
        foreach (t.cands[i]) if (t.cands[i].edge_seq == e && t.cands[i].hole_end == h) return;
        begin
          cand_c c;
          c = new();
          c.edge_seq = e;
          c.hole_end = h;
          c.alive = 1;
          t.cands.push_back(c);
        end
        return;
      end
      foreach (t.from[f]) begin
        cand_c c;
        bit dup;
        dup = 0;
        foreach (t.cands[i])
          if (t.cands[i].edge_seq == e && t.cands[i].hole_end == h && t.cands[i].from == t.from[f]) dup = 1;
        if (dup) continue;
        if (t.cands.size() >= 256) fail($sformatf("bench: trigger of pair %0d took more than 256 states", ps.index));
        c = new();
        c.edge_seq = e;
        c.hole_end = h;
        c.from = t.from[f];
        c.alive = 1;
        walk(ps, e, h, t.from[f], c.ids, c.stop);
        t.cands.push_back(c);
      end
    endfunction

    // Triggers and timer periods ended by a close credit explain no later replay
    function void prune_closed(pair_c ps, longint cyc);
      for (int i = ps.triggers.size() - 1; i >= 0; i--)
        if (ps.triggers[i].close_credit_cycle < cyc) ps.triggers.delete(i);
      for (int i = ps.timer_recs.size() - 1; i >= 0; i--)
        if (ps.timer_recs[i].close_credit_cycle < cyc) ps.timer_recs.delete(i);
    endfunction

    function void add_unique(ref int q[$], input int v);
      foreach (q[i]) if (q[i] == v) return;
      q.push_back(v);
    endfunction

    // Link events
    function void event_accepted(longint cyc, bit [239:0] ev);
      bit [7:0]  pair;
      bit [3:0]  kind;
      bit [3:0]  flags;
      bit [31:0] ack;
      int        k;
      pair_c     ps;
      pair = ev[7:0];
      kind = ev[11:8];
      flags = ev[15:12];
      ack = ev[47:16];
      k = pair[7:6];
      ps = pairs[pair];
      event_count++;
      case (kind)
        EV_OPEN: begin
          if (ps.state == ST_CLOSED) begin
            ps.state = ST_OPEN;
            ps.edge_seq = ack;
            ps.clear_blocks();
            ps.walk_from.delete();
            ps.walk_from.push_back(ps.next_serial);
            ps.last_exact = null;
            ps.walk_uncertain = 0;
            ps.epoch_valid = 0;
            prune_closed(ps, cyc);
            expect_credit(k, cyc + CREDIT_DELAY, make_credit(pair, CR_OPEN, 0));
          end
        end
        EV_ACK: begin
          if (ps.state == ST_OPEN) ack_event(ps, cyc, flags, ack, ev);
        end
        EV_CLOSE: begin
          if (ps.state == ST_OPEN) close_event(ps, cyc);
        end
        default: ;
      endcase
    endfunction

    function void expect_credit(int k, longint at, bit [41:0] c);
      if (slices[k].exp_credit.exists(at)) fail("bench: two credits predicted in one cycle");
      slices[k].exp_credit[at] = c;
    endfunction

    function void ack_event(pair_c ps, longint cyc, bit [3:0] flags, bit [31:0] ack, bit [239:0] ev);
      int k;
      bit [31:0] span;
      k = ps.index / 64;
      if (seq_after(ack, ps.edge_seq)) begin
        close_epoch(ps, cyc);
        expect_credit(k, cyc + CREDIT_DELAY, make_credit(ps.index[7:0], CR_RELEASE, ack - ps.edge_seq));
        ps.edge_seq = ack;
        // fully acknowledged packets leave the list
        for (int i = ps.list.size() - 1; i >= 0; i--) begin
          if (seq_after(ack, ps.list[i].last_byte())) begin
            ps.list[i].freed = 1;
            release_desc(k, cyc, 1);
            ps.list.delete(i);
          end
        end
        if (flags[2:0] != 0) take_blocks(ps, flags, ev);
        drop_blocks(ps);
        restart_timer(ps, cyc);
      end else begin
        if (flags[2:0] != 0) take_blocks(ps, flags, ev);
        drop_blocks(ps);
        span = ps.hole_end() - ps.edge_seq;
        if (ps.epoch_valid && span > ps.epoch_span) ps.epoch_span = span;
      end
      foreach (ps.triggers[i]) if (!ps.triggers[i].closed) add_state(ps, ps.triggers[i]);
      foreach (ps.timer_recs[i]) begin
        timer_rec_c r;
        r = ps.timer_recs[i];
        if (!r.started && r.st_edge.size() < 64
            && (r.st_edge[$] != ps.edge_seq || r.st_span[$] != ps.hole_end() - ps.edge_seq)) begin
          r.st_edge.push_back(ps.edge_seq);
          r.st_span.push_back(ps.hole_end() - ps.edge_seq);
        end
      end
      if (flags[3]) add_trigger(ps, cyc);
    endfunction

    // Blocks 0 and 1 replace the stored ones, and block 2 is never kept
    function void take_blocks(pair_c ps, bit [3:0] flags, bit [239:0] ev);
      for (int j = 0; j < SACK_BLOCKS; j++) begin
        ps.blk_valid[j] = flags[j];
        ps.blk_start[j] = ev[48 + 64 * j +: 32];
        ps.blk_end[j] = ev[80 + 64 * j +: 32];
      end
    endfunction

    function void drop_blocks(pair_c ps);
      for (int j = 0; j < SACK_BLOCKS; j++)
        if (ps.blk_valid[j] && !seq_after(ps.blk_end[j], ps.edge_seq)) ps.blk_valid[j] = 0;
    endfunction

    function void add_trigger(pair_c ps, longint cyc);
      trigger_c t;
      t = new();
      t.cycle = cyc;
      t.lines = slices[ps.index / 64].lines;
      t.exact = exact_walk;
      if (exact_walk) begin
        if (ps.walk_uncertain)
          fail($sformatf("bench: exact trigger for pair %0d after an unplanned timer replay", ps.index));
        if (timer_may_fire(ps, cyc + TICK_CYCLES) && ps.unacked() > 0)
          fail($sformatf("bench: exact trigger for pair %0d while its timer may fire", ps.index));
        // the previous walk either ran from one of its positions or was overwritten
        if (ps.last_exact != null) begin
          trigger_c o;
          int q[$];
          o = ps.last_exact;
          foreach (o.cands[i]) if (o.cands[i].alive && o.cands[i].stop >= 0) add_unique(q, o.cands[i].stop);
          if (!o.started) foreach (o.from[i]) add_unique(q, o.from[i]);
          ps.walk_from = q;
        end
        t.from = ps.walk_from;
        ps.last_exact = t;
      end
      foreach (ps.triggers[i]) begin
        trigger_c o;
        o = ps.triggers[i];
        if (o.exact && !o.closed && !o.started) begin
          cand_c c;
          c = new();
          c.edge_seq = ps.edge_seq;
          c.hole_end = ps.hole_end();
          c.stop = -1;
          c.alive = 1;
          o.cands.push_back(c);
        end
        o.closed = 1;
      end
      add_state(ps, t);
      ps.triggers.push_back(t);
    endfunction

    function void close_event(pair_c ps, longint cyc);
      int k;
      k = ps.index / 64;
      close_epoch(ps, cyc);
      ps.state = ST_CLOSING;
      ps.close_cycle = cyc;
      ps.close_count = ps.list.size() + ((ps.arriving != null) ? 1 : 0);
      ps.closing_pkts = ps.list;
      if (ps.arriving != null) ps.closing_pkts.push_back(ps.arriving);
      foreach (ps.list[i]) begin
        ps.list[i].freed = 1;
        release_desc(k, cyc, 1);
      end
      ps.list.delete();
      foreach (ps.triggers[i]) begin
        ps.triggers[i].closed = 1;
        ps.triggers[i].cut = 1;
      end
      ps.close_wait_tlast = (ps.arriving != null);
      ps.close_deadline = cyc + 96 + 4 * (ps.close_count + in_flight_releases(k, cyc));
      slices[k].closing.push_back(ps);
    endfunction

    // Ingress beats, in_reset set for beats taken while the core reset acts.
    // Returns the packet that the beat completed, or null.
    function packet_c ingress_beat(int k, longint cyc, bit [127:0] d, bit [15:0] kp, bit last,
                                   bit [63:0] user, bit in_reset);
      slice_c s;
      packet_c pk;
      pair_c ps;
      s = slices[k];
      if (in_reset || s.discard_rest) begin
        // Beats of a packet cut by a core reset are dropped up to its tlast.
        // Whether that rest counts as a dropped packet is not specified.
        s.in_packet = 0;
        s.cur = null;
        s.discard_rest = !last;
        if (last) s.no_check_edge = cyc + 1;
        if (last && !in_reset) s.cut_cnt++;
        return null;
      end
      if (!s.in_packet) begin
        pk = new();
        pk.id = next_id++;
        pk.slice = k;
        pk.pair = k * 64 + int'(user[5:0]);
        pk.seq = user[39:8];
        pk.handle = user[63:40];
        pk.first_cycle = cyc;
        ps = pairs[pk.pair];
        // a close reaches ingress close_act cycles after it was accepted
        if (ps.state == ST_CLOSED && cyc - ps.close_cycle < close_act)
          fail($sformatf("close credit of pair %0d came before the close reached ingress: a first beat %0d cycles after the close",
                         pk.pair, cyc - ps.close_cycle));
        pk.stored = (ps.state == ST_OPEN) || (ps.state == ST_CLOSING && cyc - ps.close_cycle < close_act);
        if (pk.stored) begin
          pk.first_line = s.lines;
          pk.serial = ps.next_serial++;
          ps.arriving = pk;
          if (ps.state == ST_CLOSING) begin
            ps.close_count++;
            ps.close_wait_tlast = 1;
            ps.closing_pkts.push_back(pk);
          end
        end
        s.in_packet = 1;
        s.cur = pk;
      end
      pk = s.cur;
      pk.data.push_back(d);
      pk.keep.push_back(kp);
      pk.len += $countones(kp);
      if (pk.stored) begin
        s.lines++;
        s.line_cycle.push_back(cyc);
      end
      if (last) begin
        s.in_packet = 0;
        s.cur = null;
        pk.complete = 1;
        pk.done_cycle = cyc;
        if (pk.data.size() == 1) s.bubble_edge = cyc + 1;
        ps = pairs[pk.pair];
        if (pk.stored) begin
          // a connection after a close credit may reuse the old one's numbers
          if (by_key.exists({pk.pair[7:0], pk.seq})
              && !(by_key[{pk.pair[7:0], pk.seq}].freed && by_key[{pk.pair[7:0], pk.seq}].done_cycle < ps.last_close_credit))
            fail($sformatf("bench: sequence number used twice, %s", pk.name()));
          by_key[{pk.pair[7:0], pk.seq}] = pk;
          ps.arriving = null;
          s.stored_cnt++;
          if (ps.state == ST_OPEN) begin
            restart_timer(ps, cyc);
            ps.list.push_back(pk);
            s.in_use++;
          end else begin
            // the pair was closed while this packet arrived
            pk.freed = 1;
            release_desc(k, cyc, 0);
            if (ps.close_wait_tlast) begin
              ps.close_wait_tlast = 0;
              ps.close_deadline = cyc + 96 + 4 * (ps.close_count + in_flight_releases(k, cyc));
            end
          end
        end else begin
          s.dropped_cnt++;
        end
        return pk;
      end
      return null;
    endfunction

    // Ingress ready rule: 1 must be high, 0 must be low, 2 either
    function int tready_rule(int k, longint cyc);
      slice_c s;
      s = slices[k];
      if (cyc == s.bubble_edge) return 0;
      if (cyc == s.no_check_edge) return 2;
      if (!s.in_packet && !s.discard_rest) begin
        if (s.in_use >= DESCRIPTORS) return 0;
        if (s.in_use + in_flight_releases(k, cyc) >= DESCRIPTORS) return 2;
      end
      return 1;
    endfunction

    // Credit lanes, called every cycle outside reset
    function void check_credits(longint cyc, bit [3:0] valid, bit [167:0] data);
      for (int k = 0; k < SLICES; k++) begin
        slice_c s;
        bit [41:0] c;
        s = slices[k];
        c = data[42 * k +: 42];
        if (s.exp_credit.exists(cyc)) begin
          bit [41:0] e;
          e = s.exp_credit[cyc];
          s.exp_credit.delete(cyc);
          if (!valid[k])
            fail($sformatf("credit lane %0d: expected %s, none given", k, credit_text(e)));
          else if (c !== e)
            fail($sformatf("credit lane %0d: expected %s, got %s", k, credit_text(e), credit_text(c)));
          credit_count++;
          // a lane busy with a release or open credit delays the close credits
          foreach (s.closing[i]) s.closing[i].close_deadline++;
        end else if (valid[k]) begin
          close_credit(k, cyc, c);
          credit_count++;
        end
        foreach (s.closing[i]) begin
          if (!s.closing[i].close_wait_tlast && cyc > s.closing[i].close_deadline)
            fail($sformatf("close credit of pair %0d missing, close accepted in cycle %0d",
                           s.closing[i].index, s.closing[i].close_cycle));
        end
      end
    endfunction

    // A close credit also waits for the pair's replays held in the block to
    // leave the pins, and those wait while egress or the slice's refetch port
    // holds a valid, so each such cycle moves the slice's close deadlines
    function void ports_held(bit eg_valid, bit [3:0] rf_valid);
      for (int k = 0; k < SLICES; k++)
        if (eg_valid || rf_valid[k]) foreach (slices[k].closing[i]) slices[k].closing[i].close_deadline++;
    endfunction

    function string credit_text(bit [41:0] c);
      string kn;
      case (c[9:8])
        CR_RELEASE: kn = "release";
        CR_OPEN:    kn = "open";
        CR_CLOSE:   kn = "close";
        default:    kn = "kind3";
      endcase
      return $sformatf("%s pair %0d bytes %0d", kn, c[7:0], c[41:10]);
    endfunction

    function void close_credit(int k, longint cyc, bit [41:0] c);
      pair_c ps;
      int at;
      if (c[9:8] != CR_CLOSE) fail($sformatf("credit lane %0d: unexpected %s", k, credit_text(c)));
      if (c[7:6] != k[1:0]) fail($sformatf("credit lane %0d: %s of another slice", k, credit_text(c)));
      if (c[41:10] != 0) fail($sformatf("credit lane %0d: close credit with bytes, %s", k, credit_text(c)));
      ps = pairs[c[7:0]];
      if (ps.state != ST_CLOSING) fail($sformatf("credit lane %0d: close credit for pair %0d that is not closing", k, ps.index));
      if (ps.close_wait_tlast) fail($sformatf("close credit for pair %0d while its packet is still arriving", ps.index));
      if (cyc < ps.close_cycle + max_int(1, 2 * (ps.close_count - 1)))
        fail($sformatf("close credit for pair %0d %0d cycles after the close, before %0d packets could be freed",
                       ps.index, cyc - ps.close_cycle, ps.close_count));
      ps.state = ST_CLOSED;
      ps.last_close_credit = cyc;
      // the close drops every trigger that has not started
      foreach (ps.closing_pkts[i]) ps.closing_pkts[i].close_credit_cycle = cyc;
      ps.closing_pkts.delete();
      foreach (ps.triggers[i])
        if (ps.triggers[i].close_credit_cycle == LATER) ps.triggers[i].close_credit_cycle = cyc;
      foreach (ps.timer_recs[i])
        if (ps.timer_recs[i].close_credit_cycle == LATER) ps.timer_recs[i].close_credit_cycle = cyc;
      at = -1;
      foreach (slices[k].closing[i]) if (slices[k].closing[i] == ps) at = i;
      if (at >= 0) slices[k].closing.delete(at);
    endfunction

    function int credits_pending();
      int n;
      n = 0;
      for (int k = 0; k < SLICES; k++) n += slices[k].exp_credit.size() + slices[k].closing.size();
      return n;
    endfunction

    // Replays an exact trigger still owes: the fewest over its states
    function int owed(trigger_c t);
      int best;
      if (!t.exact || t.cut) return 0;
      best = -1;
      foreach (t.cands[i]) begin
        int n;
        if (!t.cands[i].alive) continue;
        n = 0;
        foreach (t.cands[i].ids[j]) if (!t.used.exists(t.cands[i].ids[j])) n++;
        if (best < 0 || n < best) best = n;
      end
      return (best < 0) ? 0 : best;
    endfunction

    function int exact_owed();
      int n;
      n = 0;
      for (int p = 0; p < PAIRS; p++) foreach (pairs[p].triggers[i]) n += owed(pairs[p].triggers[i]);
      return n;
    endfunction

    function bit state_covers(bit [31:0] e, bit [31:0] h, packet_c pk);
      return seq_after(h, pk.seq) && !seq_after(e, pk.last_byte());
    endfunction

    function bit cand_covers(trigger_c t, cand_c c, packet_c pk);
      if (t.exact) return c.listed(pk.id);
      return state_covers(c.edge_seq, c.hole_end, pk);
    endfunction

    function bit timer_covers(bit [31:0] e, bit [31:0] span, packet_c pk);
      return seq_after(e + span, pk.seq) && !seq_after(e, pk.last_byte());
    endfunction

    // Replay of pkt by an ACK trigger, on the refetch port when rf is set. An
    // exact trigger keeps only the states that explain every replay seen so
    // far, edge included. from gives the cycle in which the trigger came.
    function bit match_trigger(pair_c ps, packet_c pk, bit rf, bit [31:0] rf_edge, longint cyc,
                               ref bit late, output longint from);
      for (int pass = 0; pass < 2; pass++) begin
        foreach (ps.triggers[i]) begin
          trigger_c t;
          bit fits[$];
          int n;
          t = ps.triggers[i];
          if ((owed(t) > 0) != (pass == 0)) continue;
          if (t.used.exists(pk.id) || cyc > t.close_credit_cycle) continue;
          n = 0;
          foreach (t.cands[j]) begin
            bit f;
            f = t.cands[j].alive && cand_covers(t, t.cands[j], pk)
                && (!rf || t.cands[j].edge_seq == rf_edge);
            fits.push_back(f);
            if (f) n++;
          end
          if (n == 0) continue;
          if (!rf && t.lines - pk.first_line > LINES_START_LIMIT) begin
            late = 1;
            continue;
          end
          if (t.exact) foreach (t.cands[j]) if (!fits[j]) t.cands[j].alive = 0;
          t.used[pk.id] = 1;
          t.started = 1;
          t.closed = 1;
          from = t.cycle;
          return 1;
        end
      end
      return 0;
    endfunction

    // Replay of pkt by a timer expiry, of an ended period or of the current
    // one. from gives the earliest cycle in which the expiry can have come.
    function bit match_timer(pair_c ps, packet_c pk, bit rf, bit [31:0] rf_edge, longint cyc,
                             ref bit late, output longint from);
      foreach (ps.timer_recs[i]) begin
        timer_rec_c r;
        bit ok;
        r = ps.timer_recs[i];
        if (cyc > r.close_credit_cycle) continue;
        ok = 0;
        foreach (r.st_edge[j])
          if (timer_covers(r.st_edge[j], r.st_span[j], pk) && (!rf || rf_edge == r.st_edge[j])) ok = 1;
        if (!ok) continue;
        if (!rf && r.lines - pk.first_line > LINES_START_LIMIT) begin
          late = 1;
          continue;
        end
        if (r.seen.exists(pk.id)) begin
          // the same packet again needs another expiry of that period
          if (r.fires >= r.max_fires) continue;
          r.fires++;
          r.seen.delete();
        end else if (r.fires == 0) begin
          r.fires = 1;
        end
        r.seen[pk.id] = 1;
        r.started = 1;
        from = r.earliest;
        return 1;
      end
      if (ps.epoch_valid && ps.state == ST_OPEN && timer_covers(ps.edge_seq, ps.epoch_span, pk)
          && (!rf || rf_edge == ps.edge_seq)) begin
        int need;
        need = ps.epoch_seen.exists(pk.id) ? ps.epoch_fires + 1 : max_int(ps.epoch_fires, 1);
        if (cyc >= expiry_earliest(ps, need)) begin
          if (!rf && ps.epoch_lines - pk.first_line > LINES_START_LIMIT) begin
            late = 1;
          end else begin
            if (ps.epoch_seen.exists(pk.id)) ps.epoch_seen.delete();
            ps.epoch_fires = need;
            ps.epoch_seen[pk.id] = 1;
            from = timer_earliest(ps);
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Edges that a later abort's refetch may carry, for the given trigger kind
    function void replay_edges(pair_c ps, packet_c pk, bit timer, ref bit [31:0] edges[$]);
      edges.delete();
      if (!timer) begin
        foreach (ps.triggers[i])
          foreach (ps.triggers[i].cands[j])
            if (ps.triggers[i].cands[j].alive && cand_covers(ps.triggers[i], ps.triggers[i].cands[j], pk))
              edges.push_back(ps.triggers[i].cands[j].edge_seq);
        return;
      end
      foreach (ps.timer_recs[i])
        foreach (ps.timer_recs[i].st_edge[j])
          if (timer_covers(ps.timer_recs[i].st_edge[j], ps.timer_recs[i].st_span[j], pk))
            edges.push_back(ps.timer_recs[i].st_edge[j]);
      if (ps.epoch_valid && timer_covers(ps.edge_seq, ps.epoch_span, pk)) edges.push_back(ps.edge_seq);
    endfunction

    // A replay that begins, on egress or as a whole-packet refetch, with its
    // first beat or request taken in cycle cyc. The timer bit of the header
    // names the kind of trigger that must explain it.
    function bit match_replay(packet_c pk, bit timer, bit rf, bit [31:0] rf_edge, longint cyc,
                              ref bit [31:0] edges[$], output bit late, output longint from);
      pair_c ps;
      bit hit;
      ps = pairs[pk.pair];
      late = 0;
      from = 0;
      if (cyc > pk.close_credit_cycle)
        fail($sformatf("%s of %s began in cycle %0d, after its pair's close credit in cycle %0d",
                       rf ? "refetch" : "egress replay", pk.name(), cyc, pk.close_credit_cycle));
      if (!timer) begin
        hit = match_trigger(ps, pk, rf, rf_edge, cyc, late, from);
      end else begin
        hit = match_timer(ps, pk, rf, rf_edge, cyc, late, from);
        if (hit) begin
          ps.timer_replays++;
          timer_served_cycle[ps.index] = cyc;
          if (exact_walk) ps.walk_uncertain = 1;
        end
      end
      if (hit) late = 0;
      replay_edges(ps, pk, timer, edges);
      return hit;
    endfunction

    function string trigger_text(pair_c ps);
      string s;
      s = $sformatf("pair %0d state %0d edge 0x%08h hole end 0x%08h", ps.index, ps.state, ps.edge_seq, ps.hole_end());
      foreach (ps.triggers[i]) begin
        s = {s, $sformatf("; trigger cycle %0d%s%s", ps.triggers[i].cycle,
                          ps.triggers[i].exact ? " exact" : "", ps.triggers[i].cut ? " cut" : "")};
        foreach (ps.triggers[i].cands[j])
          if (ps.triggers[i].cands[j].alive)
            s = {s, $sformatf(" [edge 0x%08h hole end 0x%08h %0d packets]", ps.triggers[i].cands[j].edge_seq,
                              ps.triggers[i].cands[j].hole_end, ps.triggers[i].cands[j].ids.size())};
      end
      foreach (ps.timer_recs[i])
        s = {s, $sformatf("; ended timer period edge 0x%08h span %0d, %0d of %0d expiries",
                          ps.timer_recs[i].st_edge[0], ps.timer_recs[i].st_span[0],
                          ps.timer_recs[i].fires, ps.timer_recs[i].max_fires)};
      if (ps.epoch_valid)
        s = {s, $sformatf("; timer period from cycle %0d span %0d, first expiry from cycle %0d",
                          ps.epoch_start, ps.epoch_span, expiry_earliest(ps, 1))};
      return s;
    endfunction

    // Egress beats
    function void egress_beat(longint cyc, bit [127:0] d, bit [15:0] kp, bit last, bit [63:0] user);
      bit [7:0]  pair;
      bit [31:0] seq;
      int        len;
      bit        abort;
      int        index;
      bit        timer;
      bit        first;
      int        nbeats;
      packet_c   pk;
      pair = user[7:0];
      seq = user[39:8];
      len = int'(user[52:40]);
      abort = user[53];
      index = int'(user[61:54]);
      timer = user[62];
      first = user[63];
      if (first != (index == 0))
        fail($sformatf("egress first flag %0d on beat index %0d, pair %0d seq 0x%08h", first, index, pair, seq));
      if (!eg_active) begin
        bit late;
        longint from;
        if (!by_key.exists({pair, seq}))
          fail($sformatf("egress packet pair %0d seq 0x%08h was never stored", pair, seq));
        pk = by_key[{pair, seq}];
        if (len != pk.len) fail($sformatf("egress length %0d, stored %s", len, pk.name()));
        if (index != 0) fail($sformatf("egress packet %s starts at beat index %0d", pk.name(), index));
        if (!match_replay(pk, timer, 0, 0, cyc, eg_edges, late, from)) begin
          if (late) fail($sformatf("egress replay of %s started %0d lines after it was written",
                                   pk.name(), slices[pk.slice].lines - pk.first_line));
          fail($sformatf("egress replay of %s with timer bit %0d that no trigger of that kind asked for: %s",
                         pk.name(), timer, trigger_text(pairs[pk.pair])));
        end
        slices[pk.slice].eg_start_cnt++;
        eg_active = 1;
        eg_pkt = pk;
        eg_index = 0;
        eg_timer = timer;
      end
      pk = eg_pkt;
      nbeats = pk.data.size();
      if (pair != pk.pair[7:0] || seq != pk.seq || len != pk.len || timer != eg_timer)
        fail($sformatf("egress header changed inside packet %s: pair %0d seq 0x%08h len %0d timer %0d",
                       pk.name(), pair, seq, len, timer));
      if (index != eg_index)
        fail($sformatf("egress beat index %0d, expected %0d, packet %s", index, eg_index, pk.name()));
      if (abort) begin
        abort_c a;
        if (!last || kp != 0) fail($sformatf("egress abort beat without tlast or with tkeep, packet %s", pk.name()));
        if (index >= nbeats) fail($sformatf("egress abort after the last beat, packet %s", pk.name()));
        if (slices[pk.slice].lines - pk.first_line < LINES_ABORT_MIN)
          fail($sformatf("egress abort of %s at beat %0d, only %0d lines written since it was stored",
                         pk.name(), index, slices[pk.slice].lines - pk.first_line));
        slices[pk.slice].eg_abort_cnt++;
        a = new();
        a.pkt = pk;
        a.offset = index;
        a.timer = timer;
        a.edges = eg_edges;
        a.cycle = cyc;
        eg_active = 0;
        match_abort(a);
        return;
      end
      if (index >= nbeats) fail($sformatf("egress beat %0d beyond packet %s", index, pk.name()));
      if (kp != pk.keep[index])
        fail($sformatf("egress tkeep 0x%04h, stored 0x%04h, beat %0d of %s", kp, pk.keep[index], index, pk.name()));
      for (int b = 0; b < 16; b++)
        if (kp[b] && d[8 * b +: 8] != pk.data[index][8 * b +: 8])
          fail($sformatf("egress byte %0d of beat %0d differs, 0x%02h instead of 0x%02h, packet %s",
                         b, index, d[8 * b +: 8], pk.data[index][8 * b +: 8], pk.name()));
      if (last != (index == nbeats - 1))
        fail($sformatf("egress tlast %0d on beat %0d of %0d, packet %s", last, index, nbeats, pk.name()));
      eg_index++;
      if (last) eg_active = 0;
    endfunction

    // The near bit is decided between the trigger and the request, so the
    // ring front then lies between the line count when the trigger came, less
    // the beats still on their way into the ring, and the count now. The
    // segment alignment is not seen at the ports. The bit is therefore judged
    // only where every front position and alignment in that range give the
    // same answer, and either value is taken otherwise.
    function void check_near(int k, packet_c pk, longint from, bit near);
      longint low;
      longint high;
      low = lines_at(k, from) - LINES_IN_FLIGHT - pk.first_line;
      high = slices[k].lines - pk.first_line;
      if (high <= LINES_NEAR_MAX && !near)
        fail($sformatf("refetch port %0d: near clear for %s, written at most %0d lines before", k, pk.name(), high));
      if (low >= LINES_GONE_MIN && near)
        fail($sformatf("refetch port %0d: near set for %s, written at least %0d lines before", k, pk.name(), low));
      if (high <= LINES_NEAR_MAX || low >= LINES_GONE_MIN) near_judged++;
      else near_open++;
    endfunction

    // Refetch requests
    function void refetch(longint cyc, int k, bit [127:0] d);
      bit [7:0]  pair;
      bit [31:0] seq;
      int        len;
      bit [23:0] handle;
      int        offset;
      bit [31:0] rf_edge;
      bit        timer;
      bit        cut;
      int        last;
      bit        near;
      packet_c   pk;
      bit        late;
      longint    from;
      bit [31:0] edges[$];
      pair = d[7:0];
      seq = d[39:8];
      len = int'(d[52:40]);
      handle = d[76:53];
      offset = int'(d[84:77]);
      rf_edge = d[116:85];
      timer = d[117];
      cut = d[118];
      last = int'(d[126:119]);
      near = d[127];
      slices[k].rf_cnt++;
      if (pair[7:6] != k[1:0])
        fail($sformatf("refetch port %0d: pair %0d of slice %0d", k, pair, pair[7:6]));
      if (!cut) begin
        if (!by_key.exists({pair, seq}))
          fail($sformatf("refetch port %0d: pair %0d seq 0x%08h was never stored", k, pair, seq));
        pk = by_key[{pair, seq}];
        if (offset != 0 || len != pk.len || handle != pk.handle || last != pk.data.size() - 1)
          fail($sformatf("refetch port %0d: offset %0d len %0d handle 0x%06h last %0d for %s of %0d beats, handle 0x%06h",
                         k, offset, len, handle, last, pk.name(), pk.data.size(), pk.handle));
        if (slices[k].lines - pk.first_line <= LINES_MUST_EGRESS)
          fail($sformatf("refetch port %0d: %s is still in the ring (%0d lines since it was written)",
                         k, pk.name(), slices[k].lines - pk.first_line));
        if (!match_replay(pk, timer, 1, rf_edge, cyc, edges, late, from))
          fail($sformatf("refetch port %0d: timer bit %0d edge 0x%08h for %s matches no trigger: %s",
                         k, timer, rf_edge, pk.name(), trigger_text(pairs[pk.pair])));
        check_near(k, pk, from, near);
      end else begin
        refetch_c r;
        if (near) fail($sformatf("refetch port %0d: cut request for pair %0d seq 0x%08h with near set", k, pair, seq));
        r = new();
        r.slice = k;
        r.data = d;
        r.cycle = cyc;
        if (!match_rf2(r)) begin
          if (!by_key.exists({pair, seq - 16 * offset}))
            fail($sformatf("refetch port %0d: cut request for pair %0d seq 0x%08h offset %0d, no such packet",
                           k, pair, seq, offset));
          pk = by_key[{pair, seq - 16 * offset}];
          // an abort can hit the first beat, so offset 0 is legal here
          if (offset >= pk.data.size() || len != pk.len - 16 * offset || handle != pk.handle
              || last != pk.data.size() - 1)
            fail($sformatf("refetch port %0d: cut request offset %0d len %0d handle 0x%06h last %0d does not fit %s",
                           k, offset, len, handle, last, pk.name()));
          rf2_q.push_back(r);
        end
      end
    endfunction

    function bit rf2_fits(abort_c a, refetch_c r);
      bit [31:0] e;
      bit edge_ok;
      e = r.data[116:85];
      edge_ok = 0;
      foreach (a.edges[i]) if (a.edges[i] == e) edge_ok = 1;
      return r.slice == a.pkt.slice && r.data[7:0] == a.pkt.pair[7:0]
          && r.data[39:8] == a.pkt.seq + 16 * a.offset && int'(r.data[52:40]) == a.pkt.len - 16 * a.offset
          && r.data[76:53] == a.pkt.handle && int'(r.data[84:77]) == a.offset
          && r.data[117] == a.timer && int'(r.data[126:119]) == a.pkt.data.size() - 1 && edge_ok;
    endfunction

    function void match_abort(abort_c a);
      foreach (rf2_q[i]) begin
        if (rf2_fits(a, rf2_q[i])) begin
          rf2_q.delete(i);
          return;
        end
      end
      abort_q.push_back(a);
    endfunction

    function bit match_rf2(refetch_c r);
      foreach (abort_q[i]) begin
        if (rf2_fits(abort_q[i], r)) begin
          abort_q.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    // Nothing left that the block still owes the bench
    function bit drained();
      return credits_pending() == 0 && exact_owed() == 0 && !eg_active
          && abort_q.size() == 0 && rf2_q.size() == 0;
    endfunction

    function string exact_missing();
      string s;
      s = "";
      for (int p = 0; p < PAIRS; p++)
        foreach (pairs[p].triggers[i])
          if (owed(pairs[p].triggers[i]) > 0)
            s = {s, $sformatf(" pair %0d: %0d packets of the trigger in cycle %0d (%s)", p,
                              owed(pairs[p].triggers[i]), pairs[p].triggers[i].cycle, trigger_text(pairs[p]))};
      return s;
    endfunction

    // Work that depends on time only
    function void tick(longint cyc);
      now_cycle = cyc;
    endfunction

    function void final_check(longint cyc);
      for (int k = 0; k < SLICES; k++) begin
        foreach (slices[k].exp_credit[c])
          if (c <= cyc) fail($sformatf("credit lane %0d: credit due in cycle %0d never checked", k, c));
      end
      if (exact_owed() != 0) fail($sformatf("replays never seen:%s", exact_missing()));
      if (abort_q.size() != 0)
        fail($sformatf("abort of %s at offset %0d got no refetch of the rest", abort_q[0].pkt.name(), abort_q[0].offset));
      if (rf2_q.size() != 0)
        fail($sformatf("cut refetch for pair %0d seq 0x%08h without an abort beat", rf2_q[0].data[7:0], rf2_q[0].data[39:8]));
    endfunction
  endclass

endpackage
