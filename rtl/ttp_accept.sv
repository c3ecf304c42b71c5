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
  logic check_request;
  logic [15:0] check_bin;
  logic check_busy;
  logic [7:0] check_present;
  logic [7:0] check_partial;
  logic check_fresh;
  logic [15:0] sequence_count;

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

  // register the lookups
  // Every check reads the slot table in the cycle after the accept is sampled, so
  // the age limit stays at 64 edges, and only the decision waits for the next
  // stage. A take in this cycle counts as busy, because the reader raises its own
  // busy one edge later.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      check_request <= 1'b0;
    end else begin
      check_request <= request;
    end
  end

  always_ff @(posedge core_clk) begin
    check_bin <= request_bin;
    check_busy <= readout_busy || take;
    check_present <= present;
    check_partial <= partial;
    check_fresh <= slot_fresh[request_bin[4:0]];
  end

  // decide, first failing check counts
  assign take = check_request && !check_busy && (&check_present) && check_fresh;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ev_accept_busy <= 1'b0;
      ev_accept_incomplete <= 1'b0;
      ev_accept_late <= 1'b0;
    end else begin
      ev_accept_busy <= check_request && check_busy;
      ev_accept_incomplete <= check_request && !check_busy && !(&check_present);
      ev_accept_late <= check_request && !check_busy && (&check_present) && !check_fresh;
    end
  end

  assign ev_accept_taken = take;

  // packet fields
  always_ff @(posedge core_clk) begin
    if (rst) begin
      sequence_count <= '0;
    end else if (take) begin
      sequence_count <= sequence_count + 16'd1;
    end
  end

  assign take_bin = check_bin;
  assign take_incomplete = check_partial;
  assign take_sequence = sequence_count + 16'd1;

endmodule
