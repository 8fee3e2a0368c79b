// Ingress writer. Every accepted beat lands in an input register, where the
// packet is found stored or dropped by its pair's open bit at the first beat.
// A stored beat is written to the next ring line from a second register one
// cycle later, and in that same cycle the packet's descriptor is written into
// its pair's list at the tail, using the descriptor taken at the first beat
// as the new tail.
module rtb_ingress
  import rtb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         busy,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [63:0]  in_tuser,

  input  logic [63:0]  open_vec,

  input  logic         al_valid,
  input  logic [7:0]   al_index,
  output logic         al_take,
  input  logic         al_next_valid,

  output logic         rw_en,
  output logic [8:0]   rw_line,
  output logic [127:0] rw_data,

  output logic         dw_en,
  output logic [7:0]   dw_index,
  output logic [127:0] dw_data,

  output logic [511:0] tail_flat,
  output logic [255:0] in_ring,
  output logic [2:0]   wr_seg,
  output logic         pkt_active,
  output logic [5:0]   pkt_pair,

  output logic         arm_valid,
  output logic [5:0]   arm_pair,
  output logic         cnt_stored,
  output logic         cnt_dropped
);

  // Input register
  logic         accept;
  logic         pin_first;
  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [5:0]   beat_pair;
  logic [31:0]  beat_seq;
  logic [23:0]  beat_handle;

  assign accept = in_tvalid && in_tready;

  // Unit clock. The input register, tready and the first-beat flag stay on
  // the free clock, because a beat can arrive in any cycle.
  logic gclk;

  // tuser is only read at a first beat, so its register keeps the
  // packet's pair on every later beat
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_first <= pin_first;
      beat_data <= in_tdata;
      beat_keep <= in_tkeep;
      beat_last <= in_tlast;
    end
    if (accept && pin_first) begin
      beat_pair <= in_tuser[5:0];
      beat_seq <= in_tuser[39:8];
      beat_handle <= in_tuser[63:40];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      pin_first <= 1'b1;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        pin_first <= in_tlast;
      end
    end
  end

  // Store or drop
  logic pair_open;
  logic pkt_store;
  logic store_first;
  logic store_beat;
  logic drop_first;

  assign pair_open = open_vec[beat_pair];
  assign store_first = beat_valid && beat_first && pair_open;
  assign drop_first = beat_valid && beat_first && !pair_open;
  assign store_beat = beat_valid && (beat_first ? pair_open : pkt_store);

  always_ff @(posedge gclk) begin
    if (rst) begin
      pkt_store <= 1'b0;
      cnt_dropped <= 1'b0;
    end else begin
      if (beat_valid) begin
        pkt_store <= store_beat && !beat_last;
      end
      cnt_dropped <= drop_first;
    end
  end

  // Descriptors in hand
  // Two are kept so that a take never waits for the store decision, which
  // keeps the open_vec lookup off the allocator's bitmap update.
  // A first beat let in at t + 1 takes its descriptor at t + 2, so a take
  // in the next cycle is early enough. We count on one whenever the bitmap
  // is not empty now, which covers the cycle after a take (the offer is
  // hidden then) and a descriptor freed one cycle ago (not yet offered).
  logic [1:0] hand_count;
  logic [7:0] hand_index [2];
  logic       hand_next;

  assign al_take = !rst && al_valid && hand_count != 2'd2;
  assign hand_next = hand_count == 2'd2 || al_next_valid || (hand_count == 2'd1 && !store_first);

  always_ff @(posedge gclk) begin
    if (rst) begin
      hand_count <= 2'd0;
    end else if (store_first && !al_take) begin
      hand_count <= hand_count - 2'd1;
    end else if (al_take && !store_first) begin
      hand_count <= hand_count + 2'd1;
    end
    if (store_first) begin
      hand_index[0] <= hand_count == 2'd2 ? hand_index[1] : al_index;
      hand_index[1] <= al_index;
    end else if (al_take) begin
      hand_index[hand_count[0]] <= al_index;
    end
  end

  // Ready
  // The pins reach tready through a few gates, because a one-beat packet
  // must see tready low in the very next cycle. A first beat is only let in
  // with a descriptor in hand for it. Both outcomes that do not depend on
  // the pins are formed first, so tvalid and tlast only pick between them.
  logic ready_idle;
  logic ready_after_last;

  assign ready_idle = !pin_first || hand_next;
  assign ready_after_last = !pin_first && hand_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tready <= 1'b0;
    end else if (accept) begin
      in_tready <= !in_tlast || ready_after_last;
    end else begin
      in_tready <= ready_idle;
    end
  end

  // Packet fields
  // They are loaded at every first beat, stored or not, so that only a few
  // flops wait for the open_vec lookup. A dropped packet never uses them.
  logic [7:0]  pkt_count;
  logic [7:0]  beat_index;
  logic [31:0] pkt_seq;
  logic [23:0] pkt_handle;
  logic [8:0]  pkt_line;
  logic [7:0]  pkt_index;
  logic [8:0]  wp;
  logic        ring_valid;

  assign beat_index = beat_first ? 8'd0 : pkt_count;

  always_ff @(posedge gclk) begin
    if (beat_valid && beat_first) begin
      pkt_pair <= beat_pair;
      pkt_seq <= beat_seq;
      pkt_handle <= beat_handle;
      pkt_line <= ring_valid ? wp + 9'd1 : wp;
      pkt_index <= hand_index[0];
    end
    if (beat_valid) begin
      pkt_count <= beat_index + 8'd1;
    end
  end

  // Packet length
  logic [4:0]  keep_ones;
  logic [12:0] beat_len;

  always_comb begin
    keep_ones = 5'd0;
    for (int i = 0; i < 16; i++) begin
      keep_ones = keep_ones + 5'(beat_keep[i]);
    end
  end

  assign beat_len = {1'b0, beat_index, 4'd0} + 13'(keep_ones);

  // Write stage
  // The tail is looked up at the last beat. A one-beat packet of the pair
  // whose descriptor is being written takes the new tail from the bypass.
  // The packet fields still hold this packet in the write cycle, because
  // the next first beat replaces them at the end of it at the earliest.
  logic [127:0] ring_data;
  logic         desc_valid;
  logic [12:0]  desc_len;
  logic [7:0]   desc_tail;
  logic [7:0]   tail [64];

  always_ff @(posedge gclk) begin
    if (rst) begin
      ring_valid <= 1'b0;
      desc_valid <= 1'b0;
      pkt_active <= 1'b0;
    end else begin
      ring_valid <= store_beat;
      desc_valid <= store_beat && beat_last;
      if (store_first) begin
        pkt_active <= 1'b1;
      end else if (desc_valid) begin
        pkt_active <= 1'b0;
      end
    end
    if (beat_valid) begin
      ring_data <= beat_data;
    end
    if (beat_valid && beat_last) begin
      desc_len <= beat_len;
      if (desc_valid && pkt_pair == beat_pair) begin
        desc_tail <= pkt_index;
      end else begin
        desc_tail <= tail[beat_pair];
      end
    end
  end

  // Ring write. wr_seg is the segment of the last line written, so it
  // enters a segment on the same edge as the in_ring clear of that segment
  // below. After a reset it names segment 7, as if line 511 had been written.
  assign rw_en = ring_valid;
  assign rw_line = wp;
  assign rw_data = ring_data;

  always_ff @(posedge gclk) begin
    if (rst) begin
      wp <= 9'd0;
      wr_seg <= 3'd7;
    end else if (ring_valid) begin
      wp <= wp + 9'd1;
      wr_seg <= wp[8:6];
    end
  end

  // Tail table
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int p = 0; p < 64; p++) begin
        tail[p] <= 8'(p);
      end
    end else if (desc_valid) begin
      tail[pkt_pair] <= pkt_index;
    end
  end

  for (genvar p = 0; p < 64; p++) begin : g_tail
    assign tail_flat[8*p +: 8] = tail[p];
  end

  // Descriptor word
  always_comb begin
    dw_data = '0;
    dw_data[DESC_PAIR_LSB +: 6] = pkt_pair;
    dw_data[DESC_SEQ_LSB +: 32] = pkt_seq;
    dw_data[DESC_LEN_LSB +: 13] = desc_len;
    dw_data[DESC_LINE_LSB +: 9] = pkt_line;
    dw_data[DESC_HANDLE_LSB +: 24] = pkt_handle;
    dw_data[DESC_NEXT_LSB +: 8] = pkt_index;
  end

  assign dw_en = desc_valid;
  assign dw_index = desc_tail;

  // Ring residency
  // Entering segment S drops every packet that starts in S, on the same
  // edge that overwrites line S*64. The set of a descriptor written in that
  // cycle wins, because its packet's lines are the newest in the ring.
  logic [2:0] seg_of [256];
  logic       seg_enter;

  assign seg_enter = ring_valid && wp[5:0] == 6'd0;

  always_ff @(posedge gclk) begin
    if (desc_valid) begin
      seg_of[desc_tail] <= pkt_line[8:6];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_ring <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (seg_enter && seg_of[i] == wp[8:6]) begin
          in_ring[i] <= 1'b0;
        end
        if (desc_valid && desc_tail == 8'(i)) begin
          in_ring[i] <= 1'b1;
        end
      end
    end
  end

  // Timer restart and counters
  assign arm_valid = desc_valid;
  assign arm_pair = pkt_pair;
  assign cnt_stored = desc_valid;

  // Clock gate, open from the cycle after an accepted beat while any beat,
  // ring write or descriptor refill is in flight
  logic gate_on;

  assign busy = beat_valid || ring_valid || desc_valid || cnt_dropped || hand_count != 2'd2;

  always_ff @(posedge clk) begin
    gate_on <= rst || accept || busy;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
