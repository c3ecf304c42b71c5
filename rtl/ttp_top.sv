// Track-trigger partition top

module ttp_top
  import ttp_pkg::*;
(
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,

  input  logic [47:0] hit_o0_code,
  input  logic [47:0] hit_o1_code,
  input  logic [47:0] hit_o2_code,
  input  logic [47:0] hit_o3_code,
  input  logic [47:0] hit_o4_code,
  input  logic [47:0] hit_o5_code,
  input  logic [47:0] hit_o6_code,
  input  logic [47:0] hit_o7_code,
  input  logic hit_valid,
  input  logic [3:0] hit_layer,
  input  logic [15:0] hit_bin,

  input  logic hodo_valid,
  input  logic [15:0] hodo_bin,
  input  logic [63:0] hodo_word,

  input  logic accept_valid,
  input  logic [15:0] accept_bin,

  output logic dec_valid,
  output logic dec_trigger,
  output logic [15:0] dec_score,
  output logic [15:0] dec_bin,

  output logic rd_valid,
  input  logic rd_ready,
  output logic [127:0] rd_data,
  output logic rd_last,

  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_SCAN-1:0] scan_in,
  output logic [TOP_SCAN-1:0] scan_out
);

  localparam int OCTANT_BITS = WIRES * CODE_W;
  localparam int TILE_CHAINS = OCTANTS * TILE_SCAN;

  logic core_rst_sync;
  logic core_rst;
  logic rst_axi;

  logic req;
  logic req_write;
  logic [13:2] req_addr;
  logic [3:0] req_region;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic ack;
  logic ack_error;
  logic [31:0] ack_data;

  logic run;
  logic [2:0] bank;
  logic shift_in_load;
  logic [3:0] shift_in_value;
  logic [4:0] shift_hid;
  logic [4:0] shift_out;
  logic [15:0] threshold;

  logic wt_req;
  logic wt_we;
  logic [6:0] wt_addr;
  logic [127:0] wt_wdata;
  logic wt_done;
  logic [127:0] wt_rdata;

  logic [OCTANTS-1:0] tile_rst_n;
  logic [OCTANTS-1:0] cfg_wr;
  logic [OCTANTS*GROUP_W-1:0] cfg_group;
  logic [OCTANTS*INDEX_W-1:0] cfg_entry;
  logic [OCTANTS*SCORE_W-1:0] cfg_wdata;
  logic [OCTANTS*SCORE_W-1:0] cfg_rdata;

  logic [OCTANTS*OCTANT_BITS-1:0] tile_code;
  logic [OCTANTS*CODE_W-1:0] tile_left;
  logic [OCTANTS*CODE_W-1:0] tile_right;
  logic tile_valid;
  logic tile_close;
  logic tile_run;
  logic [LAYER_W-1:0] tile_layer;
  logic [OCTANTS-1:0] sum_valid;
  logic [OCTANTS*SUBSECTORS*WINDOW_W-1:0] sum_window;

  logic layer_valid;
  logic [LAYER_W-1:0] layer_num;
  logic [15:0] layer_bin;
  logic [OCTANTS*OCTANT_BITS-1:0] layer_data;
  logic layer_first;
  logic close_valid;
  logic [15:0] close_bin;
  logic close_early;
  logic close_run;

  logic read_request;
  logic [7:0] read_address;
  logic read_grant;
  logic [2:0] beat_select;
  logic [127:0] beat_data;
  logic [511:0] slot_tag;
  logic [31:0] slot_written;
  logic [31:0] slot_closed;
  logic [31:0] slot_fresh;
  logic [511:0] slot_mask;
  logic readout_busy;
  logic take;
  logic [15:0] take_bin;
  logic [15:0] take_sequence;
  logic [7:0] take_incomplete;

  logic ev_framing_error;
  logic ev_hodo_missing;
  logic ev_hodo_dropped;
  logic ev_class_dropped;
  logic ev_accept_taken;
  logic ev_accept_busy;
  logic ev_accept_incomplete;
  logic ev_accept_late;
  logic ev_overrun;

  // Scan is stitched after synthesis. Until then the top's own chain inputs and
  // the tiles' chain outputs end here.
  logic [TOP_SCAN-TILE_CHAINS-1:0] unused_top_scan_in;
  logic [TILE_CHAINS-1:0] unused_tile_scan_out;

  // synchronize the resets
  ttp_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst_sync)
  );

  ttp_reset_sync u_axi_reset (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .test_mode(test_mode),
    .rst(rst_axi)
  );

  // AXI side of the crossing
  ttp_axi_slave u_axi (
    .axi_clk(axi_clk),
    .rst_axi(rst_axi),
    .core_rst(core_rst),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_region(req_region),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack(ack),
    .ack_error(ack_error),
    .ack_data(ack_data)
  );

  // registers, counters and table bus
  ttp_config u_config (
    .core_clk(core_clk),
    .core_rst_sync(core_rst_sync),
    .rst(core_rst),
    .rst_axi(rst_axi),
    .scan_en(scan_en),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_region(req_region),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack(ack),
    .ack_error(ack_error),
    .ack_data(ack_data),
    .run(run),
    .bank(bank),
    .shift_in_load(shift_in_load),
    .shift_in_value(shift_in_value),
    .shift_hid(shift_hid),
    .shift_out(shift_out),
    .threshold(threshold),
    .ev_framing_error(ev_framing_error),
    .ev_hodo_missing(ev_hodo_missing),
    .ev_hodo_dropped(ev_hodo_dropped),
    .ev_class_dropped(ev_class_dropped),
    .ev_accept_taken(ev_accept_taken),
    .ev_accept_busy(ev_accept_busy),
    .ev_accept_incomplete(ev_accept_incomplete),
    .ev_accept_late(ev_accept_late),
    .ev_overrun(ev_overrun),
    .wt_req(wt_req),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .wt_done(wt_done),
    .wt_rdata(wt_rdata),
    .tile_rst_n(tile_rst_n),
    .cfg_wr(cfg_wr),
    .cfg_group(cfg_group),
    .cfg_entry(cfg_entry),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // hit feeders and framing
  ttp_feeder u_feeder (
    .core_clk(core_clk),
    .rst(core_rst),
    .hit_code({hit_o7_code, hit_o6_code, hit_o5_code, hit_o4_code, hit_o3_code, hit_o2_code, hit_o1_code, hit_o0_code}),
    .hit_valid(hit_valid),
    .hit_layer(hit_layer),
    .hit_bin(hit_bin),
    .run(run),
    .tile_code(tile_code),
    .tile_left(tile_left),
    .tile_right(tile_right),
    .tile_valid(tile_valid),
    .tile_close(tile_close),
    .tile_run(tile_run),
    .tile_layer(tile_layer),
    .layer_valid(layer_valid),
    .layer_num(layer_num),
    .layer_bin(layer_bin),
    .layer_data(layer_data),
    .layer_first(layer_first),
    .close_valid(close_valid),
    .close_bin(close_bin),
    .close_early(close_early),
    .close_run(close_run),
    .ev_framing_error(ev_framing_error)
  );

  // sector tiles
  ttp_tile u_tile0 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[0]),
    .hit_code(tile_code[0*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[0*CODE_W +: CODE_W]),
    .hit_right(tile_right[0*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[0]),
    .cfg_group(cfg_group[0*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[0*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[0*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[0*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[0]),
    .sum_window(sum_window[0*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[0*TILE_SCAN +: TILE_SCAN])
  );

  ttp_tile u_tile1 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[1]),
    .hit_code(tile_code[1*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[1*CODE_W +: CODE_W]),
    .hit_right(tile_right[1*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[1]),
    .cfg_group(cfg_group[1*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[1*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[1*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[1*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[1]),
    .sum_window(sum_window[1*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[1*TILE_SCAN +: TILE_SCAN])
  );

  ttp_tile u_tile2 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[2]),
    .hit_code(tile_code[2*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[2*CODE_W +: CODE_W]),
    .hit_right(tile_right[2*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[2]),
    .cfg_group(cfg_group[2*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[2*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[2*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[2*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[2]),
    .sum_window(sum_window[2*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[2*TILE_SCAN +: TILE_SCAN])
  );

  ttp_tile u_tile3 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[3]),
    .hit_code(tile_code[3*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[3*CODE_W +: CODE_W]),
    .hit_right(tile_right[3*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[3]),
    .cfg_group(cfg_group[3*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[3*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[3*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[3*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[3]),
    .sum_window(sum_window[3*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[3*TILE_SCAN +: TILE_SCAN])
  );

  ttp_tile u_tile4 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[4]),
    .hit_code(tile_code[4*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[4*CODE_W +: CODE_W]),
    .hit_right(tile_right[4*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[4]),
    .cfg_group(cfg_group[4*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[4*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[4*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[4*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[4]),
    .sum_window(sum_window[4*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[4*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[4*TILE_SCAN +: TILE_SCAN])
  );

  ttp_tile u_tile5 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[5]),
    .hit_code(tile_code[5*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[5*CODE_W +: CODE_W]),
    .hit_right(tile_right[5*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[5]),
    .cfg_group(cfg_group[5*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[5*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[5*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[5*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[5]),
    .sum_window(sum_window[5*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[5*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[5*TILE_SCAN +: TILE_SCAN])
  );

  ttp_tile u_tile6 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[6]),
    .hit_code(tile_code[6*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[6*CODE_W +: CODE_W]),
    .hit_right(tile_right[6*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[6]),
    .cfg_group(cfg_group[6*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[6*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[6*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[6*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[6]),
    .sum_window(sum_window[6*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[6*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[6*TILE_SCAN +: TILE_SCAN])
  );

  ttp_tile u_tile7 (
    .core_clk(core_clk),
    .rst_n(tile_rst_n[7]),
    .hit_code(tile_code[7*OCTANT_BITS +: OCTANT_BITS]),
    .hit_left(tile_left[7*CODE_W +: CODE_W]),
    .hit_right(tile_right[7*CODE_W +: CODE_W]),
    .hit_valid(tile_valid),
    .hit_close(tile_close),
    .hit_run(tile_run),
    .hit_layer(tile_layer),
    .cfg_wr(cfg_wr[7]),
    .cfg_group(cfg_group[7*GROUP_W +: GROUP_W]),
    .cfg_entry(cfg_entry[7*INDEX_W +: INDEX_W]),
    .cfg_wdata(cfg_wdata[7*SCORE_W +: SCORE_W]),
    .cfg_rdata(cfg_rdata[7*SCORE_W +: SCORE_W]),
    .sum_valid(sum_valid[7]),
    .sum_window(sum_window[7*SUBSECTORS*WINDOW_W +: SUBSECTORS*WINDOW_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[7*TILE_SCAN +: TILE_SCAN]),
    .scan_out(unused_tile_scan_out[7*TILE_SCAN +: TILE_SCAN])
  );

  // collection, gating and perceptron
  ttp_classifier u_classifier (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum_window(sum_window),
    .close_valid(close_valid),
    .close_bin(close_bin),
    .close_run(close_run),
    .hodo_valid(hodo_valid),
    .hodo_bin(hodo_bin),
    .hodo_word(hodo_word),
    .run(run),
    .bank(bank),
    .shift_in_load(shift_in_load),
    .shift_in_value(shift_in_value),
    .shift_hid(shift_hid),
    .shift_out(shift_out),
    .threshold(threshold),
    .wt_req(wt_req),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .wt_done(wt_done),
    .wt_rdata(wt_rdata),
    .dec_valid(dec_valid),
    .dec_trigger(dec_trigger),
    .dec_score(dec_score),
    .dec_bin(dec_bin),
    .ev_hodo_missing(ev_hodo_missing),
    .ev_hodo_dropped(ev_hodo_dropped),
    .ev_class_dropped(ev_class_dropped)
  );

  // hit history
  ttp_history u_history (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .layer_valid(layer_valid),
    .layer_num(layer_num),
    .layer_bin(layer_bin),
    .layer_data(layer_data),
    .layer_first(layer_first),
    .close_valid(close_valid),
    .close_slot(close_bin[4:0]),
    .close_early(close_early),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .beat_select(beat_select),
    .beat_data(beat_data),
    .slot_tag(slot_tag),
    .slot_written(slot_written),
    .slot_closed(slot_closed),
    .slot_fresh(slot_fresh),
    .slot_mask(slot_mask)
  );

  // accept check
  ttp_accept u_accept (
    .core_clk(core_clk),
    .rst(core_rst),
    .accept_valid(accept_valid),
    .accept_bin(accept_bin),
    .slot_tag(slot_tag),
    .slot_written(slot_written),
    .slot_closed(slot_closed),
    .slot_fresh(slot_fresh),
    .slot_mask(slot_mask),
    .readout_busy(readout_busy),
    .take(take),
    .take_bin(take_bin),
    .take_sequence(take_sequence),
    .take_incomplete(take_incomplete),
    .ev_accept_taken(ev_accept_taken),
    .ev_accept_busy(ev_accept_busy),
    .ev_accept_incomplete(ev_accept_incomplete),
    .ev_accept_late(ev_accept_late)
  );

  // readout stream
  ttp_readout u_readout (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .take(take),
    .take_bin(take_bin),
    .take_sequence(take_sequence),
    .take_incomplete(take_incomplete),
    .slot_tag(slot_tag),
    .slot_mask(slot_mask),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .beat_select(beat_select),
    .beat_data(beat_data),
    .readout_busy(readout_busy),
    .ev_overrun(ev_overrun),
    .rd_ready(rd_ready),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_last(rd_last)
  );

  // tie off scan until stitching
  assign unused_top_scan_in = scan_in[TOP_SCAN-1:TILE_CHAINS];
  assign scan_out = '0;

endmodule
