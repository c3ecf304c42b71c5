// Hit history writer and slot table

module ttp_history (
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic layer_valid,
  input  logic [3:0] layer_num,
  input  logic [15:0] layer_bin,
  input  logic [383:0] layer_data,
  input  logic layer_first,
  input  logic close_valid,
  input  logic [4:0] close_slot,
  input  logic close_early,
  input  logic read_request,
  input  logic [7:0] read_address,
  output logic read_grant,
  input  logic [2:0] beat_select,
  output logic [127:0] beat_data,
  output logic [511:0] slot_tag,
  output logic [31:0] slot_written,
  output logic [31:0] slot_closed,
  output logic [31:0] slot_fresh,
  output logic [511:0] slot_mask
);

  localparam int SLOTS = 32;
  localparam logic [6:0] AGE_LIMIT = 7'd64;

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_EVEN,
    HOLD_DUE
  } hold_state_t;

  hold_state_t hold_state;
  logic [383:0] hold_data;
  logic [7:0] hold_address;
  logic hold_load;
  logic hold_clk;
  logic [7:0] layer_address;
  logic pair_write;
  logic flush_write;
  logic alone_write;
  logic write;
  logic [7:0] write_address;
  logic [383:0] write_even;
  logic [383:0] write_odd;
  logic sram_ce;
  logic [7:0] sram_addr;
  logic read_load;
  logic [127:0] column_beat [4];
  logic [15:0] tag [SLOTS];
  logic [15:0] mask [SLOTS];
  logic [6:0] age [SLOTS];
  logic written [SLOTS];
  logic closed [SLOTS];
  logic [15:0] layer_bit;

  // classify this cycle's write
  assign layer_address = {layer_bin[4:0], layer_num[3:1]};
  assign pair_write = layer_valid && layer_num[0] && !layer_first && hold_state == HOLD_EVEN;
  assign flush_write = hold_state == HOLD_DUE || (hold_state == HOLD_EVEN && layer_valid && !pair_write);
  assign alone_write = layer_valid && layer_num[0] && hold_state == HOLD_EMPTY;
  assign write = pair_write || flush_write || alone_write;

  // A layer written alone is copied into both halves, because the other half of
  // the row is don't-care and the copy saves a select per bit.
  assign write_address = alone_write ? layer_address : hold_address;
  assign write_even = alone_write ? layer_data : hold_data;
  assign write_odd = flush_write ? hold_data : layer_data;

  // hold the layer that waits for its partner or its turn
  assign hold_load = layer_valid && !pair_write && !alone_write;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      hold_state <= HOLD_EMPTY;
      hold_address <= '0;
    end else if (hold_load) begin
      hold_state <= layer_num[0] ? HOLD_DUE : HOLD_EVEN;
      hold_address <= layer_address;
    end else if (write) begin
      hold_state <= HOLD_EMPTY;
    end
  end

  ttp_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= layer_data;
  end

  // share the port, writes first
  assign read_grant = read_request && !write;
  assign sram_ce = write || read_request;
  assign sram_addr = write ? write_address : read_address;

  always_ff @(posedge core_clk) begin
    if (rst)
      read_load <= 1'b0;
    else
      read_load <= read_grant;
  end

  // four band columns
  for (genvar c = 0; c < 4; c++) begin : g_column
    ttp_history_column #(
      .COLUMN(c)
    ) u_column (
      .core_clk(core_clk),
      .scan_en(scan_en),
      .sram_ce(sram_ce),
      .sram_we(write),
      .sram_addr(sram_addr),
      .write_data({write_odd[48*(7-c) +: 48], write_odd[48*c +: 48], write_even[48*(7-c) +: 48], write_even[48*c +: 48]}),
      .read_load(read_load),
      .beat_select(beat_select),
      .beat_data(column_beat[c])
    );
  end

  assign beat_data = column_beat[0] | column_beat[1] | column_beat[2] | column_beat[3];

  // slot table
  assign layer_bit = 16'd1 << layer_num;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        tag[s] <= '0;
        mask[s] <= '0;
        written[s] <= 1'b0;
        closed[s] <= 1'b0;
      end else if (layer_valid && layer_first && layer_bin[4:0] == 5'(s)) begin
        tag[s] <= layer_bin;
        mask[s] <= layer_bit;
        written[s] <= 1'b1;
        closed[s] <= 1'b0;
      end else begin
        if (layer_valid && layer_bin[4:0] == 5'(s))
          mask[s] <= mask[s] | layer_bit;
        if (close_valid && close_slot == 5'(s))
          closed[s] <= 1'b1;
      end
    end
  end

  // Age counts edges since the bin's close time. The marker of a close by
  // layer 15 comes one cycle after that time, so it starts at 2, not 1.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst)
        age[s] <= '1;
      else if (close_valid && close_slot == 5'(s))
        age[s] <= close_early ? 7'd1 : 7'd2;
      else if (age[s] != '1)
        age[s] <= age[s] + 7'd1;
    end
  end

  // export the table, with this cycle's close marker bypassed in
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_tag[16*s +: 16] = tag[s];
      slot_mask[16*s +: 16] = mask[s];
      slot_written[s] = written[s];
      slot_closed[s] = closed[s] || (close_valid && close_slot == 5'(s));
      slot_fresh[s] = (closed[s] && age[s] <= AGE_LIMIT) || (close_valid && close_slot == 5'(s));
    end
  end

endmodule
