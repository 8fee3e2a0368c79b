// Event link input, dispatch to the slices and credit return.
// A link event is registered at the pins and copied one cycle later into the
// dispatch register of its pair's slice. A timer expiry takes a slice's
// dispatch register in a cycle when the link event is for another slice or
// there is none, and one that has waited 16 cycles drops ev_ready for a cycle
// to free the next slot. Credits pass through one register.
module rtb_dispatcher
  import rtb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                core_ready,

  input  logic                ev_valid,
  output logic                ev_ready,
  input  logic [239:0]        ev_data,

  input  logic                exp_valid,
  input  logic [7:0]          exp_pair,
  output logic                exp_ready,
  input  logic                exp_soon,

  output logic [3:0]          s_ev_valid,
  output logic [EV_BITS-1:0]  s_ev_data [4],
  input  logic [3:0]          s_crd_valid,
  input  logic [CRD_BITS-1:0] s_crd_data [4],

  output logic [3:0]          ev_credit_valid,
  output logic [167:0]        ev_credit_data
);

  // Input register
  logic         in_valid;
  // Only the fields that a slice keeps are registered: the link's third
  // SACK block is not read while SACK_BLOCKS is below three.
  logic [EV_BITS+1:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ev_valid & ev_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_valid && ev_ready) begin
      in_data <= ev_data[EV_BITS+1:0];
    end
  end

  // Link event decode
  logic [1:0]         in_slice;
  logic               in_kind_known;
  logic [3:0]         link_hit;
  logic [EV_BITS-1:0] link_word;

  assign in_slice = in_data[7:6];
  assign in_kind_known = (in_data[11:8] < KIND_TIMEOUT);
  assign link_word = {in_data[EV_BITS+1:8], in_data[5:0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      link_hit[k] = in_valid && in_kind_known && (in_slice == k[1:0]);
    end
  end

  // Expiry slot
  logic [1:0]         exp_slice;
  logic [EV_BITS-1:0] exp_word;
  logic [3:0]         exp_hit;

  assign exp_slice = exp_pair[7:6];
  assign exp_ready = exp_valid && !link_hit[exp_slice];

  always_comb begin
    exp_word = '0;
    exp_word[EV_PAIR_LSB +: 6] = exp_pair[5:0];
    exp_word[EV_KIND_LSB +: 4] = KIND_TIMEOUT;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      exp_hit[k] = exp_ready && (exp_slice == k[1:0]);
    end
  end

  // Unit clock for the dispatch registers and the expiry wait. The input,
  // ev_ready and credit registers stay on the free clock, because events
  // and credits can arrive in any cycle.
  logic gclk;

  // Dispatch registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      s_ev_valid <= '0;
    end else begin
      s_ev_valid <= link_hit | exp_hit;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (link_hit[k]) begin
        s_ev_data[k] <= link_word;
      end else if (exp_hit[k]) begin
        s_ev_data[k] <= exp_word;
      end
    end
  end

  // Expiry wait count and ev_ready
  // The count stops at 16 so that ev_ready drops only once for each expiry.
  logic [4:0] exp_wait;
  logic       exp_overdue;

  assign exp_overdue = exp_valid && !exp_ready && (exp_wait == 5'd15);

  always_ff @(posedge gclk) begin
    if (rst) begin
      exp_wait <= '0;
    end else begin
      if (!exp_valid || exp_ready) begin
        exp_wait <= '0;
      end else if (!exp_wait[4]) begin
        exp_wait <= exp_wait + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= core_ready && !exp_overdue;
    end
  end

  // Credit output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_credit_valid <= '0;
    end else begin
      ev_credit_valid <= s_crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (s_crd_valid[k]) begin
        ev_credit_data[42*k +: 42] <= s_crd_data[k];
      end
    end
  end

  // Clock gate, open one cycle after an accepted link event and one cycle
  // ahead of an expiry (exp_soon is the wheel's decide stage finding one)
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= rst || (ev_valid && ev_ready) || in_valid || (|s_ev_valid) || exp_soon || exp_valid
               || (|exp_wait);
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
