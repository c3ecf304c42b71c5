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
