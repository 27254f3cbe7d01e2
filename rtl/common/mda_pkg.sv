// Sizes shared by the top and the correlator partition
package mda_pkg;

  // Lag lanes in each partition, a multiple of four
  localparam int LANES = 16;

  // Correlation geometry
  localparam int LAGS = 64;
  localparam int LAG_MIN = -32;
  localparam int BINS = 512;
  localparam int LINES = 2;
  localparam int LINE_WORDS = 128;

  // Surface rows and read buffering
  localparam int ROWS = 8;
  localparam int PREFETCH_WORDS = 4;

  // Longest pass, read latency and surface update included
  localparam int PASS_CYCLES_MAX = 1080;

endpackage
