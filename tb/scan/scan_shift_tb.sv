// Scan shift check of the slice netlist, or of the top's with SCAN_TOP
// defined, chain lengths from plusargs
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 4;
`endif
  localparam int CHECKED = 256;
  localparam real PERIOD = 10.0;

  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [CHAINS-1:0] sent [];
  int longest;

  // Functional inputs are left open, since shifting must not depend on them.
  // In shift mode the ring clock runs with the core clock.
`ifdef SCAN_TOP
  rtb_top dut (
    .clk      (clk),
    .ring_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  rtb_slice dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    sent = new[longest + CHECKED + 1];

    // Bits go in on the falling edge. By then scan_out shows what the last
    // rising edge (number cycle - 1) loaded.
    for (int cycle = 0; cycle <= longest + CHECKED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int edge_index;
        int source;
        logic [CHAINS-1:0] word;
        logic expected;
        edge_index = cycle - 1;
        source = edge_index - length[chain] + 1;
        if (source >= 0 && checked[chain] < CHECKED) begin
          // Every SDFH stage passes its bit on from QN
          word = sent[source];
          expected = word[chain] ^ (length[chain] % 2 == 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
      if (cycle < longest + CHECKED) begin
        scan_in = $urandom;
        sent[cycle] = scan_in;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == CHECKED && errors[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits shifted through, scan_out %0s",
                 chain, length[chain], checked[chain],
                 (length[chain] % 2 == 1) ? "inverted" : "true");
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], errors[chain], checked[chain], first_error[chain]);
      end
    end
    $finish;
  end

endmodule
