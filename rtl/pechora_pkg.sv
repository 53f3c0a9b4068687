// Sizing and latency constants shared by the tile and the top.
package pechora_pkg;

  // SIZING
  localparam int COLS = 4;                      // output columns per tile
  localparam int TILE_ROWS = 2;
  localparam int TILE_COLUMNS = 4;
  localparam int TOKENS = 4 * TILE_ROWS;
  localparam int ENTRIES = 4 * COLS;            // accumulator entries per tile, result beats per pass

  // SCAN
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TILE_ROWS * TILE_COLUMNS * TILE_SCAN_CHAINS + 1;

  // TILE TIMING
  localparam int TILE_RESULT_LATENCY = 13;      // group-last beat on the tile ports to res_valid of entry 0

  // STREAMS
  localparam int BUFFER_DEPTH = 128;
  localparam int RESET_CREDIT_CYCLE = 8;        // first credit pulse, counted from the first cycle with rst_n high

endpackage
