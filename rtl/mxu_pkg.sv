package mxu_pkg;

  // sizing
  localparam int PIXELS = 4;
  localparam int TILES = 8;
  localparam int TILE_CHANNELS = 8;
  localparam int CHANNELS = TILES * TILE_CHANNELS;
  localparam int COLUMNS = TILES / 2;

  // word widths
  localparam int ACT_WIDTH = 8;
  localparam int ACC_WIDTH = 24;
  localparam int SCALE_WIDTH = 16;
  localparam int BIAS_WIDTH = 32;
  localparam int SHIFT_WIDTH = 5;
  localparam int Z_WIDTH = 40;
  localparam int WSUM_WIDTH = 32;
  localparam int CHECK_WIDTH = 48;
  localparam int GROUP_WIDTH = 16;

  // memories
  localparam int SRAM_DEPTH = 256;
  localparam int SRAM_ADDR_WIDTH = 8;
  localparam int ACT_SRAMS = 4;

  // ports
  localparam int LOAD_ADDR_WIDTH = 11;
  localparam int LOAD_DATA_WIDTH = 256;
  localparam int OUT_DATA_WIDTH = 64;
  localparam int LINK_WIDTH = 288;
  localparam int AHB_ADDR_WIDTH = 12;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 8;
  localparam int TOP_FAB_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FAB_SCAN_CHAINS;

endpackage
