// Descriptor table: 256 words of 128 bits, one port shared by the ingress
// write and two readers. A write takes the port whenever it is asked for;
// otherwise the readers are granted in turn when both ask. The grant is
// given in the request cycle and the word is on d_rdata in the next cycle.
module rtb_desc_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wake,

  input  logic         dw_en,
  input  logic [7:0]   dw_index,
  input  logic [127:0] dw_data,

  input  logic         da_req,
  input  logic [7:0]   da_index,
  output logic         da_grant,

  input  logic         db_req,
  input  logic [7:0]   db_index,
  output logic         db_grant,

  output logic [127:0] d_rdata
);

  // Unit clock, also the macros' clock
  logic gclk;

  // Port arbitration
  logic b_first;

  assign da_grant = !dw_en && da_req && (!db_req || !b_first);
  assign db_grant = !dw_en && db_req && (!da_req || b_first);

  always_ff @(posedge gclk) begin
    if (rst) begin
      b_first <= 1'b0;
    end else if (da_grant) begin
      b_first <= 1'b1;
    end else if (db_grant) begin
      b_first <= 1'b0;
    end
  end

  // Shared address
  logic       access;
  logic [7:0] addr;

  assign access = dw_en || da_grant || db_grant;

  always_comb begin
    if (dw_en) begin
      addr = dw_index;
    end else if (da_grant) begin
      addr = da_index;
    end else begin
      addr = db_index;
    end
  end

  // Low and high halves
  rtb_sram_256x64 u_sram_lo (
    .clk   (gclk),
    .ce    (access),
    .we    (dw_en),
    .addr  (addr),
    .wdata (dw_data[63:0]),
    .rdata (d_rdata[63:0])
  );

  rtb_sram_256x64 u_sram_hi (
    .clk   (gclk),
    .ce    (access),
    .we    (dw_en),
    .addr  (addr),
    .wdata (dw_data[127:64]),
    .rdata (d_rdata[127:64])
  );

  // Clock gate, open one cycle ahead of any access by wake from the
  // ingress writer, release and the retransmit scheduler
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= rst || wake;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
