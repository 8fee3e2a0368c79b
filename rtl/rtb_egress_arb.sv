// Egress arbiter for the four slices' replay streams.
// Every slice stream enters a skid buffer. The north stage merges slices 0
// and 1, the south stage slices 2 and 3, and the final stage merges the two
// onto eg_*, each stage keeping packets whole and alternating by packet. The
// final stage ends in a skid buffer, so eg_tready only reaches the output
// registers.
module rtb_egress_arb (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   s_rpl_valid,
  output logic [3:0]   s_rpl_ready,
  input  logic [127:0] s_rpl_data [4],
  input  logic [15:0]  s_rpl_keep [4],
  input  logic [3:0]   s_rpl_last,
  input  logic [63:0]  s_rpl_user [4],
  output logic [3:0]   s_rpl_sent,
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic [63:0]  eg_tuser
);

  // Beat word: user, keep, data
  localparam int BEAT_BITS = 64 + 16 + 128;

  // Input skid buffers
  logic [3:0]           slice_valid;
  logic [3:0]           slice_ready;
  logic [3:0]           slice_last;
  logic [BEAT_BITS-1:0] slice_beat [4];

  for (genvar k = 0; k < 4; k++) begin : g_input
    rtb_skid_buffer #(
      .WIDTH (BEAT_BITS + 1)
    ) u_skid (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (s_rpl_valid[k]),
      .in_ready  (s_rpl_ready[k]),
      .in_data   ({s_rpl_last[k], s_rpl_user[k], s_rpl_keep[k], s_rpl_data[k]}),
      .out_valid (slice_valid[k]),
      .out_ready (slice_ready[k]),
      .out_data  ({slice_last[k], slice_beat[k]})
    );
  end

  // Clock of the merge stages. The input skid buffers stay on the free
  // clock, because a beat can arrive in any cycle.
  logic gclk;

  // North stage, slices 0 and 1
  logic [1:0]           half_valid;
  logic [1:0]           half_ready;
  logic [1:0]           half_last;
  logic [BEAT_BITS-1:0] half_beat [2];
  logic [BEAT_BITS-1:0] north_beat [2];
  logic [BEAT_BITS-1:0] south_beat [2];

  assign north_beat[0] = slice_beat[0];
  assign north_beat[1] = slice_beat[1];

  rtb_egress_merge #(
    .WIDTH (BEAT_BITS)
  ) u_north (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (slice_valid[1:0]),
    .in_ready  (slice_ready[1:0]),
    .in_last   (slice_last[1:0]),
    .in_data   (north_beat),
    .out_valid (half_valid[0]),
    .out_ready (half_ready[0]),
    .out_last  (half_last[0]),
    .out_data  (half_beat[0])
  );

  // South stage, slices 2 and 3
  assign south_beat[0] = slice_beat[2];
  assign south_beat[1] = slice_beat[3];

  rtb_egress_merge #(
    .WIDTH (BEAT_BITS)
  ) u_south (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (slice_valid[3:2]),
    .in_ready  (slice_ready[3:2]),
    .in_last   (slice_last[3:2]),
    .in_data   (south_beat),
    .out_valid (half_valid[1]),
    .out_ready (half_ready[1]),
    .out_last  (half_last[1]),
    .out_data  (half_beat[1])
  );

  // Final stage, its output register drives the pins
  rtb_egress_merge #(
    .WIDTH    (BEAT_BITS),
    .SKID_OUT (1'b1)
  ) u_final (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (half_valid),
    .in_ready  (half_ready),
    .in_last   (half_last),
    .in_data   (half_beat),
    .out_valid (eg_tvalid),
    .out_ready (eg_tready),
    .out_last  (eg_tlast),
    .out_data  ({eg_tuser, eg_tkeep, eg_tdata})
  );

  // Beats taken on the pins, per slice and one cycle late. The gate is open
  // in every cycle with eg_tvalid high and in the cycle after it.
  always_ff @(posedge gclk) begin
    if (rst) begin
      s_rpl_sent <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        s_rpl_sent[k] <= eg_tvalid && eg_tready && (eg_tuser[7:6] == 2'(k));
      end
    end
  end

  // Clock gate, open one cycle after a slice beat arrives and while any
  // stage holds one
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= rst || (|s_rpl_valid) || (|slice_valid) || (|half_valid) || eg_tvalid;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
