// Softmax merge buffer constants

package smb_pkg;

  // Sizes
  localparam int LANES = 1;
  localparam int ROWS = 64;
  localparam int BEATS = 16;
  localparam int ROW_BITS = 6;
  localparam int BEAT_BITS = 4;
  localparam int TAG_BITS = ROW_BITS + BEAT_BITS;
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = 2;
  localparam int PART_CHAINS = 4;

  // Output credits, in words, of every slice
  localparam int OUT_DEPTH = 24;

  // Output store depth behind the head register
  // The gather's output register and ring hold 5 of the 24 credited words, so
  // the store never holds more than 18.
  localparam int OUT_STORE_DEPTH = 18;

  // Arithmetic unit latencies, in register stages
  localparam int MUL_LATENCY = 3;
  localparam int ADD_LATENCY = 3;
  localparam int EXP_LATENCY = 5;
  localparam int RECIP_LATENCY = 8;

  // FP32 constants
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_QNAN = 32'h7fc0_0000;
  localparam logic [31:0] FP_NEG_INF = 32'hff80_0000;

endpackage
