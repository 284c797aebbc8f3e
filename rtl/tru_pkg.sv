// Bonette-TRU shared sizes
package tru_pkg;

  // sizing parameter: row IDs the cursor resolves a cycle (2 to 8)
  localparam int ROWS_PER_CYCLE = 3;

  // lanes and row-ID batches
  localparam int LANES = 8;
  localparam int BATCH = 8;
  localparam int ROW_W = 40;
  localparam int COUNT_W = 4;

  // reassembly window
  localparam int SLOTS = 512;
  localparam int SLOT_W = 9;
  localparam int VALUE_W = 64;

  // page buffer and return link
  localparam int LINE_W = 512;
  localparam int LINES = 128;
  localparam int TAG_W = 7;
  localparam int RUN_LINES = 16;
  localparam int ADDR_W = 32;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // lane error bits (sts_error)
  localparam int ERR_PAGE = 0;
  localparam int ERR_RUN = 1;
  localparam int ERR_BEYOND = 2;
  localparam int ERR_TAG = 3;
  localparam int LANE_ERR_W = 4;

endpackage
