`ifndef VAASA_LANES
`define VAASA_LANES 4
`endif

package vaasa_pkg;

  // lanes per tile (accepted range 2 to 4)
  localparam int LANES = `VAASA_LANES;

  // array size
  localparam int ANTENNAS = 64;
  localparam int LAYERS = 16;
  localparam int TILES = 8;
  localparam int ITERATIONS = 4;
  localparam int ENTRIES = ANTENNAS * LAYERS;

  // cycles of one pass, and idle cycles after a Z pass
  localparam int PASS_CYCLES = (ENTRIES + LANES - 1) / LANES;
  localparam int Z_IDLE_CYCLES = (LAYERS + LANES - 1) / LANES;

  // number formats
  localparam int H_WIDTH = 12;
  localparam int X_WIDTH = 12;
  localparam int Y_WIDTH = 16;
  localparam int R_WIDTH = 16;
  localparam int ACC_WIDTH = 32;
  localparam int VAR_WIDTH = 16;
  localparam int GAIN_WIDTH = 12;
  localparam int TAG_WIDTH = 8;
  localparam int ENTRY_WIDTH = 2 * H_WIDTH;
  localparam int SOFT_WIDTH = 2 * X_WIDTH + VAR_WIDTH + TAG_WIDTH;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_PORTS = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
