// Bench state, port drivers and the TCP engine side of the bench
// Compiled only where rtb_tb includes it, so the file may also be listed as a source
`ifdef RTB_TB_BODY

  // Shared state
  rtb_model m;
  rng_c     rng;
  longint   cyc;
  event     tick;
  event     ring_tick;
  longint   watchdog_limit = 100000;
  int       low_count;
  int       hi_count;
  bit [3:0] in_acc;
  bit       ev_acc;

  function automatic void bench_fail(string msg);
    fail(msg);
  endfunction

  function automatic int str_hash(string s);
    int h;
    h = 17;
    for (int i = 0; i < s.len(); i++) h = h * 31 + int'(s[i]);
    return h;
  endfunction

  // Engine view of the pairs
  localparam int PS_CLOSED = 0, PS_OPENING = 1, PS_OPEN = 2, PS_CLOSING = 3;

  int        p_state [256];
  bit [31:0] p_nxt [256];
  bit [31:0] p_acked [256];
  int        p_queued [256];
  int        p_started [256];
  bit [63:0] p_sent [256][$];

  // Ingress queues, one a slice
  typedef struct packed {
    bit [7:0]  pair;
    bit [31:0] seq;
    bit [23:0] handle;
    bit [8:0]  beats;
    bit [4:0]  last_bytes;
  } tx_packet_t;

  tx_packet_t in_q [4][$];
  tx_packet_t in_cur [4];
  bit         in_busy [4];
  int         in_beat [4];
  bit         in_hold [4];
  int         in_gap_permille [4];
  bit         in_auto [4];
  int         in_min_beats [4];
  int         in_max_beats [4];
  int         slice_pairs [4][$];

  // Event queue and the ACK generator
  typedef struct packed {
    bit [239:0] data;
    bit [15:0]  wait_cycles;
  } ev_entry_t;

  ev_entry_t ev_q [$];
  int        ev_waited;
  bit        ev_auto;
  bit        ev_flush;
  int        auto_pairs [$];
  int        auto_ptr;
  int        ev_block_pair = -1;
  int        ack_permille;
  int        partial_permille;
  int        sack_permille;
  int        rtx_permille;
  bit        ack_newest;

  // Egress and refetch ready patterns
  localparam int EGM_ALWAYS = 0, EGM_RANDOM = 1, EGM_STRETCH = 2;

  int eg_mode;
  int eg_permille;
  int eg_left;
  int eg_low_min, eg_low_max, eg_high_min, eg_high_max;
  int rf_permille [4];

  function automatic void engine_init();
    for (int p = 0; p < 256; p++) begin
      p_state[p] = PS_CLOSED;
      p_nxt[p] = rng.next32();
      p_acked[p] = p_nxt[p];
      p_queued[p] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      in_min_beats[k] = 3;
      in_max_beats[k] = 92;
      rf_permille[k] = 1000;
    end
    eg_mode = EGM_ALWAYS;
    eg_permille = 1000;
    ack_permille = 300;
    partial_permille = 200;
    sack_permille = 0;
    rtx_permille = 0;
  endfunction

  // Word builders
  function automatic bit [239:0] ev_word(int p, int kind, bit [3:0] flags, bit [31:0] ack,
                                         bit [191:0] blocks = '0);
    return {blocks, ack, flags, kind[3:0], p[7:0]};
  endfunction

  function automatic bit [63:0] blk(bit [31:0] start, bit [31:0] stop);
    return {stop, start};
  endfunction

  function automatic bit [15:0] keep_mask(int bytes);
    return 16'((32'h1 << bytes) - 1);
  endfunction

  function automatic bit [31:0] sent_seq(int p, int i);
    return p_sent[p][i][63:32];
  endfunction

  function automatic bit [31:0] sent_end(int p, int i);
    return p_sent[p][i][63:32] + p_sent[p][i][31:0];
  endfunction

  // Engine actions
  function automatic void push_event(bit [239:0] d, int wait_cycles = 0);
    ev_entry_t e;
    e.data = d;
    e.wait_cycles = 16'(wait_cycles);
    ev_q.push_back(e);
  endfunction

  function automatic void engine_acked(int p, bit [31:0] ack);
    if (seq_after(ack, p_acked[p])) p_acked[p] = ack;
    while (p_sent[p].size() > 0 && !seq_after(sent_end(p, 0), p_acked[p])) void'(p_sent[p].pop_front());
  endfunction

  function automatic void send_ack(int p, bit [31:0] ack, bit [3:0] flags = 0,
                                   bit [191:0] blocks = '0, int wait_cycles = 0);
    push_event(ev_word(p, EV_ACK, flags, ack, blocks), wait_cycles);
    engine_acked(p, ack);
  endfunction

  function automatic void send_open(int p, int wait_cycles = 0);
    push_event(ev_word(p, EV_OPEN, 0, p_nxt[p]), wait_cycles);
    if (p_state[p] == PS_CLOSED) begin
      p_state[p] = PS_OPENING;
      p_acked[p] = p_nxt[p];
      p_sent[p].delete();
    end
  endfunction

  function automatic void send_close(int p, int wait_cycles = 0);
    push_event(ev_word(p, EV_CLOSE, 0, 0), wait_cycles);
    if (p_state[p] == PS_OPEN) p_state[p] = PS_CLOSING;
  endfunction

  function automatic void queue_packet(int p, int beats, int last_bytes = 16);
    tx_packet_t t;
    t.pair = p[7:0];
    t.seq = p_nxt[p];
    t.handle = rng.next32();
    t.beats = 9'(beats);
    t.last_bytes = 5'(last_bytes);
    p_nxt[p] += (beats - 1) * 16 + last_bytes;
    p_queued[p]++;
    in_q[p / 64].push_back(t);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic wait_state(int p, int st, int limit = 3000);
    int n;
    n = 0;
    while (p_state[p] != st) begin
      @(tick);
      if (++n > limit) bench_fail($sformatf("pair %0d did not reach engine state %0d within %0d cycles", p, st, limit));
    end
  endtask

  task automatic open_pair(int p);
    send_open(p);
    wait_state(p, PS_OPEN);
  endtask

  task automatic close_pair(int p);
    send_close(p);
    wait_state(p, PS_CLOSED, 20000);
  endtask

  task automatic open_pairs(int list[$]);
    foreach (list[i]) send_open(list[i]);
    foreach (list[i]) wait_state(list[i], PS_OPEN);
  endtask

  task automatic wait_packets(int p, int limit = 20000);
    int n;
    n = 0;
    while (p_queued[p] > 0) begin
      @(tick);
      if (++n > limit) bench_fail($sformatf("packets of pair %0d not taken within %0d cycles", p, limit));
    end
  endtask

  task automatic wait_ingress_idle(int limit = 20000);
    int n;
    n = 0;
    while (in_q[0].size() + in_q[1].size() + in_q[2].size() + in_q[3].size() != 0
           || in_busy[0] || in_busy[1] || in_busy[2] || in_busy[3] || in_tvalid != 0) begin
      @(tick);
      if (++n > limit) bench_fail($sformatf("ingress not idle within %0d cycles", limit));
    end
  endtask

  task automatic wait_events_sent(int limit = 20000);
    int n;
    n = 0;
    while (ev_q.size() != 0 || ev_valid) begin
      @(tick);
      if (++n > limit) bench_fail($sformatf("events not taken within %0d cycles", limit));
    end
  endtask

  // Acknowledge everything the pair has sent
  function automatic void ack_all(int p);
    if (p_state[p] == PS_OPEN && seq_after(p_nxt[p], p_acked[p])) send_ack(p, p_nxt[p]);
  endfunction

  // Acknowledge the packets taken so far
  function automatic void ack_sent(int p);
    int n;
    n = p_sent[p].size();
    if (p_state[p] == PS_OPEN && n > 0) send_ack(p, sent_end(p, n - 1));
  endfunction

  // Ingress driver
  function automatic void present_beat(int k);
    bit last;
    last = (in_beat[k] == int'(in_cur[k].beats) - 1);
    in_tvalid[k] = 1;
    in_tdata[k] = rng.next128();
    in_tkeep[k] = last ? keep_mask(in_cur[k].last_bytes) : 16'hFFFF;
    in_tlast[k] = last;
    if (in_beat[k] == 0) in_tuser[k] = make_tuser(in_cur[k].pair, in_cur[k].seq, in_cur[k].handle);
    else in_tuser[k] = {rng.next32(), rng.next32()};
  endfunction

  function automatic void auto_packet(int k);
    int p;
    int beats;
    if (slice_pairs[k].size() == 0) return;
    for (int tries = 0; tries < 8; tries++) begin
      p = slice_pairs[k][rng.range(0, slice_pairs[k].size() - 1)];
      if (p_state[p] == PS_OPEN) begin
        beats = rng.range(in_min_beats[k], in_max_beats[k]);
        queue_packet(p, beats, rng.range(1, 16));
        return;
      end
    end
  endfunction

  function automatic void drive_ingress(int k);
    if (in_acc[k]) begin
      in_beat[k]++;
      if (in_tlast[k]) in_busy[k] = 0;
      in_tvalid[k] = 0;
    end
    if (in_tvalid[k]) return;
    if (!in_busy[k]) begin
      if (in_auto[k] && in_q[k].size() < 2) auto_packet(k);
      if (in_hold[k] || in_q[k].size() == 0) return;
      in_cur[k] = in_q[k].pop_front();
      in_busy[k] = 1;
      in_beat[k] = 0;
    end
    if (in_gap_permille[k] > 0 && rng.chance(in_gap_permille[k])) return;
    present_beat(k);
  endfunction

  // ACK generator: one event a cycle, pairs taken in turn
  function automatic bit [239:0] engine_ack_word(int p);
    bit [31:0]  ack;
    bit [3:0]   flags;
    bit [191:0] blocks;
    int         n;
    ack = p_acked[p];
    flags = 0;
    blocks = '0;
    n = p_sent[p].size();
    if (n > 0 && rng.chance(ack_permille)) begin
      int j;
      int len;
      j = ack_newest ? n - 1 : rng.range(0, ((n < 3) ? n : 3) - 1);
      len = int'(p_sent[p][j][31:0]);
      ack = sent_end(p, j);
      if (len > 1 && rng.chance(partial_permille)) ack = sent_seq(p, j) + rng.range(1, len - 1);
      if (!seq_after(ack, p_acked[p])) ack = p_acked[p];
    end
    engine_acked(p, ack);
    n = p_sent[p].size();
    if (n >= 3 && rng.chance(sack_permille)) begin
      int i;
      int j;
      i = rng.range(1, n - 2);
      j = rng.range(i, n - 2);
      blocks[63:0] = blk(sent_seq(p, i), sent_end(p, j));
      flags[0] = 1;
      if (j + 2 < n) begin
        blocks[127:64] = blk(sent_seq(p, j + 2), sent_end(p, n - 1));
        flags[1] = 1;
      end
    end
    if (rng.chance(rtx_permille)) flags[3] = 1;
    return ev_word(p, EV_ACK, flags, ack, blocks);
  endfunction

  function automatic void drive_events();
    if (ev_acc || ev_flush) ev_valid = 0;
    if (ev_flush) begin
      ev_q.delete();
      ev_flush = 0;
    end
    if (ev_valid) return;
    if (ev_q.size() > 0) begin
      if (ev_waited < int'(ev_q[0].wait_cycles)) begin
        ev_waited++;
        return;
      end
      ev_data = ev_q[0].data;
      void'(ev_q.pop_front());
      ev_valid = 1;
      ev_waited = 0;
    end else if (ev_auto && auto_pairs.size() > 0) begin
      ev_data = engine_ack_word(auto_pairs[auto_ptr]);
      auto_ptr = (auto_ptr + 1) % auto_pairs.size();
      ev_valid = 1;
    end else if (ev_block_pair >= 0) begin
      // an ACK that changes nothing, only to fill the pair's event slot
      ev_data = ev_word(ev_block_pair, EV_ACK, 0, p_acked[ev_block_pair]);
      ev_valid = 1;
    end
  endfunction

  function automatic void drive_ready();
    case (eg_mode)
      EGM_RANDOM: eg_tready = rng.chance(eg_permille);
      EGM_STRETCH: begin
        if (eg_left > 0) eg_left--;
        else begin
          eg_tready = !eg_tready;
          eg_left = eg_tready ? rng.range(eg_high_min, eg_high_max) : rng.range(eg_low_min, eg_low_max);
        end
      end
      default: eg_tready = 1;
    endcase
    for (int k = 0; k < 4; k++) rf_ready[k] = rng.chance(rf_permille[k]);
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) drive_ingress(k);
    drive_events();
    drive_ready();
  end

  // Register ring driver
  bit [63:0] ring_q [$];
  int        ring_fwd_permille;
  bit        rsp_pending [32];
  bit        rsp_done [32];
  bit        rsp_lost [32];
  bit [63:0] rsp_req [32];
  bit [63:0] rsp_word [32];
  longint    rsp_sent [32];
  int        next_tag;

  function automatic bit [63:0] foreign_word();
    bit [63:0] w;
    w = {rng.next32(), rng.next32()};
    if (w[62]) w[55:48] = NODE_ID[7:0];
    else if (w[55:48] == NODE_ID[7:0]) w[55:48] = 8'h2B;
    return w;
  endfunction

  // A ring reset can be armed to start with the next request, so that the
  // request is surely taken by the node and still in progress.
  bit ring_reset_arm;
  int ring_reset_len;
  int ring_reset_left;

  function automatic void ring_requests_lost();
    for (int t = 0; t < 32; t++) begin
      if (rsp_pending[t]) begin
        rsp_pending[t] = 0;
        rsp_lost[t] = 1;
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) ring_rst_n = 1;
    end
    if (ring_q.size() > 0) begin
      ring_in_valid = 1;
      ring_in_data = ring_q.pop_front();
      if (ring_reset_arm) begin
        ring_reset_arm = 0;
        ring_rst_n = 0;
        ring_reset_left = ring_reset_len;
        ring_requests_lost();
      end
    end else if (ring_fwd_permille > 0 && rng.chance(ring_fwd_permille)) begin
      ring_in_valid = 1;
      ring_in_data = foreign_word();
    end else begin
      ring_in_valid = 0;
      ring_in_data = {rng.next32(), rng.next32()};
    end
  end

  // Register accesses
  function automatic int reg_send(bit write, bit [15:0] addr, bit [31:0] data);
    int tag;
    tag = next_tag;
    for (int i = 0; i < 32; i++) begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 32;
      if (!rsp_pending[tag] && !rsp_lost[tag]) break;
    end
    rsp_pending[tag] = 1;
    rsp_done[tag] = 0;
    rsp_sent[tag] = cyc;
    rsp_req[tag] = make_ring(data, addr, NODE_ID[7:0], 5'(tag), write, 0, 0);
    ring_q.push_back(rsp_req[tag]);
    return tag;
  endfunction

  task automatic reg_wait(int tag, output bit [31:0] data, output bit err);
    int n;
    n = 0;
    while (!rsp_done[tag]) begin
      @(ring_tick);
      if (++n > 400) bench_fail($sformatf("no ring response for tag %0d, request 0x%016h", tag, rsp_req[tag]));
    end
    data = rsp_word[tag][31:0];
    err = rsp_word[tag][63];
    rsp_done[tag] = 0;
  endtask

  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err);
    int tag;
    tag = reg_send(write, addr, wdata);
    reg_wait(tag, rdata, err);
    if (write && !err && addr == REG_RTO) m.rto_write(rsp_sent[tag], cyc, int'(wdata[15:0]));
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] r;
    bit err;
    reg_access(1, addr, data, r, err);
    if (err) bench_fail($sformatf("register write 0x%04h answered with error", addr));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit err;
    reg_access(0, addr, 0, data, err);
    if (err) bench_fail($sformatf("register read 0x%04h answered with error", addr));
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] r;
    reg_read(addr, r);
    if ((r & mask) != (value & mask))
      bench_fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", addr, r, value));
  endtask

  task automatic reg_expect_error(bit write, bit [15:0] addr);
    bit [31:0] r;
    bit err;
    reg_access(write, addr, 32'h1234_5678, r, err);
    if (!err) bench_fail($sformatf("register %s 0x%04h answered without error", write ? "write" : "read", addr));
  endtask

  task automatic ring_settle();
    int n;
    n = 0;
    while (ring_q.size() != 0 || rsp_pending.sum() with (int'(item)) != 0) begin
      @(ring_tick);
      if (++n > 400) bench_fail("ring requests still unanswered at the end of the run");
    end
    repeat (4) @(ring_tick);
  endtask

`endif
