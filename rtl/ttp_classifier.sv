// Trigger classifier path

module ttp_classifier
  import ttp_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [OCTANTS-1:0] sum_valid,
  input  logic [OCTANTS*SUBSECTORS*WINDOW_W-1:0] sum_window,
  input  logic close_valid,
  input  logic [15:0] close_bin,
  input  logic close_run,
  input  logic hodo_valid,
  input  logic [15:0] hodo_bin,
  input  logic [63:0] hodo_word,
  input  logic run,
  input  logic [2:0] bank,
  input  logic shift_in_load,
  input  logic [3:0] shift_in_value,
  input  logic [4:0] shift_hid,
  input  logic [4:0] shift_out,
  input  logic [15:0] threshold,
  input  logic wt_req,
  input  logic wt_we,
  input  logic [6:0] wt_addr,
  input  logic [127:0] wt_wdata,
  output logic wt_done,
  output logic [127:0] wt_rdata,
  output logic dec_valid,
  output logic dec_trigger,
  output logic [15:0] dec_score,
  output logic [15:0] dec_bin,
  output logic ev_hodo_missing,
  output logic ev_hodo_dropped,
  output logic ev_class_dropped
);

  localparam int SECTORS = 16;

  logic collect_valid;
  logic [15:0] collect_bin;
  logic [15:0] ahead_bin;
  logic collect_run;
  logic [OCTANTS*SUBSECTORS*WINDOW_W-1:0] collect_window;
  logic [31:0] hodo_pass;
  logic gate_valid;
  logic [15:0] gate_bin;
  logic gate_run;
  logic [SECTORS*16-1:0] gate_sums;
  logic head_valid;
  logic [SECTORS*8-1:0] head_x;
  logic [2:0] head_bank;
  logic [4:0] head_shift_hid;
  logic [4:0] head_shift_out;
  logic [15:0] head_threshold;
  logic [15:0] head_bin;
  logic head_run;
  logic head_pop;
  logic result_valid;
  logic signed [19:0] result_sum;
  logic [4:0] result_shift_out;
  logic [15:0] result_threshold;
  logic [15:0] result_bin;
  logic result_run;

  // collect the tile windows
  ttp_collect u_collect (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .close_valid(close_valid),
    .close_bin(close_bin),
    .close_run(close_run),
    .sum_valid(sum_valid),
    .sum_window(sum_window),
    .collect_valid(collect_valid),
    .collect_bin(collect_bin),
    .ahead_bin(ahead_bin),
    .collect_run(collect_run),
    .collect_window(collect_window)
  );

  // buffer the hodoscope words
  ttp_hodo_buffer u_hodo (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .hodo_valid(hodo_valid),
    .hodo_bin(hodo_bin),
    .hodo_word(hodo_word),
    .lookup_valid(collect_valid),
    .lookup_bin(collect_bin),
    .ahead_bin(ahead_bin),
    .lookup_pass(hodo_pass),
    .ev_hodo_missing(ev_hodo_missing),
    .ev_hodo_dropped(ev_hodo_dropped)
  );

  // gate and pair the sub-sectors
  ttp_gate u_gate (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .collect_valid(collect_valid),
    .collect_bin(collect_bin),
    .collect_run(collect_run),
    .collect_window(collect_window),
    .hodo_pass(hodo_pass),
    .gate_valid(gate_valid),
    .gate_bin(gate_bin),
    .gate_run(gate_run),
    .gate_sums(gate_sums)
  );

  // convert to INT8 and queue
  ttp_int8 u_int8 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .gate_valid(gate_valid),
    .gate_bin(gate_bin),
    .gate_run(gate_run),
    .gate_sums(gate_sums),
    .shift_in_load(shift_in_load),
    .shift_in_value(shift_in_value),
    .bank(bank),
    .shift_hid(shift_hid),
    .shift_out(shift_out),
    .threshold(threshold),
    .head_pop(head_pop),
    .head_valid(head_valid),
    .head_x(head_x),
    .head_bank(head_bank),
    .head_shift_hid(head_shift_hid),
    .head_shift_out(head_shift_out),
    .head_threshold(head_threshold),
    .head_bin(head_bin),
    .head_run(head_run),
    .ev_class_dropped(ev_class_dropped)
  );

  // run the perceptron
  ttp_perceptron u_perceptron (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_x(head_x),
    .head_bank(head_bank),
    .head_shift_hid(head_shift_hid),
    .head_shift_out(head_shift_out),
    .head_threshold(head_threshold),
    .head_bin(head_bin),
    .head_run(head_run),
    .head_pop(head_pop),
    .wt_req(wt_req),
    .wt_we(wt_we),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .wt_done(wt_done),
    .wt_rdata(wt_rdata),
    .result_valid(result_valid),
    .result_sum(result_sum),
    .result_shift_out(result_shift_out),
    .result_threshold(result_threshold),
    .result_bin(result_bin),
    .result_run(result_run)
  );

  // register the decision
  ttp_decision u_decision (
    .clk(core_clk),
    .rst(rst),
    .run(run),
    .result_valid(result_valid),
    .result_sum(result_sum),
    .result_shift_out(result_shift_out),
    .result_threshold(result_threshold),
    .result_bin(result_bin),
    .result_run(result_run),
    .dec_valid(dec_valid),
    .dec_trigger(dec_trigger),
    .dec_score(dec_score),
    .dec_bin(dec_bin)
  );

endmodule
