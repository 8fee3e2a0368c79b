// Descriptor allocator: a free bitmap of 256 descriptors with the lowest
// free index offered in a register. Descriptors 0 to 63 start as the pairs'
// list tails and the rest start free. The offer is refreshed every cycle
// from the bitmap, so it is stale for one cycle after a take and is hidden
// then.
module rtb_desc_alloc (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       wake,

  output logic       al_valid,
  output logic [7:0] al_index,
  input  logic       al_take,
  output logic       al_next_valid,

  input  logic       dw_en,

  input  logic       fr_en,
  input  logic [7:0] fr_index,

  output logic [8:0] free_count
);

  // Unit clock
  logic gclk;

  // Free bitmap
  logic [255:0] free;

  always_ff @(posedge gclk) begin
    if (rst) begin
      free <= {{192{1'b1}}, {64{1'b0}}};
    end else begin
      if (al_take) begin
        free[al_index] <= 1'b0;
      end
      if (fr_en) begin
        free[fr_index] <= 1'b1;
      end
    end
  end

  // Lowest free index, in groups of 16
  logic [15:0] group_any;
  logic [3:0]  group_low [16];
  logic [3:0]  first_group;
  logic [7:0]  lowest;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free[16*g +: 16];
      group_low[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (free[16*g + i]) begin
          group_low[g] = 4'(i);
        end
      end
    end

    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end

    lowest = {first_group, group_low[first_group]};
  end

  // Offer register
  logic offer_valid;
  logic taken;

  always_ff @(posedge gclk) begin
    if (rst) begin
      offer_valid <= 1'b1;
      al_index <= 8'd64;
      taken <= 1'b0;
    end else begin
      offer_valid <= |group_any;
      al_index <= lowest;
      taken <= al_take;
    end
  end

  assign al_valid = offer_valid && !taken;

  // An offer stands next cycle whenever the bitmap holds a free index now
  // and no take is made in this cycle
  assign al_next_valid = |group_any;

  // Descriptors outside every list
  always_ff @(posedge gclk) begin
    if (rst) begin
      free_count <= 9'd192;
    end else if (dw_en && !fr_en) begin
      free_count <= free_count - 9'd1;
    end else if (fr_en && !dw_en) begin
      free_count <= free_count + 9'd1;
    end
  end

  // Clock gate. Takes and frees come in on wake one cycle ahead, from the
  // ingress writer and release, and the offer refreshes while the gate
  // stays open in the cycle after.
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= rst || wake || taken;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
