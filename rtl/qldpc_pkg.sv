// Decoder sizes and field widths
package qldpc_pkg;

  // Sizing parameter: lanes per slice
  localparam int LANES = 64;

  // Graph
  localparam int BLOCK = 64;
  localparam int LAYERS = 24;
  localparam int MAX_COLUMNS = 384;
  localparam int SLICES = 6;
  localparam int SLICE_COLUMNS = 64;
  localparam int SLICE_EDGES = 256;

  // Arithmetic
  localparam int PRIOR_BITS = 5;
  localparam int POST_BITS = 8;
  localparam int MSG_BITS = 6;
  localparam int MAG_BITS = 5;

  // Merge records
  localparam int LMIN_BITS = 18;
  localparam int GMIN_BITS = 20;
  localparam int TAG_BITS = 6;
  localparam int POS_BITS = 5;
  localparam int RANK_BITS = 6;

  // Load bus and AXI
  localparam int AXI_ADDR_BITS = 17;
  localparam int LD_ADDR_BITS = 11;
  localparam int CMAP_ADDR_BITS = 9;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int CORE_SCAN_CHAINS = 24;
  localparam int SCAN_CHAINS = CORE_SCAN_CHAINS + 1;

endpackage
