// Retransmission timers of all 256 pairs.
// Each pair has a deadline tick in one SRAM and an armed bit in another.
// Restart requests set a bit per pair, and at every tick (4096 cycles) a
// sweep reads the pairs in order, one a cycle. A restart writes a new
// deadline and arms the timer, and an armed timer whose deadline has come is
// disarmed and its expiry held until the dispatcher takes it. Each read is
// compared in the next cycle and decided in the one after, and a write takes
// the SRAM port ahead of the next read.
module rtb_timer_wheel (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep,
  input  logic        scan_en,
  input  logic [3:0]  tmr_valid,
  input  logic [5:0]  tmr_pair [4],
  input  logic [15:0] rto_ticks,
  output logic        exp_valid,
  output logic [7:0]  exp_pair,
  input  logic        exp_ready,
  output logic        exp_soon,
  output logic        cnt_expiry
);

  // Restart requests
  logic [3:0]   req_valid;
  logic [5:0]   req_pair [4];
  logic [255:0] restart;
  logic [255:0] restart_set;
  logic [255:0] restart_clear;
  logic         do_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= tmr_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (tmr_valid[k]) begin
        req_pair[k] <= tmr_pair[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 64; p++) begin
        restart_set[64*k + p] = req_valid[k] && (req_pair[k] == p[5:0]);
      end
    end
  end

  // A set wins over a clear of the same bit. The bank is clocked only in
  // cycles with a reset, a set or a clear. Synthesis does not gate a bank
  // whose reset overrides its enable, so it has its own gate here.
  logic restart_change;
  logic restart_clk;

  assign restart_change = rst || (|req_valid) || do_restart;

  rtb_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (restart_change),
    .test_enable (scan_en),
    .gated_clk   (restart_clk)
  );

  always_ff @(posedge restart_clk) begin
    if (rst) begin
      restart <= '0;
    end else begin
      restart <= (restart & ~restart_clear) | restart_set;
    end
  end

  // Cycle and tick counters
  // The tick number counts in two halves with a registered carry to keep
  // the adders short, and the lower half steps on a registered decode of
  // the cycle count one cycle early. A sweep is requested one cycle after
  // the tick, once the carry has landed, and works from its own copy of the
  // tick number and of RTO. The new deadline is added in two halves over
  // the next two cycles, well before the first restart can be decided.
  logic [11:0] cycle_count;
  logic        tick_due;
  logic [31:0] tick;
  logic        tick_carry;
  logic        tick_step;
  logic        tick_pending;
  logic [31:0] sweep_tick;
  logic [15:0] sweep_rto;
  logic [16:0] deadline_low;
  logic [31:0] new_deadline;
  logic        start;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      tick_due <= 1'b0;
      tick <= '0;
      tick_carry <= 1'b0;
      tick_step <= 1'b0;
      tick_pending <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 12'd1;
      tick_due <= (cycle_count == 12'hffe);
      tick_step <= tick_due;
      tick_carry <= 1'b0;
      if (tick_due) begin
        tick[15:0] <= tick[15:0] + 16'd1;
        tick_carry <= (tick[15:0] == 16'hffff);
      end
      if (tick_carry) begin
        tick[31:16] <= tick[31:16] + 16'd1;
      end
      if (tick_step) begin
        tick_pending <= 1'b1;
      end else if (start) begin
        tick_pending <= 1'b0;
      end
    end
  end

  // Sweep clock, for the sweep pipeline, the expiry register and the SRAM
  // input registers. The restart bits and the tick counter above stay on
  // the free clock.
  logic gclk;

  always_ff @(posedge gclk) begin
    if (start) begin
      sweep_tick <= tick;
      sweep_rto <= rto_ticks;
    end
    deadline_low <= {1'b0, sweep_tick[15:0]} + {1'b0, sweep_rto};
    new_deadline[15:0] <= deadline_low[15:0];
    new_deadline[31:16] <= sweep_tick[31:16] + {15'd0, deadline_low[16]};
  end

  // Sweep pipeline: read, compare, decide
  logic       walking;
  logic [8:0] read_pair;
  logic       read_valid;
  logic [7:0] read_slot_pair;
  logic       cmp_valid;
  logic [7:0] cmp_pair;
  logic       dec_valid;
  logic [7:0] dec_pair;
  logic       dec_expired;
  logic       dec_restart;
  logic [7:0] clear_addr;

  logic [31:0] ram_deadline;
  logic [31:0] ram_flags;
  logic [31:0] deadline_gap;
  logic        cmp_expired;
  logic        exp_free;
  logic        do_disarm;
  logic        stall;
  logic        exp_load;
  logic        issue_read;

  assign start = !walking && tick_pending && !sweep;

  // Compare stage, straight from the SRAM outputs
  assign deadline_gap = ram_deadline - sweep_tick;
  assign cmp_expired = ram_flags[0] && !($signed(deadline_gap) > 0);

  // Decide stage
  // An expiry that finds the output register full stalls the walk. The reads
  // already in flight are dropped and issued again afterwards.
  assign exp_free = !exp_valid || exp_ready;
  assign do_restart = dec_valid && dec_restart;
  assign do_disarm = dec_valid && !dec_restart && dec_expired && exp_free;
  assign stall = dec_valid && !dec_restart && dec_expired && !exp_free;
  assign exp_load = do_disarm;
  assign issue_read = walking && !stall && !do_restart && !do_disarm && !sweep && !read_pair[8];

  always_ff @(posedge gclk) begin
    if (rst) begin
      walking <= 1'b0;
      read_pair <= '0;
      read_valid <= 1'b0;
      cmp_valid <= 1'b0;
      dec_valid <= 1'b0;
      clear_addr <= '0;
    end else begin
      if (start) begin
        walking <= 1'b1;
        read_pair <= '0;
      end else if (stall) begin
        read_pair <= {1'b0, dec_pair} + 9'd1;
      end else if (issue_read) begin
        read_pair <= read_pair + 9'd1;
      end else if (read_pair[8] && !read_valid && !cmp_valid && !dec_valid) begin
        walking <= 1'b0;
      end

      read_valid <= issue_read;
      cmp_valid <= read_valid && !stall;
      if (!stall) begin
        dec_valid <= cmp_valid;
      end

      if (sweep) begin
        clear_addr <= clear_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_read) begin
      read_slot_pair <= read_pair[7:0];
    end
    if (read_valid) begin
      cmp_pair <= read_slot_pair;
    end
    if (!stall) begin
      dec_pair <= cmp_pair;
      dec_expired <= cmp_expired;
      dec_restart <= restart[cmp_pair];
    end
  end

  // A restart set after the compare stage stays pending for the next sweep
  always_comb begin
    restart_clear = '0;
    if (do_restart) begin
      restart_clear[dec_pair] = 1'b1;
    end
  end

  // Expiry output register
  always_ff @(posedge gclk) begin
    if (rst) begin
      exp_valid <= 1'b0;
      cnt_expiry <= 1'b0;
    end else begin
      if (exp_load) begin
        exp_valid <= 1'b1;
      end else if (exp_ready) begin
        exp_valid <= 1'b0;
      end
      cnt_expiry <= exp_valid && exp_ready;
    end
  end

  always_ff @(posedge gclk) begin
    if (exp_load) begin
      exp_pair <= dec_pair;
    end
  end

  // SRAM input registers
  logic        ram_ce_deadline;
  logic        ram_access;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata_deadline;
  logic        ram_wdata_armed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ram_ce_deadline <= 1'b0;
      ram_access <= 1'b0;
    end else begin
      ram_ce_deadline <= issue_read || do_restart;
      ram_access <= sweep || issue_read || do_restart || do_disarm;
    end
  end

  // Reset sweep, then decide-stage writes, then reads
  always_ff @(posedge gclk) begin
    if (sweep) begin
      ram_we <= 1'b1;
      ram_addr <= clear_addr;
      ram_wdata_armed <= 1'b0;
    end else if (do_restart || do_disarm) begin
      ram_we <= 1'b1;
      ram_addr <= dec_pair;
      ram_wdata_armed <= do_restart;
    end else if (issue_read) begin
      ram_we <= 1'b0;
      ram_addr <= read_pair[7:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (do_restart) begin
      ram_wdata_deadline <= new_deadline;
    end
  end

  // Sweep clock gate, open from the cycle after a tick until the sweep and
  // its expiry have finished, and during the reset sweep
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= rst || sweep || tick_step || tick_pending || walking || read_valid || cmp_valid
               || dec_valid || exp_valid || cnt_expiry || ram_access;
  end

  rtb_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // An expiry is found in the decide stage one cycle before it loads the
  // expiry register, early enough for the dispatcher's clock gate
  assign exp_soon = dec_valid && dec_expired && !dec_restart;

  // SRAM clock, running only in cycles with an access
  logic ram_clk;

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (ram_access),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  rtb_sram_256x32 u_deadline (
    .clk   (ram_clk),
    .ce    (ram_ce_deadline),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata_deadline),
    .rdata (ram_deadline)
  );

  rtb_sram_256x32 u_flags (
    .clk   (ram_clk),
    .ce    (ram_access),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({31'd0, ram_wdata_armed}),
    .rdata (ram_flags)
  );

endmodule
