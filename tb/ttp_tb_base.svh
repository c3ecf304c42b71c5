// Bench clocks, reporting and helpers

  string test_name = "";
  int error_count = 0;
  real period_ns = 0.889;
  longint watchdog_cycles = 400000;

  // Edge bookkeeping: at each tick (falling core_clk) next_edge is the number of the coming
  // rising edge, and axi_next tells whether axi_clk rises with it.
  event tick;
  longint next_edge = 0;
  bit axi_next = 1'b0;

  // Generate both clocks from one loop so that their rising edges coincide exactly
  initial begin : clocks
    longint period_ps;
    longint high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      core_clk = 1'b1;
      axi_clk = (next_edge % 2 == 0);
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      next_edge = next_edge + 1;
      axi_next = (next_edge % 2 == 0);
      -> tick;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Report a mismatch; the message line is printed before $error because some simulators stop there
  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (edge %0d, %0t)", test_name, message, next_edge - 1, $realtime);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", next_edge - 1, message);
  endfunction

  task automatic finish_run();
    repeat (4) @(tick);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin : watchdog
    forever begin
      @(tick);
      if (next_edge > watchdog_cycles) begin
        fail($sformatf("watchdog: run still busy after %0d core cycles", watchdog_cycles));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  // Bench random numbers (xorshift), identical in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    if (random_state == 0) random_state = 1;
    repeat (8) void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Wait for ticks
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(tick);
  endtask

  task automatic wait_axi_tick();
    do @(tick); while (!axi_next);
  endtask

  // Output checker modes
  typedef enum int {CHECK_IGNORE, CHECK_QUIET, CHECK_VECTOR, CHECK_BENCH} check_mode_t;
  check_mode_t decision_mode = CHECK_IGNORE;
  check_mode_t readout_mode = CHECK_IGNORE;

  // Four-state checks start once each reset has been applied
  bit known_core = 1'b0;
  bit known_axi = 1'b0;

  always @(tick) begin : four_state
    #0.001;
    if (known_core && $isunknown({dec_valid, dec_trigger, dec_score, dec_bin, rd_valid, rd_last}))
      fail($sformatf("unknown decision or readout control output: dec_valid %b dec_trigger %b rd_valid %b rd_last %b",
                     dec_valid, dec_trigger, rd_valid, rd_last));
    if (known_axi && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail($sformatf("unknown AXI control output: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  end

  // Reset pins, driven at a tick and held for a whole number of core cycles
  longint core_reset_edge = -1;
  longint core_release_edge = -1;
  longint axi_reset_edge = -1;
  longint axi_release_edge = -1;

  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    core_reset_edge = next_edge;
    repeat (cycles) @(tick);
    core_rst_n = 1'b1;
    core_release_edge = next_edge;
  endtask

  task automatic pulse_axi_reset(input int axi_cycles);
    axi_rst_n = 1'b0;
    axi_reset_edge = next_edge;
    repeat (2 * axi_cycles) @(tick);
    axi_rst_n = 1'b1;
    axi_release_edge = next_edge;
  endtask

  // Apply both resets from power-up, each at its minimum length, starting together
  task automatic power_up_reset();
    decision_mode = CHECK_IGNORE;
    readout_mode = CHECK_IGNORE;
    wait_axi_tick();
    fork
      begin
        pulse_core_reset(CORE_RESET_CYCLES);
        known_core = 1'b1;
      end
      begin
        pulse_axi_reset(AXI_RESET_CYCLES);
        known_axi = 1'b1;
      end
    join
    decision_mode = CHECK_QUIET;
    readout_mode = CHECK_QUIET;
  endtask
