// Hodoscope arrival window at its edges

  // Words placed at the cycles where the interface moves a word from one outcome to the next.
  // Each entry is {bin index, cycle of that bin}; cycle 0 captures the bin's layer 15.
  localparam int WINDOW_WORDS = 8;
  localparam int WINDOW_BINS = 10;
  int word_bin [WINDOW_WORDS] = '{1, 2, 3, 4, 5, 6, 7, 8};
  int word_cycle [WINDOW_WORDS] = '{6, 7, 8, -20, -3, -57, -30, -58};

  // Bins gated with every gate closed: 0 has no word, 2 and 3 come too late, 8 comes too early,
  // 9 has no word
  function automatic bit window_bin_missing(input int index);
    return index == 0 || index == 2 || index == 3 || index == 8 || index == 9;
  endfunction

  task automatic run_hodoscope();
    logic [15:0] first_bin;
    logic [31:0] threshold;
    logic [31:0] dropped;
    longint start;
    longint edge_number;
    logic [511:0] record;
    bit expected_trigger;

    play_run("hodoscope");
    if (!vectors_loaded) return;

    // Start from a core reset so that every gate decision below follows from this stream alone
    note("hodoscope: words at the edges of the arrival window");
    apply_core_reset();
    play_setup(1'b0);
    read_value(ADDR_THRESHOLD, threshold);
    decision_mode = CHECK_IGNORE;
    logged_count = 0;
    first_bin = 16'h3000;

    // Stream ten bins with normal framing and place the words
    @(tick);
    start = next_edge;
    for (int n = 0; n < 16 * WINDOW_BINS + 48; n++) begin
      edge_number = start + n;
      record = '0;
      if (n < 16 * WINDOW_BINS) begin
        for (int w = 0; w < 12; w++) record[32*w +: 32] = random32();
        record[399:384] = first_bin + 16'(n / 16);
        record[403:400] = 4'(n % 16);
        record[404] = 1'b1;
      end
      for (int i = 0; i < WINDOW_WORDS; i++) begin
        if (edge_number == start + 16 * word_bin[i] + 15 + word_cycle[i]) begin
          record[471:408] = {random32(), random32()} | 64'h1;
          record[487:472] = first_bin + 16'(word_bin[i]);
          record[488] = 1'b1;
        end
      end
      drive_record(record);
      @(tick);
    end
    drive_idle();

    // A bin without a usable word scores 0
    if (logged_count != WINDOW_BINS)
      fail($sformatf("hodoscope window: %0d decisions, expected %0d", logged_count, WINDOW_BINS));
    for (int i = 0; i < logged_count && i < WINDOW_BINS; i++) begin
      expected_trigger = $signed(16'sd0) >= $signed(threshold[15:0]);
      if (logged_bin[i] !== first_bin + 16'(i))
        fail($sformatf("hodoscope window: decision %0d for bin %h, expected bin %h", i, logged_bin[i], first_bin + 16'(i)));
      else if (window_bin_missing(i) && (logged_score[i] !== 16'h0 || logged_trigger[i] !== expected_trigger))
        fail($sformatf("hodoscope window: bin %h gated without a word scored %h trigger %b, expected 0 trigger %b",
                       logged_bin[i], logged_score[i], logged_trigger[i], expected_trigger));
    end

    // Counters: five bins missing, and the words at cycle 8 and cycle -58 dropped. The word at
    // cycle 7 gates no bin, and the interface leaves open whether it also counts as dropped.
    read_expect(ADDR_HODO_MISSING, 32'd5);
    read_value(ADDR_HODO_DROPPED, dropped);
    if (dropped != 32'd2 && dropped != 32'd3)
      fail($sformatf("hodoscope window: HODO_DROPPED %0d, expected 2 (or 3 with the late word)", dropped));
    note($sformatf("hodoscope window: HODO_DROPPED %0d", dropped));
  endtask

  // A word at cycle 6 is written in the cycle in which the lookup for its bin reads the
  // buffer, so it takes the write bypass. A word that opens every gate by its even bits, and
  // one that opens the lower half by its odd bits, must gate exactly as when placed 20 cycles early.
  localparam int LATE_BINS = 4;
  localparam int LATE_LEAD = 24;
  localparam logic [15:0] LATE_FIRST_BIN = 16'h6000;

  task automatic stream_worded_bins(input logic [63:0] word, input int word_cycle,
                                    output logic [15:0] scores [LATE_BINS]);
    logic [511:0] record;
    logic [31:0] control;
    bit found;

    apply_core_reset();
    play_setup(1'b0);
    read_value(ADDR_CTRL, control);
    write_expect(ADDR_CTRL, control | 32'h1);
    decision_mode = CHECK_IGNORE;
    logged_count = 0;
    @(tick);
    for (int n = -LATE_LEAD; n < 16 * LATE_BINS + 48; n++) begin
      record = '0;
      if (n >= 0 && n < 16 * LATE_BINS) begin
        record[383:0] = gap_codes[n / 16][n % 16];
        record[399:384] = LATE_FIRST_BIN + 16'(n / 16);
        record[403:400] = 4'(n % 16);
        record[404] = 1'b1;
      end
      for (int k = 0; k < LATE_BINS; k++) begin
        if (n == 16 * k + 15 + word_cycle) begin
          record[471:408] = word;
          record[487:472] = LATE_FIRST_BIN + 16'(k);
          record[488] = 1'b1;
        end
      end
      drive_record(record);
      @(tick);
    end
    drive_idle();

    for (int k = 0; k < LATE_BINS; k++) begin
      found = 1'b0;
      scores[k] = 'x;
      for (int i = 0; i < logged_count; i++) begin
        if (logged_bin[i] === LATE_FIRST_BIN + 16'(k)) begin
          scores[k] = logged_score[i];
          found = 1'b1;
        end
      end
      if (!found) fail($sformatf("last word in time: no decision for bin %h", LATE_FIRST_BIN + 16'(k)));
    end
  endtask

  task automatic check_last_word_in_time();
    logic [63:0] words [2];
    logic [15:0] early [2][LATE_BINS];
    logic [15:0] late [LATE_BINS];
    bit differs;

    note("hodoscope: even and odd gate bits in the last word in time");
    for (int n = 0; n < GAP_AFTER; n++) begin
      for (int layer = 0; layer < 16; layer++) gap_codes[n][layer] = sparse_layer();
    end
    words[0] = 64'h5555_5555_5555_5555;
    words[1] = 64'h0000_0000_AAAA_AAAA;
    for (int p = 0; p < 2; p++) begin
      stream_worded_bins(words[p], -20, early[p]);
      stream_worded_bins(words[p], 6, late);
      note($sformatf("word %h: scores %h %h %h %h", words[p], early[p][0], early[p][1], early[p][2], early[p][3]));
      for (int k = 0; k < LATE_BINS; k++) begin
        if (late[k] !== early[p][k])
          fail($sformatf("word %h at cycle 6 for bin %0d: score %h, %h with the word at cycle -20",
                         words[p], k, late[k], early[p][k]));
      end
    end

    // Closing the upper half of the gates must change some score, or the comparison proves nothing
    differs = 1'b0;
    for (int k = 0; k < LATE_BINS; k++) begin
      if (early[0][k] !== early[1][k]) differs = 1'b1;
    end
    if (!differs) fail("last word in time: closing half of the gates changes no score");
  endtask
