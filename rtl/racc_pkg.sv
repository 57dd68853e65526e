// Shared sizes of the rotation accumulator
package racc_pkg;

  // Sizing parameter: 2 is the design, 1 halves throughput
  localparam int MULTIPLIERS_PER_LANE = 2;

  // Data path
  localparam int LANES = 8;
  localparam int RESIDUE_BITS = 28;
  localparam int LANE_ADDR_BITS = 10;
  localparam int BEATS_PER_PASS = 1024;
  localparam int TILE_POSITIONS = 8192;
  localparam int GALOIS_BITS = 14;
  localparam int LIMB_TAG_BITS = 8;

  // Ports
  localparam int OP_BITS = 690;
  localparam int DRAIN_BITS = 448;
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // Tables
  localparam int MODULUS_ENTRIES = 32;
  localparam int GALOIS_ENTRIES = 16;

  // Lane timing, in clk edges from the capture of a beat at the lane pins
  localparam int MUL_LATENCY = 7;
  localparam int READ_EDGE = 6;
  localparam int WRITE_EDGE = 9;
  localparam int DRAIN_LATENCY = 4;

  // Wait from the issue of a limb's last beat to its first drain read
  localparam int FLUSH_CYCLES = 11;

endpackage
