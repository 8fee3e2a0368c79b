// Slice counters and register read port, read data two cycles after the request
module rtb_slice_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wake,

  // Register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [2:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Count events
  input  logic        cnt_stored,
  input  logic        cnt_dropped,
  input  logic        cnt_replay,
  input  logic        cnt_refetch,
  input  logic        cnt_abort,
  input  logic [8:0]  free_count
);

  localparam int COUNTERS = 5;

  // Request register
  logic       req_valid;
  logic       req_write;
  logic [2:0] req_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      req_write <= reg_write;
      req_addr <= reg_addr;
    end
  end

  // Unit clock. The request register above stays on the free clock,
  // because a request can arrive in any cycle.
  logic gclk;

  // Saturating counters, in address order. A clear in the same cycle as a
  // count wins, and that count is lost. Each counter is two 16-bit halves,
  // and two flags kept beside it stand in for the wide compares: the low
  // half is all ones (the carry into the high half) and the count is all
  // ones (saturated).
  logic [31:0]         count [COUNTERS];
  logic [COUNTERS-1:0] low_ones;
  logic [COUNTERS-1:0] full;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [COUNTERS-1:0] count_step;

  assign count_event = {cnt_abort, cnt_refetch, cnt_replay, cnt_dropped, cnt_stored};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign count_clear[c] = req_valid && req_write && (req_addr == 3'(c));
    assign count_step[c] = count_event[c] && !full[c];

    always_ff @(posedge gclk) begin
      if (rst || count_clear[c]) begin
        count[c] <= 32'd0;
        low_ones[c] <= 1'b0;
        full[c] <= 1'b0;
      end else if (count_step[c]) begin
        count[c][15:0] <= count[c][15:0] + 16'd1;
        count[c][31:16] <= count[c][31:16] + 16'(low_ones[c]);
        low_ones[c] <= (count[c][15:0] == 16'hFFFE);
        full[c] <= (count[c] == 32'hFFFF_FFFE);
      end
    end
  end

  // Read data
  always_ff @(posedge gclk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (req_valid) begin
      case (req_addr)
        3'd0: reg_rdata <= count[0];
        3'd1: reg_rdata <= count[1];
        3'd2: reg_rdata <= count[2];
        3'd3: reg_rdata <= count[3];
        3'd4: reg_rdata <= count[4];
        3'd5: reg_rdata <= {23'd0, free_count};
        default: reg_rdata <= 32'd0;
      endcase
    end
  end

  // Clock gate, open for a request and, by wake, one cycle ahead of every
  // counted event
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= rst || wake || reg_valid || req_valid;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
