// Guadalope-VTX shared sizes, formats and latencies
package vtx_pkg;

  // histogram size
  localparam int RADIAL_BINS = 12;
  localparam int TRANSVERSE_BINS = 8;
  localparam int TILE_BINS = TRANSVERSE_BINS * RADIAL_BINS;
  localparam int BIN_PAIRS = TILE_BINS / 2;

  // array
  localparam int ROWS = 4;
  localparam int COLUMNS = 4;
  localparam int TILES = ROWS * COLUMNS;
  localparam int FRAME_CYCLES = 64;

  // link words
  localparam int SEGMENT_BITS = 34;
  localparam int STUB_BITS = 28;
  localparam int SEGMENTS_PER_EVENT = 32;
  localparam int STUBS_PER_EVENT = 8;
  localparam int EVENT_SLOTS = 8;

  // lane B kinds
  localparam logic [1:0] KIND_OUTER = 2'd1;
  localparam logic [1:0] KIND_STUB = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;
  localparam int CONFIG_WORDS = 4;

  // reduction chain
  localparam int CHAIN_SUM_BITS = 7;
  localparam int CHAIN_SAT_BITS = 9;
  localparam int COLUMN_SUM_BITS = 9;

  // Cycles from the SRAM read of a word to the row-0 tile inputs (set by the top).
  localparam int BUS_LATENCY = 2;

  // Cycles from the issue of a pair to the vote entering the vote delay (set by the tile).
  localparam int PAIR_LATENCY = 15;

  // Top cycles from frame cycle 0 of a load frame to chain marker of that event at the top.
  localparam int CHAIN_LATENCY = 2 * FRAME_CYCLES + BUS_LATENCY + PAIR_LATENCY + 7;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
