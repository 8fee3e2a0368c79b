// Ingress rate scenarios with prompt ACKs spread over many pairs
// Compiled only where rtb_tb includes it, so the file may also be listed as a source
`ifdef RTB_TB_BODY

  // Packet and ACK feeders. Every open pair of a loaded slice gets packets
  // in turn, and one ACK a cycle goes to the feeder's pairs in turn, each
  // covering the pair's packets that ended two cycles or more before it.
  int  feed_pairs [4][$];
  int  feed_next [4];
  int  feed_beats;
  int  feed_ack_pairs [$];
  int  feed_ack_next;
  bit  feed_on;
  int  feed_opened [$];

  function automatic bit [31:0] settled_end(int p, longint until_cycle);
    pair_c     ps;
    bit [31:0] ack;
    ps = m.pairs[p];
    ack = p_acked[p];
    foreach (ps.list[i])
      if (ps.list[i].done_cycle <= until_cycle && seq_after(ps.list[i].end_seq(), ack)) ack = ps.list[i].end_seq();
    return ack;
  endfunction

  task automatic feed_loop();
    while (feed_on) begin
      for (int k = 0; k < 4; k++) begin
        while (feed_pairs[k].size() > 0 && in_q[k].size() < 2) begin
          queue_packet(feed_pairs[k][feed_next[k]], feed_beats, 16);
          feed_next[k] = (feed_next[k] + 1) % feed_pairs[k].size();
        end
      end
      if (feed_ack_pairs.size() > 0 && ev_q.size() == 0) begin
        int p;
        p = feed_ack_pairs[feed_ack_next];
        feed_ack_next = (feed_ack_next + 1) % feed_ack_pairs.size();
        // the event is taken on the next edge at the earliest
        send_ack(p, settled_end(p, cyc - 1));
      end
      @(tick);
    end
  endtask

  // Beats a cycle on each loaded slice over the window
  task automatic feed_measure(int warmup, int window, string what, real want, real slack);
    longint beats0 [4];
    real    rate;
    cycles(warmup);
    for (int k = 0; k < 4; k++) beats0[k] = beats_accepted[k];
    cycles(window);
    for (int k = 0; k < 4; k++) begin
      if (feed_pairs[k].size() == 0) continue;
      rate = real'(beats_accepted[k] - beats0[k]) / real'(window);
      $display("NOTE %s, slice %0d: %0.4f beats a cycle, %0.2f Gb/s over %0d cycles, FREE model %0d",
               what, k, rate, rate * 128.0 / period_ns, window, m.free_expected(k));
      if (rate < want - slack || rate > want + slack)
        bench_fail($sformatf("%s on slice %0d: %0.4f beats a cycle (%0.2f Gb/s), expected %0.4f +- %0.4f",
                             what, k, rate, rate * 128.0 / period_ns, want, slack));
    end
  endtask

  task automatic feed_stop();
    feed_on = 0;
    @(tick);
    wait_ingress_idle();
    wait_events_sent();
    for (int k = 0; k < 4; k++) feed_pairs[k].delete();
    feed_ack_pairs.delete();
    drain();
    check_counters();
    foreach (feed_opened[i]) close_pair(feed_opened[i]);
    feed_opened.delete();
  endtask

  task automatic feed_start(int slices, int beats);
    int list[$];
    for (int k = 0; k < slices; k++)
      for (int i = 0; i < 64; i++) list.push_back(k * 64 + i);
    open_pairs(list);
    feed_opened = list;
    for (int k = 0; k < 4; k++) begin
      feed_pairs[k].delete();
      feed_next[k] = 0;
    end
    foreach (list[i]) feed_pairs[list[i] / 64].push_back(list[i]);
    // ACKs go to the slices in turn
    feed_ack_pairs.delete();
    for (int i = 0; i < 64; i++)
      for (int k = 0; k < slices; k++) feed_ack_pairs.push_back(k * 64 + i);
    feed_ack_next = 0;
    feed_beats = beats;
    feed_on = 1;
    fork
      feed_loop();
    join_none
  endtask

  // Slice 0 with all 64 pairs open and an ACK every cycle. A packet costs
  // one descriptor write and one release read, so two-beat packets must go
  // at one beat a cycle and one-beat packets at one beat every two cycles.
  // The windows are short for the bench's time limit, and the warm-up is
  // long enough for a release that falls behind to run out of descriptors.
  task automatic test_rate();
    watchdog_limit = cyc + 40000;
    feed_start(1, 2);
    feed_measure(3000, 4000, "two-beat packets, prompt ACKs", 1.0, 0.002);
    feed_beats = 1;
    feed_measure(3000, 4000, "one-beat packets, prompt ACKs", 0.5, 0.002);
    feed_stop();
  endtask

  // All four slices loaded, one ACK a cycle on the link in turn, so every
  // ACK covers about two packets
  task automatic test_rate_four();
    watchdog_limit = cyc + 40000;
    feed_start(4, 2);
    feed_measure(3000, 4000, "two-beat packets on four slices", 1.0, 0.002);
    feed_stop();
  endtask

`endif
