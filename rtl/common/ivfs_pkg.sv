// Engine parameters

package ivfs_pkg;

  // code lanes a partition
  localparam int LANES = 4;

  // batch shape
  localparam int QUERIES = 32;
  localparam int GROUPS = 4;
  localparam int GROUP_QUERIES = 8;
  localparam int LISTS = 4096;
  localparam int LIST_BITS = 12;
  localparam int OFFSET_BITS = 12;
  localparam int BEAT_BITS = 10;
  localparam int SUBQUANTIZERS = 8;
  localparam int CENTROIDS = 256;
  localparam int HEAP_SIZE = 64;

  // keys and scores
  localparam int SCORE_BITS = 11;
  localparam int KEY_BITS = SCORE_BITS + LIST_BITS + OFFSET_BITS;

  // memory side
  localparam int BEAT_ADDR_BITS = 26;
  localparam int TAG_BITS = 7;
  localparam int STREAM_SLOTS = 128;

  // result word fields
  localparam int RESULT_QUERY_LSB = 35;
  localparam int RESULT_EMPTY_BIT = 61;
  localparam int RESULT_LAST_QUERY_BIT = 62;
  localparam int RESULT_LAST_BATCH_BIT = 63;

  // scan chains
  localparam int GROUP_SCAN_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int SCAN_CHAINS = GROUPS * GROUP_SCAN_CHAINS + TOP_CLK_CHAINS + 1;

  // partition units
  localparam int LANE_PHASES = (4 + LANES - 1) / LANES;
  localparam int SKID_BEATS = 18;
  localparam int SKID_STALL_BEATS = 9;
  localparam int HEAP_BANKS = 4;
  localparam int BANK_QUERIES = 2;
  localparam int BANK_FIFOS = LANES * BANK_QUERIES;
  localparam int STALL_RESERVE = 1;
  localparam int SURVIVOR_DEPTH = 4;
  localparam int HEAP_FLOP_NODES = 32;
  localparam int DRAIN_FIFO_DEPTH = 8;
  localparam int FORWARD_FIFO_DEPTH = 8;
  localparam int DRAIN_RESERVE = 4;
  localparam int FORWARD_RESERVE = 3;
  localparam logic [KEY_BITS-1:0] KEY_SENTINEL = '1;

endpackage
