// Shared sizes of the weight-gradient accumulator
package wgacc_pkg;

  // lanes per partition and partitions per block
  localparam int LANES = 4;
  localparam int PARTS = 4;

  // activation line and per-partition slice
  localparam int ACT_BITS = 16 * LANES * PARTS;
  localparam int SLICE_BITS = 16 * LANES;
  localparam int FORWARD_BITS = ACT_BITS - SLICE_BITS;

  // tile bank geometry
  localparam int BANK_ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int GROUP_BITS = 8;

  // wavelet links
  localparam int WAVELET_BITS = 32;
  localparam int TAG_BITS = 5;

  // scan chains
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 9;

endpackage
