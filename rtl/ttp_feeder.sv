// Hit feeder and bin framing

module ttp_feeder
  import ttp_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic [OCTANTS*WIRES*CODE_W-1:0] hit_code,
  input  logic hit_valid,
  input  logic [LAYER_W-1:0] hit_layer,
  input  logic [15:0] hit_bin,
  input  logic run,
  output logic [OCTANTS*WIRES*CODE_W-1:0] tile_code,
  output logic [OCTANTS*CODE_W-1:0] tile_left,
  output logic [OCTANTS*CODE_W-1:0] tile_right,
  output logic tile_valid,
  output logic tile_close,
  output logic tile_run,
  output logic [LAYER_W-1:0] tile_layer,
  output logic layer_valid,
  output logic [LAYER_W-1:0] layer_num,
  output logic [15:0] layer_bin,
  output logic [OCTANTS*WIRES*CODE_W-1:0] layer_data,
  output logic layer_first,
  output logic close_valid,
  output logic [15:0] close_bin,
  output logic close_early,
  output logic close_run,
  output logic ev_framing_error
);

  localparam int OCTANT_W = WIRES * CODE_W;

  logic [OCTANTS*OCTANT_W-1:0] code;
  logic valid;
  logic [LAYER_W-1:0] layer;
  logic [15:0] bin;
  logic layer_run;
  logic open;
  logic [15:0] open_bin;
  logic [LAYER_W-1:0] next_layer;
  logic close_next;
  logic bin_match;
  logic layer_match;
  logic follows;
  logic breaks;

  // hit input register
  always_ff @(posedge core_clk) begin
    code <= hit_code;
    layer <= hit_layer;
    bin <= hit_bin;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid <= 1'b0;
      layer_run <= 1'b0;
    end else begin
      valid <= hit_valid;
      layer_run <= run;
    end
  end

  // match the next layer against the open bin
  // Compare at the input, so the close marker to the eight tiles is only
  // two gates behind the hit input register.
  always_ff @(posedge core_clk) begin
    bin_match <= (hit_bin == (valid ? bin : open_bin));
    layer_match <= (hit_layer == (valid ? layer + 1'b1 : next_layer));
  end

  assign follows = open && bin_match && layer_match;
  assign breaks = valid && open && !follows;

  // track the open bin
  // The bin number is kept after a close, so close_bin needs no mux.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      open <= 1'b0;
      close_next <= 1'b0;
    end else begin
      if (valid) begin
        open <= (layer != LAYER_W'(LAYERS - 1));
      end
      close_next <= valid && (layer == LAYER_W'(LAYERS - 1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid) begin
      open_bin <= bin;
      next_layer <= layer + 1'b1;
    end
  end

  // drive the tiles
  assign tile_code = code;
  assign tile_valid = valid;
  assign tile_close = close_next || breaks;
  assign tile_run = layer_run;
  assign tile_layer = layer;

  // exchange the edge wires
  for (genvar t = 0; t < OCTANTS; t++) begin : g_edge
    localparam int LEFT = (t + OCTANTS - 1) % OCTANTS;
    localparam int RIGHT = (t + 1) % OCTANTS;

    assign tile_left[t*CODE_W +: CODE_W] = code[LEFT*OCTANT_W + (WIRES-1)*CODE_W +: CODE_W];
    assign tile_right[t*CODE_W +: CODE_W] = code[RIGHT*OCTANT_W +: CODE_W];
  end

  // report layers and closes to the history
  assign layer_valid = valid;
  assign layer_num = layer;
  assign layer_bin = bin;
  assign layer_data = code;
  assign layer_first = valid && !follows;
  assign close_valid = tile_close;
  assign close_bin = open_bin;
  assign close_early = breaks;
  assign close_run = layer_run;

  // count framing errors
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ev_framing_error <= 1'b0;
    end else begin
      ev_framing_error <= breaks;
    end
  end

endmodule
