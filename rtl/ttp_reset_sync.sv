// Reset synchronizer

module ttp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [2:0] stage;

  // shift the raw pin through three flops
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // hold the reset off in test mode so scan capture does not depend on the pin
  assign rst = !stage[2] && !test_mode;

endmodule
