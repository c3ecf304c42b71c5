// Slot table wrappers for equivalence

module mutant_equiv_readers (
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic layer_valid,
  input  logic [3:0] layer_num,
  input  logic [15:0] layer_bin,
  input  logic [383:0] layer_data,
  input  logic layer_first,
  input  logic close_valid,
  input  logic [15:0] close_bin,
  input  logic close_early,
  input  logic accept_valid,
  input  logic [15:0] accept_bin,
  input  logic rd_ready,
  input  logic history_write,
  input  logic [127:0] history_beat,
  input  logic [511:0] history_tag,
  input  logic [31:1] history_written,
  input  logic [31:0] history_closed,
  input  logic [31:0] history_fresh,
  input  logic [511:16] history_mask,
  output logic read_request,
  output logic [7:0] read_address,
  output logic [2:0] beat_select,
  output logic rd_valid,
  output logic [127:0] rd_data,
  output logic rd_last,
  output logic ev_accept_taken,
  output logic ev_accept_busy,
  output logic ev_accept_incomplete,
  output logic ev_accept_late,
  output logic ev_overrun
);

  logic read_grant;
  logic [127:0] beat_data;
  logic [31:0] slot0_written;
  logic [511:0] slot0_mask;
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

  ttp_history u_history (
    .core_clk(core_clk),
    .rst(rst),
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
    .read_grant(),
    .beat_select(beat_select),
    .beat_data(),
    .slot_tag(),
    .slot_written(slot0_written),
    .slot_closed(),
    .slot_fresh(),
    .slot_mask(slot0_mask)
  );

  // Slot 0's written flag and mask come from the history, and every other output
  // of the history from free inputs, which the history job shows to be alike in
  // both designs. The grant keeps its rule that a write goes first.
  assign read_grant = read_request && !history_write;
  assign beat_data = history_beat;
  assign slot_tag = history_tag;
  assign slot_written = {history_written, slot0_written[0]};
  assign slot_closed = history_closed;
  assign slot_fresh = history_fresh;
  assign slot_mask = {history_mask, slot0_mask[15:0]};

  ttp_accept u_accept (
    .core_clk(core_clk),
    .rst(rst),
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

  ttp_readout u_readout (
    .core_clk(core_clk),
    .rst(rst),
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

endmodule

module mutant_equiv_history (
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic layer_valid,
  input  logic [3:0] layer_num,
  input  logic [15:0] layer_bin,
  input  logic [383:0] layer_data,
  input  logic layer_first,
  input  logic close_valid,
  input  logic [4:0] close_slot,
  input  logic close_early,
  input  logic read_request,
  input  logic [7:0] read_address,
  output logic read_grant,
  input  logic [2:0] beat_select,
  output logic [127:0] beat_data,
  output logic [511:0] slot_tag,
  output logic [31:0] slot_written,
  output logic [31:0] slot_closed,
  output logic [31:0] slot_fresh,
  output logic [511:16] other_mask
);

  logic [511:0] slot_mask;

  ttp_history u_history (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .layer_valid(layer_valid),
    .layer_num(layer_num),
    .layer_bin(layer_bin),
    .layer_data(layer_data),
    .layer_first(layer_first),
    .close_valid(close_valid),
    .close_slot(close_slot),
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

  // leave out slot 0's mask
  assign other_mask = slot_mask[511:16];

endmodule
