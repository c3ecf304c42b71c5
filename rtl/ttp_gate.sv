// Hodoscope gating and sector sums

module ttp_gate
  import ttp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic collect_valid,
  input  logic [15:0] collect_bin,
  input  logic collect_run,
  input  logic [OCTANTS*SUBSECTORS*WINDOW_W-1:0] collect_window,
  input  logic [OCTANTS*SUBSECTORS-1:0] hodo_pass,
  output logic gate_valid,
  output logic [15:0] gate_bin,
  output logic gate_run,
  output logic [16*16-1:0] gate_sums
);

  localparam int SUBS = OCTANTS * SUBSECTORS;
  localparam int SECTORS = SUBS / 2;

  logic signed [WINDOW_W-1:0] gated [SUBS];
  logic sums_clk;

  // gate each sub-sector
  for (genvar k = 0; k < SUBS; k++) begin : g_sub
    assign gated[k] = hodo_pass[k] ? collect_window[k*WINDOW_W +: WINDOW_W] : '0;
  end

  // register the sector sums
  ttp_clock_gate u_sums_gate (
    .clk(clk),
    .enable(collect_valid),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  for (genvar j = 0; j < SECTORS; j++) begin : g_sector
    always_ff @(posedge sums_clk) begin
      gate_sums[j*16 +: 16] <= 16'(gated[2*j]) + 16'(gated[2*j+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_valid <= 1'b0;
    end else begin
      gate_valid <= collect_valid;
    end
  end

  always_ff @(posedge clk) begin
    gate_bin <= collect_bin;
    gate_run <= collect_run;
  end

endmodule
