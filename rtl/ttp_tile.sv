// Track-trigger sector tile

module ttp_tile
  import ttp_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic [WIRES*CODE_W-1:0] hit_code,
  input  logic [CODE_W-1:0] hit_left,
  input  logic [CODE_W-1:0] hit_right,
  input  logic hit_valid,
  input  logic hit_close,
  input  logic hit_run,
  input  logic [LAYER_W-1:0] hit_layer,
  input  logic cfg_wr,
  input  logic [GROUP_W-1:0] cfg_group,
  input  logic [INDEX_W-1:0] cfg_entry,
  input  logic [SCORE_W-1:0] cfg_wdata,
  output logic [SCORE_W-1:0] cfg_rdata,
  output logic sum_valid,
  output logic [SUBSECTORS*WINDOW_W-1:0] sum_window,
  input  logic scan_en,
  input  logic [TILE_SCAN-1:0] scan_in,
  output logic [TILE_SCAN-1:0] scan_out
);

  logic rst;
  logic [WIRES*CODE_W-1:0] code;
  logic [CODE_W-1:0] left;
  logic [CODE_W-1:0] right;
  logic [LAYER_W-1:0] layer;
  logic valid;
  logic close;
  logic run;
  logic write;
  logic [GROUP_W-1:0] group;
  logic [INDEX_W-1:0] entry;
  logic [SCORE_W-1:0] wdata;
  logic active_valid;
  logic active_close;
  logic active_run;
  logic score_valid;
  logic score_close;
  logic score_run;
  logic [LAYER_GROUPS*TABLE_BITS-1:0] tables;
  logic [WIRES*SCORE_W-1:0] scores;

  // register the reset again
  always_ff @(posedge core_clk) begin
    rst <= !rst_n;
  end

  // register the hit inputs
  always_ff @(posedge core_clk) begin
    code <= hit_code;
    left <= hit_left;
    right <= hit_right;
    layer <= hit_layer;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid <= 1'b0;
      close <= 1'b0;
      run <= 1'b0;
    end else begin
      valid <= hit_valid;
      close <= hit_close;
      run <= hit_run;
    end
  end

  // register the table bus
  always_ff @(posedge core_clk) begin
    group <= cfg_group;
    entry <= cfg_entry;
    wdata <= cfg_wdata;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= cfg_wr;
    end
  end

  // store the tables
  ttp_tile_table u_table (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .write(write),
    .group(group),
    .entry(entry),
    .wdata(wdata),
    .tables(tables),
    .rdata(cfg_rdata)
  );

  // look up the wire scores
  ttp_tile_lookup u_lookup (
    .clk(core_clk),
    .tables(tables),
    .layer(layer),
    .left(left),
    .code(code),
    .right(right),
    .scores(scores)
  );

  // carry the layer flags along
  always_ff @(posedge core_clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_close <= 1'b0;
      active_run <= 1'b0;
      score_valid <= 1'b0;
      score_close <= 1'b0;
      score_run <= 1'b0;
    end else begin
      active_valid <= valid;
      active_close <= close;
      active_run <= run;
      score_valid <= active_valid;
      score_close <= active_close;
      score_run <= active_run;
    end
  end

  // sum and slide the window
  ttp_tile_sum u_sum (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .scores(scores),
    .valid(score_valid),
    .close(score_close),
    .run(score_run),
    .sum_valid(sum_valid),
    .sum_window(sum_window)
  );

  // tie off scan until stitching
  assign scan_out = '0;

endmodule
