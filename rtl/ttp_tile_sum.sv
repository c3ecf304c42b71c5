// Tile sub-sector sums

module ttp_tile_sum
  import ttp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [WIRES*SCORE_W-1:0] scores,
  input  logic valid,
  input  logic close,
  input  logic run,
  output logic sum_valid,
  output logic [SUBSECTORS*WINDOW_W-1:0] sum_window
);

  logic signed [PARTIAL_W-1:0] partial [SUBSECTORS];
  logic partial_close;
  logic partial_run;
  logic history_enable;

  // sum each sub-sector
  for (genvar s = 0; s < SUBSECTORS; s++) begin : g_partial
    logic signed [PARTIAL_W-1:0] wire_sum;

    always_comb begin
      wire_sum = '0;
      for (int w = s*SUBSECTOR_WIRES; w < (s+1)*SUBSECTOR_WIRES; w++) begin
        wire_sum = wire_sum + PARTIAL_W'(signed'(scores[w*SCORE_W +: SCORE_W]));
      end
    end

    // drop layers without valid and run
    always_ff @(posedge clk) begin
      if (valid && run) begin
        partial[s] <= wire_sum;
      end else begin
        partial[s] <= '0;
      end
    end
  end

  // delay the close marker
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_close <= 1'b0;
      partial_run <= 1'b0;
    end else begin
      partial_close <= close;
      partial_run <= run;
    end
  end

  assign history_enable = partial_close || rst;

  for (genvar s = 0; s < SUBSECTORS; s++) begin : g_window
    logic signed [BIN_SUM_W-1:0] accumulator;
    logic signed [BIN_SUM_W-1:0] history [WINDOW_BINS];
    logic signed [WINDOW_W-1:0] window;
    logic history_clk;

    // accumulate the open bin
    always_ff @(posedge clk) begin
      if (rst) begin
        accumulator <= '0;
      end else if (partial_close) begin
        accumulator <= BIN_SUM_W'(partial[s]);
      end else begin
        accumulator <= accumulator + BIN_SUM_W'(partial[s]);
      end
    end

    // slide the window on a close
    always_ff @(posedge clk) begin
      if (rst) begin
        window <= '0;
      end else if (partial_close) begin
        if (partial_run) begin
          window <= window + WINDOW_W'(accumulator) - WINDOW_W'(history[WINDOW_BINS-1]);
        end else begin
          window <= '0;
        end
      end
    end

    // gate the history on closes and reset
    ttp_clock_gate u_gate (
      .clk(clk),
      .enable(history_enable),
      .test_enable(scan_en),
      .gated_clk(history_clk)
    );

    // shift the closed bin in
    always_ff @(posedge history_clk) begin
      if (rst || !partial_run) begin
        for (int b = 0; b < WINDOW_BINS; b++) begin
          history[b] <= '0;
        end
      end else begin
        history[0] <= accumulator;
        for (int b = 1; b < WINDOW_BINS; b++) begin
          history[b] <= history[b-1];
        end
      end
    end

    assign sum_window[s*WINDOW_W +: WINDOW_W] = window;
  end

  // flag the window update
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_close;
    end
  end

endmodule
