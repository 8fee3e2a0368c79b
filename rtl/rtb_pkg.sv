// Woolpack-RTB shared sizes and field positions
package rtb_pkg;

  // Sizing parameter: SACK blocks kept per pair (2 to 4 accepted)
  parameter int SACK_BLOCKS = 2;

  // Scoreboard word: edge, blocks, block valid bits
  localparam int SB_BITS = 32 + 64 * SACK_BLOCKS + SACK_BLOCKS;
  localparam int SB_MACROS = (SB_BITS + 63) / 64;

  // Slice event word: the link's event with pair bits 7:6 removed, and with
  // only the SACK blocks that a pair keeps (three at most, as on the link).
  // The flags keep all four bits, since bit 2 still decides a replace.
  localparam int EV_BLOCKS = (SACK_BLOCKS < 3) ? SACK_BLOCKS : 3;
  localparam int EV_BITS = 46 + 64 * EV_BLOCKS;
  localparam int EV_PAIR_LSB = 0;
  localparam int EV_KIND_LSB = 6;
  localparam int EV_FLAGS_LSB = 10;
  localparam int EV_ACK_LSB = 14;
  localparam int EV_BLOCK_LSB = 46;

  // Event kinds; KIND_TIMEOUT is made only by the top's timer wheel
  localparam logic [3:0] KIND_OPEN = 4'd0;
  localparam logic [3:0] KIND_ACK = 4'd1;
  localparam logic [3:0] KIND_CLOSE = 4'd2;
  localparam logic [3:0] KIND_TIMEOUT = 4'd3;

  // Credit lane: pair 7:0, kind 9:8, bytes 41:10
  localparam int CRD_BITS = 42;
  localparam logic [1:0] CRD_RELEASE = 2'd0;
  localparam logic [1:0] CRD_OPEN = 2'd1;
  localparam logic [1:0] CRD_CLOSE = 2'd2;

  // Descriptor word (two 64-bit halves)
  localparam int DESC_PAIR_LSB = 0;     // 6 bits
  localparam int DESC_SEQ_LSB = 6;      // 32 bits
  localparam int DESC_LEN_LSB = 38;     // 13 bits
  localparam int DESC_LINE_LSB = 51;    // 9 bits
  localparam int DESC_HANDLE_LSB = 60;  // 24 bits
  localparam int DESC_NEXT_LSB = 84;    // 8 bits
  localparam int DESC_BITS = 92;

endpackage
