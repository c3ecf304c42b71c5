// Trigger decision register

module ttp_decision (
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic result_valid,
  input  logic signed [19:0] result_sum,
  input  logic [4:0] result_shift_out,
  input  logic [15:0] result_threshold,
  input  logic [15:0] result_bin,
  input  logic result_run,
  output logic dec_valid,
  output logic dec_trigger,
  output logic [15:0] dec_score,
  output logic [15:0] dec_bin
);

  logic signed [19:0] shifted;
  logic signed [15:0] score;
  logic issue;

  // shift and saturate the score
  assign shifted = result_sum >>> result_shift_out;
  assign score = (shifted > 20'sd32767) ? 16'sh7fff : (shifted < -20'sd32768) ? 16'sh8000 : shifted[15:0];

  // issue only for bins that closed while running
  assign issue = result_valid && result_run && run;

  always_ff @(posedge clk) begin
    if (rst || !issue) begin
      dec_valid <= 1'b0;
      dec_trigger <= 1'b0;
      dec_score <= '0;
      dec_bin <= '0;
    end else begin
      dec_valid <= 1'b1;
      dec_trigger <= (score >= signed'(result_threshold));
      dec_score <= score;
      dec_bin <= result_bin;
    end
  end

endmodule
