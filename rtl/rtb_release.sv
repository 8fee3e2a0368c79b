// Release of acknowledged descriptors. We take one pair with release work at a
// time and walk its list from the head, freeing every descriptor whose last
// byte is before the ACK edge (or every descriptor while the pair is closing)
// and stopping at the first one still needed. The next descriptor is asked
// for in the cycle its predecessor's word arrives, from the word's own next
// field, so the walk can use every port cycle that ingress leaves free and
// frees up to one descriptor a cycle. The test runs one cycle behind the
// data, and the reads already issued past a stop are dropped. A closing pair
// with an empty list and no packet arriving on ingress is handed back to the
// updater through the close-done handshake.
module rtb_release
  import rtb_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            wake,
  output logic            busy,

  // Work table
  input  logic [63:0]     rel_pending,
  input  logic [63:0]     closing_vec,
  output logic [5:0]      rel_rd_pair,
  input  logic [31:0]     rel_rd_edge,
  output logic            rel_clear,
  output logic [5:0]      rel_clear_pair,

  // List pointers
  input  logic [64*8-1:0] tail_flat,
  output logic [64*8-1:0] head_flat,
  input  logic            pkt_active,
  input  logic [5:0]      pkt_pair,

  // Descriptor table port A
  output logic            da_req,
  output logic [7:0]      da_index,
  input  logic            da_grant,
  input  logic [127:0]    d_rdata,

  // Descriptor free
  output logic            fr_en,
  output logic [7:0]      fr_index,
  output logic [5:0]      fr_pair,

  // Close done
  output logic            cd_req,
  output logic [5:0]      cd_pair,
  input  logic            cd_ack
);

  typedef enum logic [1:0] {
    REL_IDLE,
    REL_LOAD,
    REL_WALK,
    REL_CLOSE
  } rel_state_t;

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

  rel_state_t  state;
  logic [5:0]  pair;
  logic [63:0] pair_sel;
  logic [7:0]  head_cur;
  logic [7:0]  tail_seen;
  logic        arriving;
  logic        closing;
  logic [7:0]  issue_index;
  logic        data_valid;
  logic [7:0]  data_index;
  logic        test_valid;
  logic [7:0]  test_index;
  logic [31:0] desc_end;
  logic [7:0]  desc_next;
  logic        free_pending;
  logic [7:0]  free_index;
  logic [7:0]  head [64];

  // Pair selection
  logic        pick_valid;
  logic [5:0]  pick_index;
  logic [63:0] pick_onehot;
  logic        pick_take;
  logic        walk_done;

  assign pick_take = ((state == REL_IDLE) || walk_done) && pick_valid;

  // Unit clock
  logic gclk;

  rtb_round_robin u_pick (
    .clk         (gclk),
    .rst         (rst),
    .req         (rel_pending),
    .take        (pick_take),
    .pick_valid  (pick_valid),
    .pick_index  (pick_index),
    .pick_onehot (pick_onehot)
  );

  always_ff @(posedge gclk) begin
    if (pick_take) begin
      pair <= pick_index;
      pair_sel <= pick_onehot;
    end
  end

  // Current pair view. The tail, the arriving flag and the closing bit are
  // sampled one cycle late, through the one-hot pair select. A late tail can
  // only make the list look one packet shorter, and because the tail moves
  // in the cycle the packet stops arriving, the pair is never seen empty and
  // idle while its last packet is being linked. A late closing bit can only
  // free less, and the close also sets rel_pending again after it.
  logic [7:0] tail_now;
  logic [7:0] head_now;

  always_comb begin
    tail_now = '0;
    head_now = '0;
    for (int p = 0; p < 64; p++) begin
      tail_now = tail_now | (tail_flat[8*p +: 8] & {8{pair_sel[p]}});
      head_now = head_now | (head[p] & {8{pair_sel[p]}});
    end
  end

  always_ff @(posedge gclk) begin
    tail_seen <= tail_now;
    arriving <= pkt_active && (pkt_pair == pair);
    closing <= |(closing_vec & pair_sel);
  end

  assign rel_rd_pair = pair;

  // Free test, one cycle after the data. A packet is fully acknowledged
  // when its end (seq + len, added as the data is registered) is not after
  // the edge. The work table registers rel_rd_edge with its own writes
  // forwarded, so it is the current edge while the pair stays the same, and
  // an edge update that races the clear also sets rel_pending again and the
  // set wins.
  logic freeable;
  logic stop;

  assign freeable = closing || !after(desc_end, rel_rd_edge);
  assign stop = test_valid && !freeable;

  // Read chain. A word on d_rdata names the next descriptor; otherwise the
  // chain goes on from issue_index. The request does not wait for the test,
  // so up to two reads past a stop are wasted.
  logic [7:0] chain_index;
  logic       chain_more;
  logic       walk_end;

  assign chain_index = data_valid ? d_rdata[DESC_NEXT_LSB +: 8] : issue_index;
  assign chain_more = (chain_index != tail_seen);
  assign walk_end = !data_valid && !test_valid && !chain_more;

  // A walk that ends with nothing left to hand over goes straight on to the
  // next pick, without an idle cycle
  assign walk_done = (state == REL_WALK) && (stop || (walk_end && !closing));

  assign da_req = (state == REL_WALK) && chain_more;
  assign da_index = chain_index;

  always_comb begin
    rel_clear = 1'b0;
    case (state)
      REL_WALK: begin
        rel_clear = stop || (walk_end && !closing);
      end
      REL_CLOSE: begin
        rel_clear = cd_ack;
      end
      default: begin
      end
    endcase
  end

  assign rel_clear_pair = pair;

  // Walk
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= REL_IDLE;
      cd_req <= 1'b0;
    end else begin
      case (state)
        REL_IDLE: begin
          if (pick_valid) begin
            state <= REL_LOAD;
          end
        end
        REL_LOAD: begin
          state <= REL_WALK;
        end
        REL_WALK: begin
          if (walk_done && pick_valid) begin
            state <= REL_LOAD;
          end else if (walk_done) begin
            state <= REL_IDLE;
          end else if (walk_end) begin
            if (arriving) begin
              // A packet of the closing pair is still arriving, so we leave
              // the work pending and come back after the other pairs
              state <= REL_IDLE;
            end else begin
              cd_req <= 1'b1;
              state <= REL_CLOSE;
            end
          end
        end
        REL_CLOSE: begin
          if (cd_ack) begin
            cd_req <= 1'b0;
            state <= REL_IDLE;
          end
        end
        default: begin
          state <= REL_IDLE;
        end
      endcase
    end
  end

  // Read, data and test stages
  always_ff @(posedge gclk) begin
    if (rst) begin
      data_valid <= 1'b0;
      test_valid <= 1'b0;
    end else begin
      data_valid <= da_req && da_grant && !stop;
      test_valid <= data_valid && !stop;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == REL_LOAD) begin
      issue_index <= head_now;
    end else if (!(da_req && da_grant)) begin
      issue_index <= chain_index;
    end
    if (da_req && da_grant) begin
      data_index <= da_index;
    end
    if (data_valid) begin
      test_index <= data_index;
      desc_end <= d_rdata[DESC_SEQ_LSB +: 32] + 32'(d_rdata[DESC_LEN_LSB +: 13]);
      desc_next <= d_rdata[DESC_NEXT_LSB +: 8];
    end
  end

  // The walk position moves at the test. The head table and the free output
  // follow one cycle later, so their enables come from registers, and the
  // head still moves on the edge where fr_en rises.
  always_ff @(posedge gclk) begin
    if (state == REL_LOAD) begin
      head_cur <= head_now;
    end else if (test_valid && freeable) begin
      head_cur <= desc_next;
    end
    if (test_valid) begin
      free_index <= test_index;
    end
    if (free_pending) begin
      fr_index <= free_index;
      fr_pair <= pair;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      free_pending <= 1'b0;
      fr_en <= 1'b0;
    end else begin
      free_pending <= test_valid && freeable;
      fr_en <= free_pending;
    end
  end

  assign cd_pair = pair;

  // Head table
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int p = 0; p < 64; p++) begin
        head[p] <= 8'(p);
      end
    end else if (free_pending) begin
      for (int p = 0; p < 64; p++) begin
        if (pair_sel[p]) begin
          head[p] <= head_cur;
        end
      end
    end
  end

  for (genvar p = 0; p < 64; p++) begin : g_head_flat
    assign head_flat[8*p +: 8] = head[p];
  end

  // Clock gate, open while a walk, a free or posted work is in flight. The
  // updater's activity comes in on wake, because pending bits and the close
  // handshake are its registers.
  logic gate_on;

  assign busy = state != REL_IDLE || data_valid || test_valid || free_pending || fr_en;

  always_ff @(posedge clk) begin
    gate_on <= rst || wake || busy;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
