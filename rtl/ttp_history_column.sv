// History column

// Column COLUMN stores octants COLUMN (near) and 7-COLUMN (far) of both layers
// of a pair. The 192-bit column word is {odd far, odd near, even far, even near}
// and macro m holds bits [64m+63:64m] of it.
module ttp_history_column #(
  parameter int COLUMN = 0
) (
  input  logic core_clk,
  input  logic scan_en,
  input  logic sram_ce,
  input  logic sram_we,
  input  logic [7:0] sram_addr,
  input  logic [191:0] write_data,
  input  logic read_load,
  input  logic [2:0] beat_select,
  output logic [127:0] beat_data
);

  localparam int NEAR = 48 * COLUMN;
  localparam int FAR = 48 * (7 - COLUMN);

  logic [191:0] read_data;
  logic [191:0] column_q;
  logic column_clk;
  logic [383:0] layer_bits;

  // macros
  for (genvar m = 0; m < 3; m++) begin : g_macro
    ttp_sram_256x64 u_sram (
      .clk(core_clk),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(write_data[64*m +: 64]),
      .rdata(read_data[64*m +: 64])
    );
  end

  // column read register
  ttp_clock_gate u_column_gate (
    .clk(core_clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_q <= read_data;
  end

  // place this column's octants in the layer
  always_comb begin
    layer_bits = '0;
    if (beat_select >= 3'd3) begin
      layer_bits[NEAR +: 48] = column_q[96 +: 48];
      layer_bits[FAR +: 48] = column_q[144 +: 48];
    end else begin
      layer_bits[NEAR +: 48] = column_q[0 +: 48];
      layer_bits[FAR +: 48] = column_q[48 +: 48];
    end
  end

  // select the beat
  always_comb begin
    case (beat_select)
      3'd0, 3'd3: beat_data = layer_bits[0 +: 128];
      3'd1, 3'd4: beat_data = layer_bits[128 +: 128];
      default: beat_data = layer_bits[256 +: 128];
    endcase
  end

endmodule
