// Track-trigger constants

package ttp_pkg;

  // table groups per tile
  localparam int LAYER_GROUPS = 6;
  localparam int GROUP_W = 3;
  localparam int LAYERS = 16;
  localparam int LAYER_W = 4;
  localparam int TABLE_ENTRIES = 64;
  localparam int INDEX_W = 6;

  // wires and scores
  localparam int WIRES = 24;
  localparam int CODE_W = 2;
  localparam int SCORE_W = 5;
  localparam int SUBSECTORS = 4;
  localparam int SUBSECTOR_WIRES = WIRES / SUBSECTORS;
  localparam int TABLE_BITS = TABLE_ENTRIES * SCORE_W;

  // sums
  localparam int PARTIAL_W = 8;
  localparam int BIN_SUM_W = 12;
  localparam int WINDOW_W = 15;
  localparam int WINDOW_BINS = 8;

  // chip
  localparam int OCTANTS = 8;
  localparam int TILE_SCAN = 6;
  localparam int TOP_SCAN = 64;

  typedef logic signed [SCORE_W-1:0] score_t;
  typedef logic signed [BIN_SUM_W-1:0] bin_sum_t;
  typedef logic signed [WINDOW_W-1:0] window_t;

endpackage
