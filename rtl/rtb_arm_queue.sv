// Timer restart requests: one pending bit per pair, sent one a cycle in
// round-robin order from the pair after the last one sent.
module rtb_arm_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       wake,
  input  logic       in_valid,
  input  logic [5:0] in_pair,
  input  logic       upd_valid,
  input  logic [5:0] upd_pair,
  input  logic       rtx_valid,
  input  logic [5:0] rtx_pair,
  output logic       tmr_valid,
  output logic [5:0] tmr_pair
);

  // Lowest set bit as {found, index}, a six-level tree
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [63:0]      found;
    logic [63:0][5:0] index;
    for (int i = 0; i < 64; i++) begin
      found[i] = bits[i];
      index[i] = 6'd0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        if (found[2*i]) begin
          index[i] = index[2*i];
        end else begin
          index[i] = index[2*i+1] | (6'd1 << (level - 1));
        end
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Unit clock
  logic gclk;

  logic [63:0] pending;
  logic [5:0]  start;

  // New requests
  logic [63:0] set_bits;

  always_comb begin
    set_bits = '0;
    if (in_valid) begin
      set_bits[in_pair] = 1'b1;
    end
    if (upd_valid) begin
      set_bits[upd_pair] = 1'b1;
    end
    if (rtx_valid) begin
      set_bits[rtx_pair] = 1'b1;
    end
  end

  // Round-robin pick
  logic [6:0]  pick_upper;
  logic [6:0]  pick_any;
  logic        grant;
  logic [5:0]  grant_pair;
  logic [63:0] grant_bit;

  assign pick_upper = lowest_set(pending & ({64{1'b1}} << start));
  assign pick_any = lowest_set(pending);
  assign grant = pick_any[6];
  assign grant_pair = pick_upper[6] ? pick_upper[5:0] : pick_any[5:0];

  always_comb begin
    grant_bit = '0;
    grant_bit[grant_pair] = grant;
  end

  // A request set in the grant cycle stays pending
  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= '0;
      start <= 6'd0;
      tmr_valid <= 1'b0;
    end else begin
      pending <= (pending & ~grant_bit) | set_bits;
      tmr_valid <= grant;
      if (grant) begin
        start <= grant_pair + 6'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (grant) begin
      tmr_pair <= grant_pair;
    end
  end

  // Clock gate, open while a request waits or is sent. New requests come
  // in on wake one cycle ahead.
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= rst || wake || (|pending) || tmr_valid;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
