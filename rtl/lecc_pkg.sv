package lecc_pkg;

  // channels and burst
  localparam int CHANNELS = 8;
  localparam int ADDR_W = 28;
  localparam int BURST_BITS = 256;
  localparam int MASK_BITS = 32;
  localparam int WORD_BITS = 128;
  localparam int SIDE_BITS = 32;
  localparam int CHECK_IN_BITS = 16;

  // write window
  localparam int WINDOW_DEPTH = 44;
  localparam int EXTRA_ENTRIES = 8;
  localparam int ENTRIES = WINDOW_DEPTH + EXTRA_ENTRIES;
  localparam int ENTRY_W = 7;
  localparam int TIME_W = 8;
  localparam int FLAG_P = 2;
  localparam int WLAT_W = 8;
  localparam int WLAT_RESET = 2 * WINDOW_DEPTH;
  localparam int WLAT_MIN = 8;

  // reads
  localparam int READ_QUEUE = 4;
  localparam int READ_OUTSTANDING = 32;

  // retry buffer row
  localparam int ROW_BITS = ADDR_W + SIDE_BITS + WORD_BITS;
  localparam int ROW_W = 7;

  // error log and counters
  localparam int LOG_DEPTH = 16;
  localparam int COUNT_W = 16;

  // scan
  localparam int CHAINS_CHAN = 4;
  localparam int CHAINS_TOP = 4;
  localparam int CHAINS = CHANNELS * CHAINS_CHAN + CHAINS_TOP;

endpackage
