package pcrf_pkg;
  localparam int NUM_COLLECTORS = 8;
  localparam int NUM_WARPS = 16, NUM_BANKS = 4, NUM_SLICES = 8, LANES = 16;
  localparam int SLICE_CHAINS = 2, NUM_CHAINS = 21;
endpackage
