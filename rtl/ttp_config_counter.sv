// Status event counter

module ttp_config_counter #(
  parameter bit SATURATE = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic event_pulse,
  input  logic clear,
  output logic [15:0] count
);

  logic counter_clk;

  logic full;

  // A saturated counter stops by its clock gate, which keeps the compare off
  // the incrementer's path.
  assign full = SATURATE && (count == 16'hFFFF);

  ttp_clock_gate u_gate (
    .clk(clk),
    .enable((event_pulse && !full) || clear || rst),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // An event in the cycle of a clearing write is kept, so the counter restarts at one.
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, event_pulse};
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
