// Tile window collection

module ttp_collect
  import ttp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic close_valid,
  input  logic [15:0] close_bin,
  input  logic close_run,
  input  logic [OCTANTS-1:0] sum_valid,
  input  logic [OCTANTS*SUBSECTORS*WINDOW_W-1:0] sum_window,
  output logic collect_valid,
  output logic [15:0] collect_bin,
  output logic [15:0] ahead_bin,
  output logic collect_run,
  output logic [OCTANTS*SUBSECTORS*WINDOW_W-1:0] collect_window
);

  // The tile takes four cycles from its input register to sum_valid, and the
  // close marker reaches that register one cycle after it leaves the feeder.
  localparam int CLOSE_DELAY = 5;

  logic [CLOSE_DELAY-1:0] delay_valid;
  logic [15:0] delay_bin [CLOSE_DELAY];
  logic [CLOSE_DELAY-1:0] delay_run;
  logic window_clk;

  // delay the close marker to the tile output
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[CLOSE_DELAY-2:0], close_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_bin[0] <= close_bin;
    delay_run[0] <= close_run;
    for (int i = 1; i < CLOSE_DELAY; i++) begin
      delay_bin[i] <= delay_bin[i-1];
      delay_run[i] <= delay_run[i-1];
    end
  end

  // collect the bin number with the windows
  always_ff @(posedge clk) begin
    if (rst) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= delay_valid[CLOSE_DELAY-1];
    end
  end

  assign ahead_bin = delay_bin[CLOSE_DELAY-1];

  always_ff @(posedge clk) begin
    collect_bin <= delay_bin[CLOSE_DELAY-1];
    collect_run <= delay_run[CLOSE_DELAY-1];
  end

  // gate the window register on sum_valid
  ttp_clock_gate u_window_gate (
    .clk(clk),
    .enable(|sum_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    collect_window <= sum_window;
  end

endmodule
