package sgm_pkg;

  // sizing
  localparam int DISPARITIES_PER_TILE = 6;
  localparam int TILES = 16;
  localparam int DISPARITIES = TILES * DISPARITIES_PER_TILE;
  localparam int ROWS_PER_BAND = 4;
  localparam int CHAIN_STAGES = ROWS_PER_BAND * DISPARITIES_PER_TILE;

  // word widths
  localparam int DESCRIPTOR_BITS = 48;
  localparam int COST_BITS = 6;
  localparam int PATH_COST_BITS = 7;
  localparam int SUM_BITS = 9;
  localparam int DISPARITY_BITS = 7;
  localparam int INDEX_BITS = 3;
  localparam int COLUMN_BITS = 10;
  localparam int WIDTH_BITS = 11;
  localparam int PENALTY_BITS = 6;

  // paths: left, up-left, up, up-right
  localparam int PATHS = 4;
  localparam int PATH_LEFT = 0;
  localparam int PATH_UP_LEFT = 1;
  localparam int PATH_UP = 2;
  localparam int PATH_UP_RIGHT = 3;
  localparam int CROSS_PATHS = 3;
  localparam int PATH_VECTOR_BITS = PATHS * PATH_COST_BITS;

  // stream register file
  localparam int RF_TILE_BITS = CROSS_PATHS * DISPARITIES_PER_TILE * PATH_COST_BITS;
  localparam int RF_MINIMUM_BITS = CROSS_PATHS * PATH_COST_BITS;
  localparam int RF_MACRO_COLUMNS = 8;
  localparam int RF_BANKS = 4;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_BITS = 256;

  // costs and limits
  localparam int BORDER_COST = 48;
  localparam int LATENCY = 14;

  // settings reset values
  localparam int P1_RESET = 10;
  localparam int P2_RESET = 40;
  localparam int THRESHOLD_RESET = 511;
  localparam int WIDTH_RESET = 1024;

endpackage
