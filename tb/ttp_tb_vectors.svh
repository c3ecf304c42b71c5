// Model vector player

  localparam int STIMULUS_DEPTH = 8192;
  localparam int OPERATION_DEPTH = 4096;
  localparam int PHASE_SETUP = 0;
  localparam int PHASE_TIMED = 1;
  localparam int PHASE_FINAL = 2;

  logic [511:0] stimulus_memory [0:STIMULUS_DEPTH-1];
  logic [127:0] operation_memory [0:OPERATION_DEPTH-1];
  int stimulus_count = 0;
  int stimulus_end = 0;
  int operation_count = 0;

  // Edge of cycle 0 in the current replay
  longint cycle_zero = -1;

  // Read one vector file after checking that it exists
  function automatic bit vector_file_present(input string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Take a count word, failing on unknown or out-of-range values
  function automatic int count_word(input logic [31:0] word, input int limit, input string what);
    if ($isunknown(word) || int'(word) < 0 || int'(word) > limit) begin
      fail($sformatf("vector file %s: bad count word %h", what, word));
      return 0;
    end
    return int'(word);
  endfunction

  bit vectors_loaded = 1'b0;

  task automatic load_vectors(input string run);
    string base;
    string path;
    int errors_before;

    base = {"tests/cases/", run};
    errors_before = error_count;
    vectors_loaded = 1'b0;
    note($sformatf("loading vectors %s_*.hex", base));

    // Read every file
    path = {base, "_stim.hex"};
    if (!vector_file_present(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    $readmemh(path, stimulus_memory);
    path = {base, "_axi.hex"};
    if (!vector_file_present(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    $readmemh(path, operation_memory);
    path = {base, "_dec.hex"};
    if (!vector_file_present(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    $readmemh(path, decision_memory);
    path = {base, "_pkt.hex"};
    if (!vector_file_present(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    $readmemh(path, packet_memory);
    path = {base, "_beat.hex"};
    if (!vector_file_present(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    $readmemh(path, beat_memory);

    // Check the counts
    stimulus_count = count_word(stimulus_memory[0][31:0], STIMULUS_DEPTH - 1, "stim");
    stimulus_end = count_word(stimulus_memory[0][63:32], 1000000, "stim end");
    operation_count = count_word(operation_memory[0][31:0], OPERATION_DEPTH - 1, "axi");
    decision_count = count_word(decision_memory[0][31:0], 1023, "dec");
    packet_count = count_word(packet_memory[0][31:0], 31, "pkt");
    if (count_word(beat_memory[0][31:0], 12351, "beat") != 386 * packet_count)
      fail($sformatf("vector files: %0d beats for %0d packets", beat_memory[0][31:0], packet_count));
    if (stimulus_end < stimulus_count) fail("vector files: stimulus end before its last record");
    for (int i = 1; i <= stimulus_count; i++)
      if ($isunknown(stimulus_memory[i])) fail($sformatf("vector file stim: record %0d unreadable", i - 1));
    for (int i = 1; i <= operation_count; i++)
      if ($isunknown(operation_memory[i])) fail($sformatf("vector file axi: record %0d unreadable", i - 1));
    note($sformatf("vectors: %0d stimulus cycles to cycle %0d, %0d operations, %0d decisions, %0d packets",
                   stimulus_count, stimulus_end, operation_count, decision_count, packet_count));
    vectors_loaded = error_count == errors_before;
  endtask

  // Fields of an operation record
  function automatic int operation_phase(input int index);
    return int'(operation_memory[index + 1][86:85]);
  endfunction

  function automatic bit operation_is_memory(input int index);
    logic [15:0] address;

    address = operation_memory[index + 1][47:32];
    return address >= 16'h4000;
  endfunction

  // Issue one operation and compare its response
  task automatic run_operation(input int index, input longint at_edge = START_NEXT);
    logic [127:0] record;
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    record = operation_memory[index + 1];
    address = record[47:32];
    if (record[84]) begin
      axi_write(address, record[79:48], record[83:80], response, completed, at_edge);
      if (!completed) fail($sformatf("operation %0d: write to %h did not complete", index, address));
      else if (response !== record[121:120])
        fail($sformatf("operation %0d: write to %h bresp %b, expected %b", index, address, response, record[121:120]));
    end else begin
      axi_read(address, data, response, completed, at_edge);
      if (!completed) fail($sformatf("operation %0d: read of %h did not complete", index, address));
      else if (response !== record[121:120])
        fail($sformatf("operation %0d: read of %h rresp %b, expected %b", index, address, response, record[121:120]));
      else if (record[122] && data !== record[119:88])
        fail($sformatf("operation %0d: read of %h rdata %h, expected %h", index, address, data, record[119:88]));
    end
  endtask

  // Setup operations; memory_writes = 0 leaves out tables and weights, which a core reset keeps
  task automatic play_setup(input bit memory_writes = 1'b1);
    int issued;

    issued = 0;
    for (int i = 0; i < operation_count; i++) begin
      if (operation_phase(i) == PHASE_SETUP && (memory_writes || !operation_is_memory(i))) begin
        run_operation(i, START_NOW);
        issued++;
      end
    end
    note($sformatf("setup: %0d operations", issued));
  endtask

  task automatic play_final();
    for (int i = 0; i < operation_count; i++)
      if (operation_phase(i) == PHASE_FINAL) run_operation(i, START_NOW);
    note("final operations done");
  endtask

  // Timed operations of one replay, each handshaking at its own edge
  task automatic play_timed(input int stop_cycle);
    longint cycle;

    for (int i = 0; i < operation_count; i++) begin
      if (operation_phase(i) == PHASE_TIMED) begin
        cycle = longint'(operation_memory[i + 1][31:0]);
        if (stop_cycle < 0 || cycle + 64 < stop_cycle) run_operation(i, cycle_zero + cycle);
      end
    end
  endtask

  // Replay the stimulus from cycle 0; stop_cycle >= 0 returns at that cycle with traffic still driven
  task automatic play_stimulus(input int stop_cycle = -1);
    int last;

    // Start cycle 0 on an axi_clk edge
    wait_cycles(16);
    wait_axi_tick();
    cycle_zero = next_edge;
    decision_index = 0;
    packet_index = 0;
    beat_index = 0;
    throttle_left = 0;
    decision_mode = CHECK_VECTOR;
    readout_mode = CHECK_VECTOR;
    last = stop_cycle >= 0 ? stop_cycle - 1 : stimulus_end;
    note($sformatf("stimulus: cycle 0 at edge %0d, %0d cycles", cycle_zero, last + 1));

    fork
      play_timed(stop_cycle);
      begin
        for (int n = 0; n <= last; n++) begin
          if (n > 0) @(tick);
          if (n < stimulus_count) drive_record(stimulus_memory[n + 1]);
          else drive_idle();
          if (n % 1024 == 0 && n > 0) note($sformatf("stimulus cycle %0d", n));
        end
      end
    join
    if (stop_cycle < 0) begin
      @(tick);
      drive_idle();
    end
  endtask

  // Every expected decision and beat must have been seen
  task automatic check_consumed();
    if (decision_index != decision_count)
      fail($sformatf("%0d of %0d expected decisions seen", decision_index, decision_count));
    if (packet_index != packet_count || beat_index != 386 * packet_count)
      fail($sformatf("%0d of %0d expected packets seen (%0d beats)", packet_index, packet_count, beat_index));
    note($sformatf("consumed %0d decisions and %0d packets", decision_index, packet_index));
  endtask

  // One vector run, as the model generated it
  task automatic play_run(input string run);
    load_vectors(run);
    if (!vectors_loaded) return;
    power_up_reset();
    play_setup();
    play_stimulus();
    play_final();
    check_consumed();
  endtask

  task automatic run_vectors(input string run);
    play_run(run);
    if (run == "workload") begin
      report_throughput();
      if (vectors_loaded) check_old_accept();
    end
  endtask

  // An accept for a whole window that closed long ago is late, whatever its age
  // The accept comes 32 cycles past a multiple of 128 after the close, so an age count that wraps
  // instead of saturating at its 7 bits would take it as fresh.
  task automatic check_old_accept();
    logic [15:0] last_bin;
    logic [31:0] late;
    logic [31:0] taken;
    longint close_edge;

    last_bin = '0;
    close_edge = -1;
    for (int n = 0; n < stimulus_count; n++)
      if (stimulus_memory[n + 1][404] && stimulus_memory[n + 1][403:400] == 4'd15) begin
        last_bin = stimulus_memory[n + 1][399:384];
        close_edge = cycle_zero + n;
      end
    wait_cycles(700);
    read_value(ADDR_ACCEPT_LATE, late);
    read_value(ADDR_ACCEPT_TAKEN, taken);
    do @(tick); while ((next_edge - close_edge) % 128 != 32);
    note($sformatf("accept for bin %h, %0d cycles after its close", last_bin, next_edge - close_edge));
    accept_bin = last_bin;
    accept_valid = 1'b1;
    @(tick);
    accept_valid = 1'b0;
    wait_cycles(40);
    read_expect(ADDR_ACCEPT_LATE, late + 32'h1);
    read_expect(ADDR_ACCEPT_TAKEN, taken);
  endtask

  task automatic report_throughput();
    real cycles_per_bin;

    if (decisions_seen < 2) begin
      fail($sformatf("throughput: only %0d decisions", decisions_seen));
      return;
    end
    cycles_per_bin = real'(last_decision_edge - first_decision_edge) / real'(decisions_seen - 1);
    $display("FIGURE cycles_per_bin %0.3f", cycles_per_bin);
  endtask
