// Release of acknowledged descriptors. Every read carries its pair through a
// request, a data and a test stage, so walks of different pairs overlap and
// a new pair is picked while others are still in flight. A pair's next
// descriptor is asked for from the test, unless the port has nothing else
// to do, when it is read ahead from the data stage and dropped if the test
// stops. A walk stops without a further read at a descriptor that ends
// exactly at the ACK edge, and a closing pair with an empty list is handed
// back to the updater through the close-done handshake, one at a time.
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

  // Unit clock
  logic gclk;

  // Stage registers
  logic        r_valid;
  logic        r_empty;
  logic [5:0]  r_pair;
  logic [63:0] r_sel;
  logic [7:0]  r_index;
  logic        d_valid;
  logic        d_read;
  logic        d_ahead;
  logic        d_dead;
  logic [5:0]  d_pair;
  logic [63:0] d_sel;
  logic [7:0]  d_index;
  logic        t_valid;
  logic        t_read;
  logic [5:0]  t_pair;
  logic [63:0] t_sel;
  logic [7:0]  t_index;
  logic [31:0] t_end;
  logic [7:0]  t_next;
  logic        t_more;
  logic        t_closing;
  logic        t_arriving;
  logic        t_empty;
  logic        free_pending;
  logic [5:0]  free_pair;
  logic [7:0]  free_index;
  logic [7:0]  free_next;
  logic        close_wait;
  logic [5:0]  close_pair;
  logic [7:0]  head [64];

  // Pair selection, skipping pairs in flight
  logic        pick_valid;
  logic [5:0]  pick_index;
  logic [63:0] pick_onehot;
  logic        pick_take;
  logic [63:0] in_flight;

  assign in_flight = (r_sel & {64{r_valid}}) | (d_sel & {64{d_valid}}) | (t_sel & {64{t_valid}});

  rtb_round_robin u_pick (
    .clk         (gclk),
    .rst         (rst),
    .req         (rel_pending & ~in_flight),
    .take        (pick_take),
    .pick_valid  (pick_valid),
    .pick_index  (pick_index),
    .pick_onehot (pick_onehot)
  );

  // Picked pair's list ends
  logic [7:0] pick_head;
  logic [7:0] pick_tail;

  always_comb begin
    pick_head = '0;
    pick_tail = '0;
    for (int p = 0; p < 64; p++) begin
      pick_head = pick_head | (head[p] & {8{pick_onehot[p]}});
      pick_tail = pick_tail | (tail_flat[8*p +: 8] & {8{pick_onehot[p]}});
    end
  end

  // Data stage view of its pair. The tail, the closing bit and the arriving
  // flag are sampled together here, one cycle before the test that acts on
  // them. A close sets rel_pending two edges after the closing bit, so a
  // clear at the test never hides a close that the test did not see.
  logic [7:0] d_tail;
  logic       d_closing;
  logic       d_arriving;
  logic [7:0] d_next;
  logic       d_more;

  always_comb begin
    d_tail = '0;
    for (int p = 0; p < 64; p++) begin
      d_tail = d_tail | (tail_flat[8*p +: 8] & {8{d_sel[p]}});
    end
  end

  assign d_closing = |(closing_vec & d_sel);
  assign d_arriving = pkt_active && (pkt_pair == d_pair);
  assign d_next = d_rdata[DESC_NEXT_LSB +: 8];
  assign d_more = (d_next != d_tail);

  // The work table registers the edge of the data stage's pair, so the test
  // sees the current edge of its own pair
  assign rel_rd_pair = d_pair;

  // Free test. A packet is fully acknowledged when its end is not after the
  // edge. The walk goes on only past a packet that ends before the edge,
  // because a pair's packets are stored in sequence order.
  logic late;
  logic at_edge;
  logic freeable;
  logic go_on;
  logic t_stop;
  logic t_clear;
  logic cont;
  logic close_start;

  assign late = after(t_end, rel_rd_edge);
  assign at_edge = (t_end == rel_rd_edge);
  assign freeable = t_closing || !late;
  assign go_on = t_more && (t_closing || (!late && !at_edge));
  assign t_stop = t_valid && t_read && !go_on;

  // A read ahead in the data stage belongs to the pair in the test stage
  assign cont = t_valid && t_read && go_on && !(d_valid && d_ahead) && !close_wait;

  // An empty list is only passed on when still empty at the data stage
  assign t_clear = t_valid && !t_closing && (t_read ? !go_on : t_empty);
  assign close_start = t_valid && !t_read && t_empty && t_closing && !t_arriving && !close_wait;

  assign rel_clear = t_clear || (close_wait && cd_ack);
  assign rel_clear_pair = t_valid ? t_pair : close_pair;

  // Port requests. The request stage goes first, and a read ahead takes the
  // port only when the request stage is empty, so it never delays a walk.
  logic ahead_req;
  logic ahead_go;
  logic r_go;
  logic r_free;
  logic d_live;

  assign ahead_req = d_valid && d_read && !d_dead && d_more && !r_valid && !close_wait;
  assign da_req = (r_valid && !r_empty) || ahead_req;
  assign da_index = r_valid ? r_index : d_next;
  assign r_go = r_valid && (r_empty || da_grant);
  assign ahead_go = ahead_req && !r_valid && da_grant;
  assign r_free = !r_valid || r_go;
  assign d_live = d_valid && !d_dead && !(d_ahead && t_stop);

  assign pick_take = pick_valid && r_free && !cont && !close_wait;

  // Request stage, a continuation before a new pair. A continuation that
  // finds the stage busy is dropped and its pair stays pending.
  always_ff @(posedge gclk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else if (r_free) begin
      r_valid <= cont || pick_take;
    end
  end

  always_ff @(posedge gclk) begin
    if (r_free && cont) begin
      r_empty <= 1'b0;
      r_pair <= t_pair;
      r_sel <= t_sel;
      r_index <= t_next;
    end else if (pick_take) begin
      r_empty <= (pick_head == pick_tail);
      r_pair <= pick_index;
      r_sel <= pick_onehot;
      r_index <= pick_head;
    end
  end

  // Data stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_go || ahead_go;
    end
  end

  always_ff @(posedge gclk) begin
    if (r_go) begin
      d_read <= !r_empty;
      d_ahead <= 1'b0;
      d_dead <= 1'b0;
      d_pair <= r_pair;
      d_sel <= r_sel;
      d_index <= r_index;
    end else if (ahead_go) begin
      d_read <= 1'b1;
      d_ahead <= 1'b1;
      d_dead <= !d_live;
      d_index <= d_next;
    end
  end

  // Test stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= d_live;
    end
  end

  always_ff @(posedge gclk) begin
    if (d_valid) begin
      t_read <= d_read;
      t_pair <= d_pair;
      t_sel <= d_sel;
      t_index <= d_index;
      t_end <= d_rdata[DESC_SEQ_LSB +: 32] + 32'(d_rdata[DESC_LEN_LSB +: 13]);
      t_next <= d_next;
      t_more <= d_more;
      t_closing <= d_closing;
      t_arriving <= d_arriving;
      t_empty <= (d_index == d_tail);
    end
  end

  // Free stage. The head table and the free output follow the test by one
  // cycle, so their enables come from registers.
  always_ff @(posedge gclk) begin
    if (rst) begin
      free_pending <= 1'b0;
      fr_en <= 1'b0;
    end else begin
      free_pending <= t_valid && t_read && freeable;
      fr_en <= free_pending;
    end
  end

  always_ff @(posedge gclk) begin
    if (t_valid) begin
      free_pair <= t_pair;
      free_index <= t_index;
      free_next <= t_next;
    end
    if (free_pending) begin
      fr_index <= free_index;
      fr_pair <= free_pair;
    end
  end

  // Head table
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int p = 0; p < 64; p++) begin
        head[p] <= 8'(p);
      end
    end else if (free_pending) begin
      head[free_pair] <= free_next;
    end
  end

  for (genvar p = 0; p < 64; p++) begin : g_head_flat
    assign head_flat[8*p +: 8] = head[p];
  end

  // Close done. Picks stop and the reads in flight drain first, so the
  // clear on cd_ack has the clear port to itself.
  always_ff @(posedge gclk) begin
    if (rst) begin
      close_wait <= 1'b0;
      cd_req <= 1'b0;
    end else if (close_start) begin
      close_wait <= 1'b1;
      close_pair <= t_pair;
    end else if (close_wait && cd_ack) begin
      close_wait <= 1'b0;
      cd_req <= 1'b0;
    end else if (close_wait && !r_valid && !d_valid && !t_valid) begin
      cd_req <= 1'b1;
    end
  end

  assign cd_pair = close_pair;

  // Clock gate, open while a pick, a read, a free or a close is in flight.
  // The updater's activity comes in on wake, because pending bits and the
  // close handshake are its registers. A pick counts as activity because
  // its read can follow in the next cycle, and the descriptor table's gate
  // opens one cycle after our busy.
  logic gate_on;

  assign busy = close_wait || pick_valid || r_valid || d_valid || t_valid || free_pending || fr_en;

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
