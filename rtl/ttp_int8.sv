// INT8 conversion and classifier queue

module ttp_int8 (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic gate_valid,
  input  logic [15:0] gate_bin,
  input  logic gate_run,
  input  logic [16*16-1:0] gate_sums,
  input  logic shift_in_load,
  input  logic [3:0] shift_in_value,
  input  logic [2:0] bank,
  input  logic [4:0] shift_hid,
  input  logic [4:0] shift_out,
  input  logic [15:0] threshold,
  input  logic head_pop,
  output logic head_valid,
  output logic [16*8-1:0] head_x,
  output logic [2:0] head_bank,
  output logic [4:0] head_shift_hid,
  output logic [4:0] head_shift_out,
  output logic [15:0] head_threshold,
  output logic [15:0] head_bin,
  output logic head_run,
  output logic ev_class_dropped
);

  localparam int SECTORS = 16;
  localparam int SHIFT_COPIES = 8;
  localparam int ENTRY_W = SECTORS * 8 + 3 + 5 + 5 + 16 + 16 + 1;

  logic [SECTORS*8-1:0] x;
  logic [3:0] shift_in [SHIFT_COPIES];
  logic shift_clk;
  logic [ENTRY_W-1:0] incoming;
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] tail;
  logic tail_valid;
  logic load_head;
  logic load_tail;
  logic head_clk;
  logic tail_clk;

  // keep local copies of SHIFT_IN
  // One register would drive over 200 loads across the converters, so each pair
  // of sectors has its own copy, written and reset together with SHIFT_IN.
  ttp_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_in_load || rst),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  for (genvar c = 0; c < SHIFT_COPIES; c++) begin : g_shift_copy
    always_ff @(posedge shift_clk) begin
      if (rst) begin
        shift_in[c] <= '0;
      end else begin
        shift_in[c] <= shift_in_value;
      end
    end
  end

  // shift and saturate each sector sum
  for (genvar j = 0; j < SECTORS; j++) begin : g_convert
    logic signed [15:0] shifted;

    assign shifted = signed'(gate_sums[j*16 +: 16]) >>> shift_in[j / (SECTORS / SHIFT_COPIES)];
    assign x[j*8 +: 8] = (shifted > 16'sd127) ? 8'sd127 : (shifted < -16'sd128) ? -8'sd128 : shifted[7:0];
  end

  // sample the settings with the bin
  assign incoming = {x, bank, shift_hid, shift_out, threshold, gate_bin, gate_run};

  // steer the new bin into the queue
  // A pop moves the tail into the head, and a bin that finds both entries
  // full without a pop is dropped.
  assign load_head = (head_pop && tail_valid) || (gate_valid && (!head_valid || (head_pop && !tail_valid)));
  assign load_tail = gate_valid && head_valid && (tail_valid ? head_pop : !head_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= load_head || (head_valid && !head_pop);
      tail_valid <= load_tail || (tail_valid && !head_pop);
    end
  end

  ttp_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  ttp_clock_gate u_tail_gate (
    .clk(clk),
    .enable(load_tail),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (head_pop && tail_valid) ? tail : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  assign {head_x, head_bank, head_shift_hid, head_shift_out, head_threshold, head_bin, head_run} = head;

  // count dropped bins
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_class_dropped <= 1'b0;
    end else begin
      ev_class_dropped <= gate_valid && head_valid && tail_valid && !head_pop;
    end
  end

endmodule
