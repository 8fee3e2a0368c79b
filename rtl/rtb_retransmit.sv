// Retransmit scheduler. We serve one pair's replay trigger at a time. The walk
// reads the pair's descriptors from its cursor (or from the head after a timer
// expiry), skips fully acknowledged packets, stops at the first packet that
// starts at or after the hole end, and hands every other packet either to the
// ring streamer or to the refetch port. The streamer reads the packet line by
// line, checks the packet is still in the ring before every read, and ends an
// overwritten packet with an abort beat and a refetch of the rest. A trigger
// that a close dropped after the pick is found gone at the load and skipped.
// A close is handed back to the updater only once nothing of its pair is left
// here or on its way through the egress arbiter.
module rtb_retransmit
  import rtb_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            wake,
  output logic            busy,
  input  logic [1:0]      slice_id,

  // Work table
  input  logic [63:0]     rpl_pending,
  output logic [5:0]      rpl_rd_pair,
  input  logic [31:0]     rpl_rd_edge,
  input  logic [31:0]     rpl_rd_hole_end,
  input  logic            rpl_rd_from_head,
  output logic            rpl_clear,
  output logic [5:0]      rpl_clear_pair,

  // List pointers and ring state
  input  logic [64*8-1:0] head_flat,
  input  logic [64*8-1:0] tail_flat,
  input  logic [255:0]    in_ring,
  input  logic [2:0]      wr_seg,

  // Descriptor frees from release
  input  logic            fr_en,
  input  logic [7:0]      fr_index,
  input  logic [5:0]      fr_pair,

  // Descriptor table port B
  output logic            db_req,
  output logic [7:0]      db_index,
  input  logic            db_grant,
  input  logic [127:0]    d_rdata,

  // Payload ring read
  output logic            rr_req,
  output logic [8:0]      rr_line,
  input  logic            rr_grant,
  input  logic [127:0]    rr_data,

  // Replay stream
  output logic            rpl_valid,
  input  logic            rpl_ready,
  output logic [127:0]    rpl_data,
  output logic [15:0]     rpl_keep,
  output logic            rpl_last,
  output logic [63:0]     rpl_user,
  input  logic            rpl_sent,

  // Refetch requests
  output logic            rf_valid,
  input  logic            rf_ready,
  output logic [127:0]    rf_data,

  // Close completion
  input  logic            cd_req,
  input  logic [5:0]      cd_pair,
  input  logic            cd_ack,
  output logic            cd_clear,

  // Timer restart and counters
  output logic            arm_valid,
  output logic [5:0]      arm_pair,
  output logic            cnt_replay,
  output logic            cnt_refetch,
  output logic            cnt_abort
);

  localparam int FIFO_DEPTH = 3;

  // Serial-number order as a five-level compare tree: a is after b when
  // a - b is positive as a signed number
  function automatic logic after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    less[31] = 1'b0;
    equal[31] = 1'b1;
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        less[i] = less[2*i+1] | (equal[2*i+1] & less[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return !(a[31] ^ b[31] ^ less[0]) && (a != b);
  endfunction

  // Fully acknowledged: seq + len is not after the edge. A carry-save step
  // folds the three operands into two, and only the sign of the sum and its
  // zero test are built, both as trees.
  function automatic logic covered(input logic [31:0] seq, input logic [12:0] len,
                                   input logic [31:0] edge_);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] sum;
    logic [31:0] carry;
    logic [31:0] generate_;
    logic [31:0] propagate;
    logic        zero;
    a = seq;
    b = 32'(len);
    c = ~edge_;
    sum = a ^ b ^ c;
    carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    zero = &(sum ^ carry);
    generate_ = sum & carry;
    propagate = sum | carry;
    generate_[0] = generate_[0] | propagate[0];
    generate_[31] = 1'b0;
    propagate[31] = 1'b1;
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        generate_[i] = generate_[2*i+1] | (propagate[2*i+1] & generate_[2*i]);
        propagate[i] = propagate[2*i+1] & propagate[2*i];
      end
    end
    return (sum[31] ^ carry[31] ^ generate_[0]) || zero;
  endfunction

  // One of 256 bits, selected by two one-hot groups of sixteen
  function automatic logic select256(input logic [255:0] bits, input logic [15:0] high,
                                     input logic [15:0] low);
    logic [15:0] group;
    for (int g = 0; g < 16; g++) begin
      group[g] = |(bits[16*g +: 16] & low);
    end
    return |(group & high);
  endfunction

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_START,
    WALK_READ,
    WALK_DATA,
    WALK_EVAL,
    WALK_ACT,
    WALK_DONE
  } walk_state_t;

  // Walk state
  walk_state_t state;
  logic [5:0]  pair;
  logic [63:0] pair_sel;
  logic [31:0] edge_ack;
  logic [31:0] hole_end;
  logic        from_timer;
  logic [7:0]  index;
  logic [15:0] index_high;
  logic [15:0] index_low;
  logic        index_freed;
  logic        restarted;
  logic        cursor_ok;
  logic        unacked_seen;

  // Descriptor under evaluation
  logic [5:0]  desc_pair;
  logic [31:0] desc_seq;
  logic [12:0] desc_len;
  logic [8:0]  desc_line;
  logic [23:0] desc_handle;
  logic [7:0]  desc_next;
  logic        pair_ok;
  logic        acked;
  logic        beyond;
  logic [7:0]  last_beat;
  logic [15:0] last_keep;

  // Cursor table
  logic [7:0]  cursor [64];
  logic [63:0] cursor_valid;

  // Streamer job
  logic        job_busy;
  logic        job_abort;
  logic        abort_ready;
  logic        job_timer;
  logic [7:0]  job_index;
  logic [15:0] job_high;
  logic [15:0] job_low;
  logic [5:0]  job_pair;
  logic [31:0] job_seq;
  logic [12:0] job_len;
  logic [23:0] job_handle;
  logic [31:0] job_edge;
  logic [8:0]  job_line;
  logic [7:0]  job_beat;
  logic [7:0]  job_last_beat;
  logic [15:0] job_last_keep;
  logic        job_freed;
  logic        job_lost;
  logic [2:0]  job_seg;
  logic [2:0]  job_ahead;
  logic        job_seg_entered;

  // Ring read stage
  logic        read_valid;
  logic        read_abort;
  logic        read_last;
  logic [15:0] read_keep;
  logic [63:0] read_user;
  logic [1:0]  fifo_count;

  // Pair selection
  logic        pick_valid;
  logic [5:0]  pick_index;
  logic [63:0] pick_onehot;
  logic        pick_take;

  assign pick_take = (state == WALK_IDLE) && pick_valid;

  // Unit clock
  logic gclk;

  rtb_round_robin u_pick (
    .clk         (gclk),
    .rst         (rst),
    .req         (rpl_pending),
    .take        (pick_take),
    .pick_valid  (pick_valid),
    .pick_index  (pick_index),
    .pick_onehot (pick_onehot)
  );

  // Current pair view, through the one-hot pair select. The tail is sampled
  // one cycle late to keep the descriptor request path short, so a packet
  // linked in the last cycle may be left for the next trigger. The start
  // index is taken one cycle after the load, from the registered trigger
  // kind, and the head and cursor are read live then.
  logic [7:0] head_now;
  logic [7:0] tail_now;
  logic [7:0] cursor_now;
  logic       cursor_valid_now;
  logic [7:0] tail_seen;
  logic [7:0] start_index;

  always_comb begin
    head_now = '0;
    tail_now = '0;
    cursor_now = '0;
    for (int p = 0; p < 64; p++) begin
      head_now = head_now | (head_flat[8*p +: 8] & {8{pair_sel[p]}});
      tail_now = tail_now | (tail_flat[8*p +: 8] & {8{pair_sel[p]}});
      cursor_now = cursor_now | (cursor[p] & {8{pair_sel[p]}});
    end
    cursor_valid_now = |(cursor_valid & pair_sel);
  end

  always_ff @(posedge gclk) begin
    tail_seen <= tail_now;
  end

  assign start_index = (from_timer || !cursor_valid_now) ? head_now : cursor_now;

  assign rpl_rd_pair = pair;
  assign rpl_clear = (state == WALK_LOAD);
  assign rpl_clear_pair = pair;

  // The trigger is still pending at the load unless a close dropped it
  logic trigger_live;

  assign trigger_live = |(rpl_pending & pair_sel);

  // Ring or refetch for the packet at the walk index. The in_ring bit is
  // selected through one-hot registers that follow the index. wr_seg is the
  // segment of the last line written, so a packet in the segment that the
  // front enters next is one segment ahead and goes to refetch.
  logic [2:0] seg_ahead;
  logic       seg_far;
  logic       in_ring_now;
  logic       ring_ok;
  logic       near;

  assign seg_ahead = desc_line[8:6] - wr_seg - 3'd1;
  assign seg_far = (seg_ahead >= 3'd2);
  assign in_ring_now = select256(in_ring, index_high, index_low);
  assign ring_ok = in_ring_now && seg_far;
  assign near = in_ring_now && !seg_far;

  // Walk decisions
  logic       freed_now;
  logic       job_start;
  logic       walk_refetch;
  logic       index_load;
  logic [7:0] index_next;
  logic [7:0] index_update;

  assign freed_now = index_freed || (fr_en && (fr_index == index));

  always_comb begin
    db_req = 1'b0;
    job_start = 1'b0;
    walk_refetch = 1'b0;
    index_load = 1'b0;
    index_next = head_now;
    case (state)
      WALK_START: begin
        index_load = 1'b1;
        index_next = start_index;
      end
      WALK_READ: begin
        if (index_freed) begin
          index_load = 1'b1;
        end else if (index != tail_seen) begin
          db_req = 1'b1;
        end
      end
      WALK_ACT: begin
        if (freed_now) begin
          index_load = 1'b1;
        end else if (!pair_ok) begin
          index_load = !restarted;
        end else if (acked) begin
          index_load = 1'b1;
          index_next = desc_next;
        end else if (!beyond && !job_busy) begin
          job_start = ring_ok;
          walk_refetch = !ring_ok && !rf_valid;
          index_load = job_start || walk_refetch;
          index_next = desc_next;
        end
      end
      default: begin
      end
    endcase
  end

  assign db_index = index;
  assign index_update = index_load ? index_next : index;

  // Walk sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= WALK_IDLE;
      arm_valid <= 1'b0;
    end else begin
      arm_valid <= 1'b0;
      case (state)
        WALK_IDLE: begin
          if (pick_valid) begin
            state <= WALK_LOAD;
          end
        end
        WALK_LOAD: begin
          if (trigger_live) begin
            state <= WALK_START;
          end else begin
            state <= WALK_IDLE;
          end
        end
        WALK_START: begin
          state <= WALK_READ;
        end
        WALK_READ: begin
          if (!index_freed) begin
            if (index == tail_seen) begin
              state <= WALK_DONE;
            end else if (db_grant) begin
              state <= WALK_DATA;
            end
          end
        end
        WALK_DATA: begin
          state <= WALK_EVAL;
        end
        WALK_EVAL: begin
          state <= WALK_ACT;
        end
        WALK_ACT: begin
          if (index_load) begin
            state <= WALK_READ;
          end else if (!freed_now && (!pair_ok || beyond)) begin
            state <= WALK_DONE;
          end
        end
        WALK_DONE: begin
          arm_valid <= from_timer && unacked_seen;
          state <= WALK_IDLE;
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  // Walk registers
  always_ff @(posedge gclk) begin
    if (pick_take) begin
      pair <= pick_index;
      pair_sel <= pick_onehot;
    end
    if (state == WALK_LOAD) begin
      edge_ack <= rpl_rd_edge;
      hole_end <= rpl_rd_hole_end;
      from_timer <= rpl_rd_from_head;
      restarted <= 1'b0;
      unacked_seen <= 1'b0;
    end
    if ((state == WALK_ACT) && !freed_now && !pair_ok) begin
      restarted <= 1'b1;
    end

    // A timer walk restarts the timer only if the pair still has a packet
    // to wait for, since an expiry with nothing unacknowledged has no effect
    if ((state == WALK_ACT) && !freed_now && pair_ok && !acked) begin
      unacked_seen <= 1'b1;
    end

    // A free of the descriptor at the walk index sends the walk back to the
    // head, because the descriptor may be reused before we read it
    index <= index_update;
    index_high <= 16'd1 << index_update[7:4];
    index_low <= 16'd1 << index_update[3:0];
    index_freed <= (index_freed && !index_load) || (fr_en && (fr_index == index_update));

    if (state == WALK_READ) begin
      cursor_ok <= 1'b1;
    end
    if (state == WALK_ACT) begin
      cursor_ok <= pair_ok;
    end
    if (state == WALK_DONE) begin
      arm_pair <= pair;
    end
  end

  // Descriptor fields, then the serial-number tests
  always_ff @(posedge gclk) begin
    if (state == WALK_DATA) begin
      desc_pair <= d_rdata[DESC_PAIR_LSB +: 6];
      desc_seq <= d_rdata[DESC_SEQ_LSB +: 32];
      desc_len <= d_rdata[DESC_LEN_LSB +: 13];
      desc_line <= d_rdata[DESC_LINE_LSB +: 9];
      desc_handle <= d_rdata[DESC_HANDLE_LSB +: 24];
      desc_next <= d_rdata[DESC_NEXT_LSB +: 8];
    end
  end

  always_ff @(posedge gclk) begin
    if (state == WALK_EVAL) begin
      pair_ok <= (desc_pair == pair);
      acked <= covered(desc_seq, desc_len, edge_ack);
      beyond <= !after(hole_end, desc_seq);
      last_beat <= 8'((desc_len - 13'd1) >> 4);
      last_keep <= (desc_len[3:0] == 4'd0) ? 16'hFFFF : ((16'd1 << desc_len[3:0]) - 16'd1);
    end
  end

  // Cursor table
  logic cursor_hit;
  logic done_write;

  assign cursor_hit = fr_en && cursor_valid[fr_pair] && (cursor[fr_pair] == fr_index);
  assign done_write = (state == WALK_DONE);

  always_ff @(posedge gclk) begin
    if (rst) begin
      cursor_valid <= '0;
    end else begin
      if (cursor_hit && !(done_write && (fr_pair == pair))) begin
        cursor_valid[fr_pair] <= 1'b0;
      end
      for (int p = 0; p < 64; p++) begin
        if (done_write && pair_sel[p]) begin
          cursor_valid[p] <= cursor_ok && !freed_now;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 64; p++) begin
      if (done_write && pair_sel[p]) begin
        cursor[p] <= index;
      end
    end
  end

  // Segments between the write front and the streamed packet. This count
  // only falls as the front advances, and wraps upward when the front enters
  // the packet's segment.
  logic [2:0] job_ahead_now;
  logic       seg_entered;

  assign job_ahead_now = job_seg - wr_seg - 3'd1;
  assign seg_entered = job_seg_entered || (job_ahead_now > job_ahead);

  // Streamer line check and read issue. The FIFO credit uses registered
  // counts only, to keep rpl_ready out of the ring request path.
  logic line_ok;
  logic credit;
  logic stream_go;
  logic abort_now;
  logic granted;
  logic at_last_beat;
  logic job_in_ring;

  assign job_in_ring = select256(in_ring, job_high, job_low);
  assign line_ok = job_in_ring && !job_lost && !(job_freed && seg_entered);
  assign credit = ({1'b0, fifo_count} + {2'b00, read_valid}) < 3'(FIFO_DEPTH);
  assign stream_go = job_busy && !job_abort && credit;
  assign rr_req = stream_go && line_ok;
  assign rr_line = job_line;
  assign abort_now = stream_go && !line_ok;
  assign granted = rr_req && rr_grant;
  assign at_last_beat = (job_beat == job_last_beat);

  // The refetch of an aborted packet's rest is loaded one cycle after the
  // abort at the earliest, from the registered sums below
  logic abort_load;

  assign abort_load = job_abort && abort_ready && !rf_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      abort_ready <= 1'b0;
    end else begin
      abort_ready <= job_abort && !abort_load;
    end
  end

  // Streamer job
  always_ff @(posedge gclk) begin
    if (rst) begin
      job_busy <= 1'b0;
      job_abort <= 1'b0;
    end else if (job_start) begin
      job_busy <= 1'b1;
      job_abort <= 1'b0;
    end else if (job_abort) begin
      if (abort_load) begin
        job_busy <= 1'b0;
        job_abort <= 1'b0;
      end
    end else if (abort_now) begin
      job_abort <= 1'b1;
    end else if (granted && at_last_beat) begin
      job_busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    job_ahead <= job_start ? seg_ahead : job_ahead_now;
    if (job_start) begin
      job_timer <= from_timer;
      job_index <= index;
      job_high <= index_high;
      job_low <= index_low;
      job_pair <= pair;
      job_seq <= desc_seq;
      job_len <= desc_len;
      job_handle <= desc_handle;
      job_edge <= edge_ack;
      job_line <= desc_line;
      job_beat <= 8'd0;
      job_last_beat <= last_beat;
      job_last_keep <= last_keep;
      job_seg <= desc_line[8:6];
      job_freed <= 1'b0;
      job_lost <= 1'b0;
      job_seg_entered <= 1'b0;
    end else begin
      if (granted) begin
        job_line <= job_line + 9'd1;
        job_beat <= job_beat + 8'd1;
      end

      // After a free the descriptor may be reused, and its in_ring bit then
      // follows the new packet. We keep any clear seen during the job, and
      // after the free we also track the segment entry ourselves.
      if (!job_in_ring) begin
        job_lost <= 1'b1;
      end
      if (fr_en && (fr_index == job_index)) begin
        job_freed <= 1'b1;
      end
      if (job_ahead_now > job_ahead) begin
        job_seg_entered <= 1'b1;
      end
    end
  end

  // Ring read stage, one cycle of read latency
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= granted || abort_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (granted || abort_now) begin
      read_abort <= abort_now;
      read_last <= abort_now || at_last_beat;
      read_keep <= abort_now ? 16'h0000 : (at_last_beat ? job_last_keep : 16'hFFFF);
      read_user <= {(job_beat == 8'd0), job_timer, job_beat, abort_now, job_len, job_seq, slice_id, job_pair};
    end
  end

  logic fifo_holds;

  rtb_replay_fifo u_fifo (
    .clk        (gclk),
    .rst        (rst),
    .push       (read_valid),
    .push_data  (read_abort ? 128'd0 : rr_data),
    .push_keep  (read_keep),
    .push_last  (read_last),
    .push_user  (read_user),
    .count      (fifo_count),
    .rpl_valid  (rpl_valid),
    .rpl_ready  (rpl_ready),
    .rpl_data   (rpl_data),
    .rpl_keep   (rpl_keep),
    .rpl_last   (rpl_last),
    .rpl_user   (rpl_user),
    .probe_pair (cd_pair),
    .probe_hit  (fifo_holds)
  );

  // Refetch register. Both sources load it only while it is empty. The walk
  // hands over a refetch only while the streamer is idle, so the rest of an
  // aborted packet is always requested before any later packet. For an
  // abort, seq + 16 * offset is registered as a 13-bit low sum and the upper
  // 19 bits plus one, while job_beat stands still.
  logic [12:0] abort_offset;
  logic [13:0] abort_seq_low;
  logic [18:0] abort_seq_high_plus;
  logic [12:0] abort_len;
  logic [31:0] abort_seq;

  assign abort_offset = {1'b0, job_beat, 4'b0000};

  always_ff @(posedge gclk) begin
    if (job_abort) begin
      abort_seq_low <= {1'b0, job_seq[12:0]} + {1'b0, abort_offset};
      abort_seq_high_plus <= job_seq[31:13] + 19'd1;
      abort_len <= job_len - abort_offset;
    end
  end

  assign abort_seq = {abort_seq_low[13] ? abort_seq_high_plus : job_seq[31:13], abort_seq_low[12:0]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      rf_valid <= 1'b0;
    end else if (walk_refetch || abort_load) begin
      rf_valid <= 1'b1;
    end else if (rf_ready) begin
      rf_valid <= 1'b0;
    end
  end

  // Request fields from the top: near, last beat index, cut, timer, edge,
  // offset in beats, handle, length, seq, pair
  always_ff @(posedge gclk) begin
    if (walk_refetch) begin
      rf_data <= {near, last_beat, 1'b0, from_timer, edge_ack, 8'd0,
                  desc_handle, desc_len, desc_seq, slice_id, pair};
    end else if (abort_load) begin
      rf_data <= {1'b0, job_last_beat, 1'b1, job_timer, job_edge, job_beat,
                  job_handle, abort_len, abort_seq, slice_id, job_pair};
    end
  end

  // Counter pulses, one cycle after the transfer
  always_ff @(posedge gclk) begin
    if (rst) begin
      cnt_replay <= 1'b0;
      cnt_refetch <= 1'b0;
      cnt_abort <= 1'b0;
    end else begin
      cnt_replay <= rpl_valid && rpl_ready && rpl_user[63];
      cnt_refetch <= rf_valid && rf_ready;
      cnt_abort <= rpl_valid && rpl_ready && rpl_user[53];
    end
  end

  // Pairs of the beats handed to the arbiter that have not left the pins,
  // oldest first, since the arbiter keeps a slice's beats in order. It
  // holds at most five beats of a slice and rpl_sent lags the pins by one
  // cycle, so eight entries are enough.
  localparam int OWED_DEPTH = 8;

  logic [5:0]            owed_pair [OWED_DEPTH];
  logic [OWED_DEPTH-1:0] owed_valid;
  logic [OWED_DEPTH-1:0] owed_match;
  logic [2:0]            owed_write;
  logic [2:0]            owed_read;
  logic                  handed;

  assign handed = rpl_valid && rpl_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      owed_valid <= '0;
      owed_write <= 3'd0;
      owed_read <= 3'd0;
    end else begin
      if (handed) begin
        owed_write <= owed_write + 3'd1;
      end
      if (rpl_sent) begin
        owed_read <= owed_read + 3'd1;
      end
      for (int i = 0; i < OWED_DEPTH; i++) begin
        if (handed && (owed_write == 3'(i))) begin
          owed_valid[i] <= 1'b1;
        end else if (rpl_sent && (owed_read == 3'(i))) begin
          owed_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (handed) begin
      owed_pair[owed_write] <= rpl_user[5:0];
    end
  end

  // Close hold. The waiting close's pair is compared with the walk, the
  // job, every beat up to the replay output, the refetch register and the
  // beats owed by the arbiter. Once none matches, none can appear, since
  // the pair has no trigger left. The close is let go one cycle after the
  // compare has run with cd_req high.
  logic pair_held;
  logic close_held;
  logic close_wait;

  always_comb begin
    for (int i = 0; i < OWED_DEPTH; i++) begin
      owed_match[i] = owed_valid[i] && (owed_pair[i] == cd_pair);
    end
  end

  assign pair_held = ((state != WALK_IDLE) && (pair == cd_pair)) || (job_busy && (job_pair == cd_pair))
                     || (read_valid && (read_user[5:0] == cd_pair)) || fifo_holds
                     || (rf_valid && (rf_data[5:0] == cd_pair)) || (|owed_match);

  always_ff @(posedge gclk) begin
    close_held <= pair_held;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      close_wait <= 1'b0;
    end else begin
      close_wait <= cd_req && !cd_ack;
    end
  end

  assign cd_clear = close_wait && !close_held;

  // Clock gate, open while a walk, a streamed packet, a refetch or a replay
  // beat is in flight. Posted triggers and descriptor frees, which also move
  // the cursors, come in on wake. Beats owed by the arbiter keep the gate
  // open too, without waking the units we feed.
  logic gate_on;

  assign busy = state != WALK_IDLE || job_busy || job_abort || abort_ready || read_valid || fifo_count != 2'd0
                || rpl_valid || rf_valid || arm_valid || cnt_replay || cnt_refetch || cnt_abort;

  always_ff @(posedge clk) begin
    gate_on <= rst || wake || busy || (|owed_valid);
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
