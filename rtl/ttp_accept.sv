// Accept register and checks

module ttp_accept (
  input  logic core_clk,
  input  logic rst,
  input  logic accept_valid,
  input  logic [15:0] accept_bin,
  input  logic [511:0] slot_tag,
  input  logic [31:0] slot_written,
  input  logic [31:0] slot_closed,
  input  logic [31:0] slot_fresh,
  input  logic [511:0] slot_mask,
  input  logic readout_busy,
  output logic take,
  output logic [15:0] take_bin,
  output logic [15:0] take_sequence,
  output logic [7:0] take_incomplete,
  output logic ev_accept_taken,
  output logic ev_accept_busy,
  output logic ev_accept_incomplete,
  output logic ev_accept_late
);

  logic request;
  logic [15:0] request_bin;
  logic [15:0] window_bin [8];
  logic [4:0] window_slot [8];
  logic [7:0] present;
  logic [7:0] partial;
  logic busy;
  logic complete;
  logic fresh;

  // register the port
  always_ff @(posedge core_clk) begin
    if (rst) begin
      request <= 1'b0;
      request_bin <= '0;
    end else begin
      request <= accept_valid;
      request_bin <= accept_bin;
    end
  end

  // look up bins b-7 to b
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window_bin[i] = request_bin - 16'd7 + 16'(i);
      window_slot[i] = window_bin[i][4:0];
      present[i] = slot_written[window_slot[i]] && slot_closed[window_slot[i]] && slot_tag[16*window_slot[i] +: 16] == window_bin[i];
      partial[i] = slot_mask[16*window_slot[i] +: 16] != 16'hffff;
    end
  end

  // A take still in flight to the reader counts as busy, because the reader
  // raises its own busy one edge later.
  assign busy = readout_busy || take;
  assign complete = &present;
  assign fresh = slot_fresh[request_bin[4:0]];

  // first failing check counts
  always_ff @(posedge core_clk) begin
    if (rst) begin
      take <= 1'b0;
      ev_accept_busy <= 1'b0;
      ev_accept_incomplete <= 1'b0;
      ev_accept_late <= 1'b0;
    end else begin
      take <= request && !busy && complete && fresh;
      ev_accept_busy <= request && busy;
      ev_accept_incomplete <= request && !busy && !complete;
      ev_accept_late <= request && !busy && complete && !fresh;
    end
  end

  assign ev_accept_taken = take;

  // packet fields
  always_ff @(posedge core_clk) begin
    if (rst) begin
      take_bin <= '0;
      take_incomplete <= '0;
      take_sequence <= '0;
    end else if (request && !busy && complete && fresh) begin
      take_bin <= request_bin;
      take_incomplete <= partial;
      take_sequence <= take_sequence + 16'd1;
    end
  end

endmodule
