// Scoreboard updater. Every slice event reads its pair's state from the
// scoreboard, is merged with it in one cycle and is written back from the
// merge register. An event one or two cycles behind another of the same pair
// takes its input state from the merge register or its write-back copy,
// because the scoreboard still holds the older word. The stage after the
// merge register returns credits and asks for timer restarts, and one more
// register stage posts release and replay work in the work table.
module rtb_sb_updater
  import rtb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  output logic                busy,
  input  logic [1:0]          slice_id,

  // Events
  input  logic                ev_valid,
  input  logic [EV_BITS-1:0]  ev_data,

  // Credit lane
  output logic                crd_valid,
  output logic [CRD_BITS-1:0] crd_data,

  // Pair state
  output logic [63:0]         open_vec,
  output logic [63:0]         closing_vec,

  // Close completion
  input  logic                cd_req,
  input  logic [5:0]          cd_pair,
  input  logic                cd_clear,
  output logic                cd_ack,

  // Work table
  output logic [63:0]         rel_pending,
  output logic [63:0]         rpl_pending,
  input  logic [5:0]          rel_rd_pair,
  output logic [31:0]         rel_rd_edge,
  input  logic                rel_clear,
  input  logic [5:0]          rel_clear_pair,
  input  logic [5:0]          rpl_rd_pair,
  output logic [31:0]         rpl_rd_edge,
  output logic [31:0]         rpl_rd_hole_end,
  output logic                rpl_rd_from_head,
  input  logic                rpl_clear,
  input  logic [5:0]          rpl_clear_pair,

  // Timer restart
  output logic                arm_valid,
  output logic [5:0]          arm_pair
);

  // State word: edge 31:0, block j at 32+64j (start low, end high), valid bits on top
  localparam int BLOCKS = SACK_BLOCKS;
  localparam int BLOCK_LSB = 32;
  localparam int VALID_LSB = 32 + 64 * BLOCKS;

  // Serial-number order: a is after b when a - b is positive as a signed
  // number. We take the sign as a31 ^ b31 ^ (a[30:0] < b[30:0]) and write
  // the unsigned compare as a five-level tree to keep the merge cycle short.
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

  // Unsigned a < b on the low 16 bits, the same tree as the low half above
  function automatic logic below16(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int level = 1; level <= 4; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        less[i] = less[2*i+1] | (equal[2*i+1] & less[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return less[0];
  endfunction

  // Event register (edge 3)
  logic               ev_q_valid;
  logic [EV_BITS-1:0] ev_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_q_valid <= 1'b0;
    end else begin
      ev_q_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_valid) begin
      ev_q <= ev_data;
    end
  end

  // Unit clock, for everything after the event register
  logic gclk;

  // Event fields
  logic [5:0]  ev_pair;
  logic [3:0]  ev_kind;
  logic [3:0]  ev_flags;
  logic [31:0] ev_ack;

  assign ev_pair = ev_q[EV_PAIR_LSB +: 6];
  assign ev_kind = ev_q[EV_KIND_LSB +: 4];
  assign ev_flags = ev_q[EV_FLAGS_LSB +: 4];
  assign ev_ack = ev_q[EV_ACK_LSB +: 32];

  // Event blocks in state layout, with the check of each end against the ACK
  logic [64*BLOCKS-1:0] ev_blocks;
  logic [BLOCKS-1:0]    ev_block_valid;
  logic [BLOCKS-1:0]    ev_block_live;

  for (genvar j = 0; j < BLOCKS; j++) begin : g_ev_block
    if (j < EV_BLOCKS) begin : g_carried
      assign ev_blocks[64*j +: 64] = ev_q[EV_BLOCK_LSB + 64*j +: 64];
      assign ev_block_valid[j] = ev_flags[j];
    end else begin : g_empty
      assign ev_blocks[64*j +: 64] = '0;
      assign ev_block_valid[j] = 1'b0;
    end
    assign ev_block_live[j] = ev_block_valid[j] && after(ev_blocks[64*j+32 +: 32], ev_ack);
  end

  // Merge and write-back registers, used by the bypass below
  logic               m_valid;
  logic [5:0]         m_pair;
  logic [SB_BITS-1:0] m_state;
  logic [SB_BITS-1:0] wb_state;

  // Stage 2 (edge 4), the scoreboard read happens on the same edge
  logic                 s2_valid;
  logic [5:0]           s2_pair;
  logic                 s2_is_open;
  logic                 s2_is_ack;
  logic                 s2_is_close;
  logic                 s2_is_timeout;
  logic                 s2_retransmit;
  logic                 s2_replace;
  logic [31:0]          s2_ack;
  logic                 s2_ack_low_ones;
  logic [64*BLOCKS-1:0] s2_blocks;
  logic [BLOCKS-1:0]    s2_block_valid;
  logic [BLOCKS-1:0]    s2_block_live;
  logic                 s2_from_merge;
  logic                 s2_from_wb;

  // The bypass selects are registered here from the pair registers, so the
  // merge cycle has only a mux in front of its compares. Next cycle the
  // event now in stage 2 sits in the merge register, and the merge
  // register's event sits in the write-back copy.
  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_from_merge <= 1'b0;
      s2_from_wb <= 1'b0;
    end else begin
      s2_valid <= ev_q_valid;
      s2_from_merge <= ev_q_valid && s2_valid && (ev_pair == s2_pair);
      s2_from_wb <= ev_q_valid && m_valid && (ev_pair == m_pair);
    end
  end

  always_ff @(posedge gclk) begin
    if (ev_q_valid) begin
      s2_pair <= ev_pair;
      s2_is_open <= (ev_kind == KIND_OPEN);
      s2_is_ack <= (ev_kind == KIND_ACK);
      s2_is_close <= (ev_kind == KIND_CLOSE);
      s2_is_timeout <= (ev_kind == KIND_TIMEOUT);
      s2_retransmit <= ev_flags[3];
      s2_replace <= |ev_flags[2:0];
      s2_ack <= ev_ack;
      s2_ack_low_ones <= &ev_ack[15:0];
      s2_blocks <= ev_blocks;
      s2_block_valid <= ev_block_valid;
      s2_block_live <= ev_block_live;
    end
  end

  // Scoreboard
  logic [SB_BITS-1:0] sb_rdata;

  rtb_scoreboard u_scoreboard (
    .clk     (gclk),
    .rd_en   (ev_q_valid),
    .rd_addr (ev_pair),
    .rd_data (sb_rdata),
    .wr_en   (m_valid),
    .wr_addr (m_pair),
    .wr_data (m_state)
  );

  // Merge input, youngest copy first
  logic [SB_BITS-1:0] state_in;

  always_comb begin
    if (s2_from_merge) begin
      state_in = m_state;
    end else if (s2_from_wb) begin
      state_in = wb_state;
    end else begin
      state_in = sb_rdata;
    end
  end

  // Acceptance
  logic pair_open;
  logic pair_closing;
  logic acc_open;
  logic acc_ack;
  logic acc_close;
  logic acc_timeout;

  assign pair_open = open_vec[s2_pair];
  assign pair_closing = closing_vec[s2_pair];
  assign acc_open = s2_valid && s2_is_open && !pair_open && !pair_closing;
  assign acc_ack = s2_valid && s2_is_ack && pair_open;
  assign acc_close = s2_valid && s2_is_close && pair_open;
  assign acc_timeout = s2_valid && s2_is_timeout && pair_open;

  // ACK merge
  logic [31:0]          edge_in;
  logic                 edge_moves;
  logic [31:0]          edge_new;
  logic [64*BLOCKS-1:0] blocks_new;
  logic [BLOCKS-1:0]    valid_new;

  assign edge_in = state_in[31:0];
  assign edge_moves = after(s2_ack, edge_in);
  assign edge_new = edge_moves ? s2_ack : edge_in;

  // The end of each block is compared with the ACK and with the old edge in
  // parallel, and the edge result picks one. Stored blocks already end after
  // the stored edge, so they are only checked when the edge moves.
  logic [BLOCKS-1:0] ev_end_after_edge;
  logic [BLOCKS-1:0] st_end_after_ack;

  for (genvar j = 0; j < BLOCKS; j++) begin : g_merge_block
    assign ev_end_after_edge[j] = after(s2_blocks[64*j+32 +: 32], edge_in);
    assign st_end_after_ack[j] = after(state_in[BLOCK_LSB + 64*j + 32 +: 32], s2_ack);
  end

  always_comb begin
    for (int j = 0; j < BLOCKS; j++) begin
      if (s2_replace) begin
        blocks_new[64*j +: 64] = s2_blocks[64*j +: 64];
        if (edge_moves) begin
          valid_new[j] = s2_block_live[j];
        end else begin
          valid_new[j] = s2_block_valid[j] && ev_end_after_edge[j];
        end
      end else begin
        blocks_new[64*j +: 64] = state_in[BLOCK_LSB + 64*j +: 64];
        valid_new[j] = state_in[VALID_LSB + j] && (!edge_moves || st_end_after_ack[j]);
      end
    end
  end

  // New state
  logic [SB_BITS-1:0] state_next;

  always_comb begin
    state_next = state_in;
    if (acc_open) begin
      state_next[31:0] = s2_ack;
      state_next[VALID_LSB +: BLOCKS] = '0;
    end else if (acc_ack) begin
      state_next[31:0] = edge_new;
      state_next[BLOCK_LSB +: 64*BLOCKS] = blocks_new;
      state_next[VALID_LSB +: BLOCKS] = valid_new;
    end
  end

  // Merge register (edge 5), drives the scoreboard write
  logic        m_open;
  logic        m_ack;
  logic        m_close;
  logic        m_timeout;
  logic        m_moved;
  logic        m_retransmit;
  logic [31:0] m_edge_old;
  logic [31:0] m_ack_number;
  logic        m_borrow;
  logic        m_low_ones;

  // The credit bytes and edge + 1 are built after the merge register in two
  // 16-bit halves, so no 32-bit carry chain is left. The merge cycle hands
  // over the borrow out of the low half of ack - edge and a flag that the low
  // half of the new edge is all ones, both from 16-bit trees that are no
  // deeper than its compares.
  logic edge_is_ack;

  assign edge_is_ack = acc_open || (acc_ack && edge_moves);

  always_ff @(posedge gclk) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_open <= 1'b0;
      m_ack <= 1'b0;
      m_close <= 1'b0;
      m_timeout <= 1'b0;
      m_moved <= 1'b0;
      m_retransmit <= 1'b0;
    end else begin
      m_valid <= s2_valid;
      m_open <= acc_open;
      m_ack <= acc_ack;
      m_close <= acc_close;
      m_timeout <= acc_timeout;
      m_moved <= acc_ack && edge_moves;
      m_retransmit <= acc_ack && s2_retransmit;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_valid) begin
      m_pair <= s2_pair;
      m_state <= state_next;
      m_edge_old <= edge_in;
      m_ack_number <= s2_ack;
      m_borrow <= below16(s2_ack[15:0], edge_in[15:0]);
      m_low_ones <= edge_is_ack ? s2_ack_low_ones : &edge_in[15:0];
    end
  end

  // Close completion is taken once the scheduler has let go of the pair,
  // and only in a cycle without an event credit
  logic event_credit;
  logic cd_take;

  assign event_credit = m_open || m_moved;
  assign cd_take = cd_req && cd_clear && !cd_ack && !event_credit;

  // Open and closing vectors change on the merge register edge
  always_ff @(posedge gclk) begin
    if (rst) begin
      open_vec <= '0;
      closing_vec <= '0;
    end else begin
      if (cd_take) begin
        closing_vec[cd_pair] <= 1'b0;
      end
      if (acc_open) begin
        open_vec[s2_pair] <= 1'b1;
      end
      if (acc_close) begin
        open_vec[s2_pair] <= 1'b0;
        closing_vec[s2_pair] <= 1'b1;
      end
    end
  end

  // Write-back copy (edge 6)
  always_ff @(posedge gclk) begin
    if (m_valid) begin
      wb_state <= m_state;
    end
  end

  // Released bytes, ack - old edge when the edge moved
  logic [31:0] m_edge;
  logic [31:0] release_bytes;

  assign m_edge = m_state[31:0];
  assign release_bytes[15:0] = m_ack_number[15:0] - m_edge_old[15:0];
  assign release_bytes[31:16] = m_ack_number[31:16] - m_edge_old[31:16] - 16'(m_borrow);

  // Hole end: the lowest block start after the edge, else edge + 1.
  // Every candidate lies within 2^31 after the edge, so the serial order
  // between them is consistent. Ties go to the lower block, so exactly one
  // block is picked when any starts after the edge.
  logic [BLOCKS-1:0]             start_after;
  logic [BLOCKS*BLOCKS-1:0]      start_before;
  logic [BLOCKS-1:0]             lowest;
  logic [31:0]                   hole_end;
  logic [31:0]                   edge_plus_one;

  assign edge_plus_one[15:0] = m_edge[15:0] + 16'd1;
  assign edge_plus_one[31:16] = m_edge[31:16] + 16'(m_low_ones);

  for (genvar j = 0; j < BLOCKS; j++) begin : g_hole
    assign start_after[j] = m_state[VALID_LSB + j] && after(m_state[BLOCK_LSB + 64*j +: 32], m_edge);
    for (genvar i = 0; i < BLOCKS; i++) begin : g_order
      assign start_before[BLOCKS*j + i] = after(m_state[BLOCK_LSB + 64*i +: 32], m_state[BLOCK_LSB + 64*j +: 32]);
    end
  end

  always_comb begin
    for (int j = 0; j < BLOCKS; j++) begin
      lowest[j] = start_after[j];
      for (int i = 0; i < BLOCKS; i++) begin
        if (i < j) begin
          lowest[j] = lowest[j] && (!start_after[i] || start_before[BLOCKS*j + i]);
        end else if (i > j) begin
          lowest[j] = lowest[j] && (!start_after[i] || !start_before[BLOCKS*i + j]);
        end
      end
    end
    hole_end = '0;
    for (int j = 0; j < BLOCKS; j++) begin
      hole_end = hole_end | (m_state[BLOCK_LSB + 64*j +: 32] & {32{lowest[j]}});
    end
    if (!(|start_after)) begin
      hole_end = edge_plus_one;
    end
  end

  // Credit register (edge 6)
  always_ff @(posedge gclk) begin
    if (rst) begin
      crd_valid <= 1'b0;
      cd_ack <= 1'b0;
      arm_valid <= 1'b0;
    end else begin
      crd_valid <= event_credit || cd_take;
      cd_ack <= cd_take;
      arm_valid <= m_moved;
    end
  end

  always_ff @(posedge gclk) begin
    if (m_moved) begin
      crd_data <= {release_bytes, CRD_RELEASE, slice_id, m_pair};
      arm_pair <= m_pair;
    end else if (m_open) begin
      crd_data <= {32'd0, CRD_OPEN, slice_id, m_pair};
    end else if (cd_take) begin
      crd_data <= {32'd0, CRD_CLOSE, slice_id, cd_pair};
    end
  end

  // Work table write register (edge 6), the table is written on edge 7.
  // The payload registers load only with a write, which also keeps them
  // apart from the write-back copy and its bypass path.
  logic        m_accepted;
  logic        wt_write;
  logic        wt_rel_set;
  logic        wt_rpl_set;
  logic        wt_rpl_drop;
  logic        wt_from_head;
  logic [5:0]  wt_pair;
  logic [31:0] wt_edge;
  logic [31:0] wt_hole_end;

  assign m_accepted = m_open || m_ack || m_close || m_timeout;

  always_ff @(posedge gclk) begin
    if (rst) begin
      wt_write <= 1'b0;
      wt_rel_set <= 1'b0;
      wt_rpl_set <= 1'b0;
      wt_rpl_drop <= 1'b0;
    end else begin
      wt_write <= m_accepted;
      wt_rel_set <= m_close || m_moved;
      wt_rpl_set <= m_retransmit || m_timeout;
      wt_rpl_drop <= m_close;
    end
  end

  always_ff @(posedge gclk) begin
    if (m_accepted) begin
      wt_pair <= m_pair;
      wt_edge <= m_edge;
      wt_hole_end <= hole_end;
      wt_from_head <= m_timeout;
    end
  end

  rtb_work_table u_work_table (
    .clk              (gclk),
    .rst              (rst),
    .wr_en            (wt_write),
    .wr_pair          (wt_pair),
    .wr_edge          (wt_edge),
    .wr_hole_end      (wt_hole_end),
    .wr_rel_set       (wt_rel_set),
    .wr_rpl_set       (wt_rpl_set),
    .wr_rpl_drop      (wt_rpl_drop),
    .wr_from_head     (wt_from_head),
    .rel_pending      (rel_pending),
    .rpl_pending      (rpl_pending),
    .rel_rd_pair      (rel_rd_pair),
    .rel_rd_edge      (rel_rd_edge),
    .rel_clear        (rel_clear),
    .rel_clear_pair   (rel_clear_pair),
    .rpl_rd_pair      (rpl_rd_pair),
    .rpl_rd_edge      (rpl_rd_edge),
    .rpl_rd_hole_end  (rpl_rd_hole_end),
    .rpl_rd_from_head (rpl_rd_from_head),
    .rpl_clear        (rpl_clear),
    .rpl_clear_pair   (rpl_clear_pair)
  );

  // Clock gate, open from the cycle after an event arrives while any event,
  // credit, table write or pending work of the table is in flight
  logic gate_on;

  assign busy = ev_q_valid || s2_valid || m_valid || crd_valid || cd_ack || arm_valid || wt_write
                || (|rel_pending) || (|rpl_pending) || (|closing_vec);

  always_ff @(posedge clk) begin
    gate_on <= rst || ev_valid || busy;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
