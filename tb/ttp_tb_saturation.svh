// Score and counter limits

  // Every wire of every layer carries code 3, so each lookup reads entry 63, and the bench sets
  // that entry alone. Weights of one value fill a bank.
  localparam logic [5:0] ALL_HIT_ENTRY = 6'd63;
  localparam logic [2:0] LIMIT_BANK_HIGH = 3'd4;
  localparam logic [2:0] LIMIT_BANK_LOW = 3'd5;
  localparam logic [2:0] LIMIT_BANK_INVERT = 3'd6;
  localparam int LIMIT_BINS = 3;
  localparam logic [15:0] LIMIT_FIRST_BIN = 16'h2200;

  // A bin closes in every cycle, for long enough that every flooded counter passes 65,535. Passes
  // start at least 16 cycles apart, so at most one bin in 16 (and one more) is classified, and
  // CLASS_DROPPED passes it too.
  localparam int FLOOD_CYCLES = 72000;
  localparam logic [15:0] FLOOD_FIRST_BIN = 16'h0400;

  task automatic write_uniform_bank(input logic [2:0] bank, input logic [7:0] hidden_weight,
                                    input logic [7:0] output_weight);
    for (int row = 0; row < 13; row++) begin
      for (int w = 0; w < 4; w++) begin
        if (row < 12) write_expect(weight_address(bank, 4'(row), 2'(w)), {4{hidden_weight}});
        else write_expect(weight_address(bank, 4'(row), 2'(w)), w < 3 ? {4{output_weight}} : 32'h0);
      end
    end
  endtask

  task automatic set_all_hit_score(input logic [4:0] score);
    for (int tile = 0; tile < 8; tile++) begin
      for (int group = 0; group < LAYER_GROUPS; group++)
        write_expect(table_address(3'(tile), 3'(group), ALL_HIT_ENTRY), 32'(score));
    end
  endtask

  // Stream bins with every wire hit and every gate open, from a core reset, and check each decision
  task automatic check_limit_case(input logic [2:0] bank, input logic [15:0] threshold,
                                  input logic [15:0] expected_score, input bit expected_trigger);
    logic [511:0] record;
    longint start;

    apply_core_reset();
    write_expect(ADDR_THRESHOLD, 32'(threshold));
    write_expect(ADDR_CTRL, 32'h1 | (32'(bank) << 4));
    decision_mode = CHECK_IGNORE;
    logged_count = 0;
    @(tick);
    start = next_edge;
    for (int n = 0; n < 16 * LIMIT_BINS; n++) begin
      record = '0;
      record[383:0] = '1;
      record[399:384] = LIMIT_FIRST_BIN + 16'(n / 16);
      record[403:400] = 4'(n % 16);
      record[404] = 1'b1;
      if (n % 16 == 0) begin
        record[471:408] = '1;
        record[487:472] = LIMIT_FIRST_BIN + 16'(n / 16);
        record[488] = 1'b1;
      end
      drive_record(record);
      @(tick);
    end
    drive_idle();
    wait_cycles(48);

    if (logged_count != LIMIT_BINS)
      fail($sformatf("limits, bank %0d: %0d decisions, expected %0d", bank, logged_count, LIMIT_BINS));
    for (int i = 0; i < logged_count && i < LIMIT_BINS; i++) begin
      if (logged_bin[i] !== LIMIT_FIRST_BIN + 16'(i) || logged_score[i] !== expected_score ||
          logged_trigger[i] !== expected_trigger)
        fail($sformatf("limits, bank %0d threshold %h: decision for bin %h score %h trigger %b, expected bin %h score %h trigger %b",
                       bank, threshold, logged_bin[i], logged_score[i], logged_trigger[i],
                       LIMIT_FIRST_BIN + 16'(i), expected_score, expected_trigger));
      if (logged_edge[i] != start + 16 * i + 15 + 31)
        fail($sformatf("limits: decision for bin %h at edge %0d, expected edge 31 of the bin (%0d)",
                       logged_bin[i], logged_edge[i], start + 16 * i + 15 + 31));
    end
    note($sformatf("limits: bank %0d threshold %h scored %h trigger %b", bank, threshold,
                   logged_score[0], logged_trigger[0]));
  endtask

  // Each sub-sector sums 96 lookups a bin: 1,440 at +15 and -1,536 at -16, inside the 12-bit bin
  // sum and, over eight bins, the 15-bit window. Every sector then saturates to 127 or -128.
  task automatic check_score_limits();
    note("limits: score saturation and the threshold at both ends");
    write_uniform_bank(LIMIT_BANK_HIGH, 8'sd127, 8'sd127);
    write_uniform_bank(LIMIT_BANK_LOW, 8'sd127, -8'sd128);
    write_uniform_bank(LIMIT_BANK_INVERT, -8'sd128, 8'sd127);

    // Sectors at 127: a = 258,064, o = +193,548 or -195,072
    set_all_hit_score(5'd15);
    check_limit_case(LIMIT_BANK_HIGH, 16'h0000, 16'h7FFF, 1'b1);
    check_limit_case(LIMIT_BANK_LOW, 16'h0000, 16'h8000, 1'b0);
    check_limit_case(LIMIT_BANK_LOW, 16'h8000, 16'h8000, 1'b1);

    // Sectors at -128: a = 262,144 with negative hidden weights, and below 0 (ReLU) without
    set_all_hit_score(5'h10);
    check_limit_case(LIMIT_BANK_INVERT, 16'h7FFF, 16'h7FFF, 1'b1);
    check_limit_case(LIMIT_BANK_HIGH, 16'h0001, 16'h0000, 1'b0);
  endtask

  // Flood every cycle with a layer that does not follow, a hodoscope word out of reach and an
  // accept for a bin not in the history
  task automatic check_counter_limits();
    logic [511:0] record;
    logic [15:0] bin;

    note($sformatf("limits: %0d cycles of events on five counters", FLOOD_CYCLES));
    apply_core_reset();
    @(tick);
    for (int n = 0; n < FLOOD_CYCLES; n++) begin
      bin = FLOOD_FIRST_BIN + 16'(n);
      record = '0;
      record[399:384] = bin;
      record[404] = 1'b1;
      record[487:472] = bin + 16'h8000;
      record[488] = 1'b1;
      record[507:492] = bin + 16'h4000;
      record[508] = 1'b1;
      drive_record(record);
      @(tick);
      if (n % 16384 == 0 && n > 0) note($sformatf("limits: flood cycle %0d", n));
    end
    drive_idle();
    wait_cycles(64);

    // Saturated counters hold at 65535, and the others saw nothing
    read_expect(ADDR_FRAMING_ERRORS, 32'hFFFF);
    read_expect(ADDR_HODO_MISSING, 32'hFFFF);
    read_expect(ADDR_HODO_DROPPED, 32'hFFFF);
    read_expect(ADDR_CLASS_DROPPED, 32'hFFFF);
    read_expect(ADDR_ACCEPT_INCOMPLETE, 32'hFFFF);
    read_expect(ADDR_ACCEPT_TAKEN, 32'h0);
    read_expect(ADDR_ACCEPT_BUSY, 32'h0);
    read_expect(ADDR_ACCEPT_LATE, 32'h0);
    read_expect(ADDR_READOUT_OVERRUNS, 32'h0);

    // A write clears a saturated counter
    write_expect(ADDR_ACCEPT_INCOMPLETE, 32'h0);
    read_expect(ADDR_ACCEPT_INCOMPLETE, 32'h0);
    read_expect(ADDR_HODO_DROPPED, 32'hFFFF);
  endtask

  task automatic run_saturation();
    power_up_reset();
    check_score_limits();
    check_counter_limits();
  endtask
