// Payload ring: 512 lines of 128 bits in two banks, line L in bank L[0]
module rtb_payload_ring (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wake,

  input  logic         rw_en,
  input  logic [8:0]   rw_line,
  input  logic [127:0] rw_data,

  input  logic         rr_req,
  input  logic [8:0]   rr_line,
  output logic         rr_grant,
  output logic [127:0] rr_data
);

  // Unit clock, also the macros' clock
  logic gclk;

  // Ingress write wins a bank conflict
  assign rr_grant = rr_req && !(rw_en && rw_line[0] == rr_line[0]);

  // Bank controls
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [127:0] bank_rdata [2];

  assign bank_write = {rw_en && rw_line[0], rw_en && !rw_line[0]};
  assign bank_read = {rr_grant && rr_line[0], rr_grant && !rr_line[0]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rtb_sram_256x128 u_sram (
      .clk   (gclk),
      .ce    (bank_write[b] || bank_read[b]),
      .we    (bank_write[b]),
      .addr  (bank_write[b] ? rw_line[8:1] : rr_line[8:1]),
      .wdata (rw_data),
      .rdata (bank_rdata[b])
    );
  end

  // Read data select
  logic read_bank;

  always_ff @(posedge gclk) begin
    if (rr_grant) begin
      read_bank <= rr_line[0];
    end
  end

  assign rr_data = bank_rdata[read_bank];

  // Clock gate, open one cycle ahead of any access by wake from the
  // ingress writer and the retransmit scheduler
  logic gate_on;

  always_ff @(posedge clk) begin
    gate_on <= wake;
  end

  rtb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_on),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
