// Reset and configuration runs

  // Weight row 15 is never read by the classifier, so these runs may write it in any bank
  localparam logic [2:0] SPARE_BANK = 3'd7;
  localparam logic [3:0] SPARE_ROW = 4'd15;

  function automatic logic [15:0] weight_address(input logic [2:0] bank, input logic [3:0] row, input logic [1:0] word);
    return 16'h8000 + {7'b0, bank, row, word, 2'b00};
  endfunction

  function automatic logic [15:0] table_address(input logic [2:0] tile, input logic [2:0] group, input logic [5:0] entry);
    return 16'h4000 + {2'b0, tile, group, entry, 2'b00};
  endfunction

  // Background bins of random hits keep the classifier passes, and so the weight slots, busy
  bit background_hits = 1'b0;
  logic [15:0] background_bin = 16'h0100;
  logic [3:0] background_layer = '0;

  always @(tick) begin : background_traffic
    logic [511:0] record;

    if (background_hits) begin
      for (int w = 0; w < 12; w++) record[32*w +: 32] = random32();
      record[511:384] = '0;
      record[399:384] = background_bin;
      record[403:400] = background_layer;
      record[404] = 1'b1;
      drive_record(record);
      background_layer = background_layer + 4'd1;
      if (background_layer == 4'd0) background_bin = background_bin + 16'd1;
    end
  end

  // Core reset with the output checkers held off while it takes hold
  task automatic apply_core_reset(input bit random_traffic = 1'b0);
    decision_mode = CHECK_IGNORE;
    readout_mode = CHECK_IGNORE;
    throttle_left = 0;
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        for (int n = 0; n < CORE_RESET_CYCLES; n++) begin
          if (random_traffic) drive_random_record();
          if (n == 8) begin
            decision_mode = CHECK_QUIET;
            readout_mode = CHECK_QUIET;
          end
          @(tick);
        end
        drive_idle();
      end
    join
  endtask

  // Settings and counters after a core reset
  task automatic check_cleared_registers(input bit check_threshold = 1'b1);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_SHIFT_IN, 32'h0);
    read_expect(ADDR_SHIFT_HID, 32'h0);
    read_expect(ADDR_SHIFT_OUT, 32'h0);
    if (check_threshold) read_expect(ADDR_THRESHOLD, 32'h0);
    read_expect(ADDR_INFO, LAYER_GROUPS, 32'hFFFF_FFFF);
    for (int c = 0; c < COUNTERS; c++) read_expect(ADDR_COUNTERS + 16'(4 * c), 32'h0);
  endtask

  // Write a known word to each word of the spare weight row
  logic [31:0] spare_row [4];

  task automatic write_spare_row(input logic [2:0] bank);
    for (int w = 0; w < 4; w++) begin
      spare_row[w] = random32();
      write_expect(weight_address(bank, SPARE_ROW, 2'(w)), spare_row[w]);
    end
  endtask

  // Accesses placed around a reset edge
  localparam int KIND_REGISTER_WRITE = 0;
  localparam int KIND_WEIGHT_READ = 1;
  localparam int KIND_WEIGHT_WRITE = 2;
  localparam int KIND_TABLE_READ = 3;
  localparam int ACCESS_KINDS = 4;

  // A table entry with a known value, for reads cut by a reset
  logic [4:0] probe_entry;

  function automatic logic [15:0] access_address(input int kind);
    case (kind)
      KIND_REGISTER_WRITE: return ADDR_THRESHOLD;
      KIND_TABLE_READ: return table_address(3'd2, 3'd1, 6'd17);
      default: return weight_address(SPARE_BANK, SPARE_ROW, 2'd3);
    endcase
  endfunction

  function automatic bit access_is_read(input int kind);
    return kind == KIND_WEIGHT_READ || kind == KIND_TABLE_READ;
  endfunction

  function automatic int last_offset(input int kind);
    case (kind)
      KIND_REGISTER_WRITE: return 8;
      KIND_TABLE_READ: return 16;
      default: return 22;
    endcase
  endfunction

  // Keep the loaded entry where a replay of the vectors follows
  task automatic write_probe_entry(input bit keep);
    logic [31:0] data;

    if (keep) begin
      read_value(access_address(KIND_TABLE_READ), data);
      probe_entry = data[4:0];
    end else begin
      probe_entry = 5'(random32());
      write_expect(access_address(KIND_TABLE_READ), 32'(probe_entry));
    end
  endtask

  // Core reset falling offset core cycles after the access is presented
  task automatic core_reset_across_access(input int kind, input int offset);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    logic [15:0] address;

    value = kind == KIND_REGISTER_WRITE ? (random32() & 32'hFFFF) | 32'h1 : random32();
    address = access_address(kind);
    wait_axi_tick();
    fork
      begin
        wait_cycles(4);
        if (access_is_read(kind)) axi_read(address, data, response, completed, START_NOW);
        else axi_write(address, value, 4'hF, response, completed, START_NOW);
      end
      begin
        wait_cycles(4 + offset);
        apply_core_reset();
      end
    join
    wait_cycles(8);

    note($sformatf("core reset %0d cycles after access kind %0d: response %b, handshake edge %0d, reset edges %0d to %0d",
                   offset, kind, response, access_is_read(kind) ? last_read_edge : last_write_edge,
                   core_reset_edge, core_release_edge));

    // The access is answered once, with OKAY or SLVERR, and an access taken after the reset is OKAY
    if (!completed) begin
      fail($sformatf("kind %0d offset %0d: access across a core reset was never answered", kind, offset));
      return;
    end
    if (response !== RESP_OKAY && response !== RESP_SLVERR)
      fail($sformatf("kind %0d offset %0d: response %b", kind, offset, response));
    if (response === RESP_SLVERR &&
        ((access_is_read(kind) ? last_read_edge : last_write_edge) > core_release_edge + 2))
      fail($sformatf("kind %0d offset %0d: SLVERR for an access taken after the reset", kind, offset));

    // No replay: the outcome is seen at once and again later
    case (kind)
      KIND_REGISTER_WRITE: begin
        if (last_write_edge > core_release_edge + 2) read_expect(ADDR_THRESHOLD, value);
        else read_expect(ADDR_THRESHOLD, 32'h0);
        wait_cycles(40);
        if (last_write_edge > core_release_edge + 2) read_expect(ADDR_THRESHOLD, value);
        else read_expect(ADDR_THRESHOLD, 32'h0);
      end
      KIND_WEIGHT_READ: begin
        if (response === RESP_OKAY && data !== spare_row[3])
          fail($sformatf("offset %0d: weight read across a core reset returned %h, expected %h", offset, data, spare_row[3]));
        read_expect(address, spare_row[3]);
      end
      KIND_TABLE_READ: begin
        if (response === RESP_OKAY && data !== 32'(probe_entry))
          fail($sformatf("offset %0d: table read across a core reset returned %h, expected %h", offset, data, probe_entry));
        read_expect(address, 32'(probe_entry));
      end
      default: begin
        read_value(address, data);
        if (response === RESP_OKAY && data !== value)
          fail($sformatf("offset %0d: weight write answered OKAY across a core reset, row holds %h, expected %h",
                         offset, data, value));
        if (data !== value && data !== spare_row[3])
          fail($sformatf("offset %0d: weight row holds %h, neither old %h nor new %h", offset, data, spare_row[3], value));
        wait_cycles(40);
        read_expect(address, data);
        write_spare_row(SPARE_BANK);
      end
    endcase
  endtask

  // AXI reset falling offset core cycles after the access is presented
  task automatic axi_reset_across_access(input int kind, input int offset);
    logic [31:0] value;
    logic [31:0] after_value;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [1:0] response;
    bit completed;
    logic [15:0] address;

    value = random32() & 32'hFFFF;
    after_value = (value ^ 32'h5A5A) & 32'hFFFF;
    address = access_address(kind);
    wait_axi_tick();
    fork
      begin
        wait_cycles(4);
        if (access_is_read(kind)) axi_read(address, data, response, completed, START_NOW);
        else axi_write(address, value, 4'hF, response, completed, START_NOW);
      end
      begin
        wait_cycles(4 + offset);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join

    note($sformatf("AXI reset %0d cycles after access kind %0d: %s", offset, kind,
                   completed ? $sformatf("answered %b before the reset", response) : "dropped"));

    // Access in the first axi_clk cycle after the reset ends
    case (kind)
      KIND_REGISTER_WRITE: begin
        write_expect(ADDR_THRESHOLD, after_value, RESP_OKAY, 4'hF, START_NOW);
        read_expect(ADDR_THRESHOLD, after_value);
        wait_cycles(40);
        read_expect(ADDR_THRESHOLD, after_value);
      end
      KIND_WEIGHT_READ: begin
        read_expect(ADDR_INFO, LAYER_GROUPS, 32'hFFFF_FFFF, RESP_OKAY, START_NOW);
        if (completed && response === RESP_OKAY && data !== spare_row[3])
          fail($sformatf("offset %0d: weight read across an AXI reset returned %h, expected %h", offset, data, spare_row[3]));
      end
      KIND_TABLE_READ: begin
        read_expect(ADDR_INFO, LAYER_GROUPS, 32'hFFFF_FFFF, RESP_OKAY, START_NOW);
        if (completed && response === RESP_OKAY && data !== 32'(probe_entry))
          fail($sformatf("offset %0d: table read across an AXI reset returned %h, expected %h", offset, data, probe_entry));
        read_expect(address, 32'(probe_entry));
      end
      default: begin
        axi_read(address, first_data, response, completed, START_NOW);
        if (!completed || response !== RESP_OKAY) fail($sformatf("offset %0d: read after AXI reset failed", offset));
        if (first_data !== value && first_data !== spare_row[3])
          fail($sformatf("offset %0d: weight row holds %h, neither old %h nor new %h", offset, first_data, spare_row[3], value));
        wait_cycles(40);
        read_expect(address, first_data);
        write_spare_row(SPARE_BANK);
      end
    endcase
  endtask

  // Configuration run: the model's vectors, then an access straight after each reset
  task automatic run_config();
    play_run("config");
    if (!vectors_loaded) return;

    note("config: access in the first cycle after a core reset");
    fork
      apply_core_reset();
      begin
        wait_cycles(CORE_RESET_CYCLES);
        write_expect(ADDR_THRESHOLD, 32'h0000_1234, RESP_OKAY, 4'hF, START_NOW);
      end
    join

    // The synchronized reset ends 3 edges after the pin is sampled high, and the slave raises its
    // ready at the next axi_clk edge, so the waiting write is taken by edge 6 after the release.
    note($sformatf("config: write taken %0d edges after the core reset pin was sampled high",
                   last_write_edge - core_release_edge));
    if (last_write_edge > core_release_edge + 6)
      fail($sformatf("write waiting at the end of a core reset taken %0d edges after the release, expected 6 at most",
                     last_write_edge - core_release_edge));
    read_expect(ADDR_THRESHOLD, 32'h0000_1234);
    check_cleared_registers(1'b0);

    // The AXI reset leaves the slave after 3 axi_clk edges that sample the pin high, the slave
    // sees the valid at the next one and the handshake follows at the one after
    note("config: access in the first cycle after an AXI reset");
    pulse_axi_reset(AXI_RESET_CYCLES);
    read_expect(ADDR_THRESHOLD, 32'h0000_1234, 32'hFFFF_FFFF, RESP_OKAY, START_NOW);
    note($sformatf("config: read taken %0d edges after the AXI reset pin was sampled high",
                   last_read_edge - axi_release_edge));
    if (last_read_edge > axi_release_edge + 8 + axi_release_edge % 2)
      fail($sformatf("read waiting at the end of an AXI reset taken %0d edges after the release, expected %0d at most",
                     last_read_edge - axi_release_edge, 8 + axi_release_edge % 2));

    // Refused accesses change nothing and read 0
    write_expect(ADDR_INFO, 32'h7, RESP_OKAY);
    read_expect(ADDR_INFO, LAYER_GROUPS);
    write_expect(16'h0018, 32'hFFFF_FFFF, RESP_SLVERR);
    read_expect(16'h0018, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    read_expect(16'h0124, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    read_expect(16'h8800, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    read_expect(16'hFFFC, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    for (int group = LAYER_GROUPS; group < 8; group++) begin
      write_expect(table_address(3'd5, 3'(group), 6'd9), 32'h1F, RESP_SLVERR);
      read_expect(table_address(3'd5, 3'(group), 6'd9), 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    end
    read_expect(ADDR_THRESHOLD, 32'h0000_1234);
    check_byte_strobes();
    check_every_table_entry();
  endtask

  // Byte strobes: CTRL, the shifts and table entries follow byte 0 alone, THRESHOLD and the
  // weight staging register each byte
  task automatic check_byte_strobes();
    logic [15:0] settings [4];
    logic [31:0] old_value [4];
    logic [31:0] staged [4];
    logic [31:0] entry;

    note("config: byte strobes");
    settings = '{ADDR_CTRL, ADDR_SHIFT_IN, ADDR_SHIFT_HID, ADDR_SHIFT_OUT};
    old_value = '{32'h0000_0050, 32'h0000_0005, 32'h0000_0011, 32'h0000_000A};
    for (int i = 0; i < 4; i++) begin
      write_expect(settings[i], old_value[i]);
      write_expect(settings[i], 32'hFFFF_FFFF, RESP_OKAY, 4'hE);
      read_expect(settings[i], old_value[i]);
      write_expect(settings[i], 32'h0);
    end

    write_expect(ADDR_THRESHOLD, 32'hFFFF_ABCD, RESP_OKAY, 4'h1);
    read_expect(ADDR_THRESHOLD, 32'h0000_12CD);
    write_expect(ADDR_THRESHOLD, 32'hFFFF_56EF, RESP_OKAY, 4'hA);
    read_expect(ADDR_THRESHOLD, 32'h0000_56CD);
    write_expect(ADDR_THRESHOLD, 32'h0000_0000, RESP_OKAY, 4'h0);
    read_expect(ADDR_THRESHOLD, 32'h0000_56CD);
    write_expect(ADDR_THRESHOLD, 32'h0000_1234);

    read_value(table_address(3'd6, 3'd2, 6'd41), entry);
    write_expect(table_address(3'd6, 3'd2, 6'd41), ~entry, RESP_OKAY, 4'hE);
    read_expect(table_address(3'd6, 3'd2, 6'd41), entry, 32'h1F);

    // Partial words in the staging register, then the whole row through word 3
    for (int w = 0; w < 4; w++) begin
      staged[w] = random32();
      write_expect(weight_address(SPARE_BANK, SPARE_ROW, 2'(w)), staged[w]);
    end
    for (int w = 0; w < 4; w++) begin
      logic [31:0] value;
      logic [3:0] strobe;

      value = random32();
      strobe = 4'(w) ^ 4'b0101;
      for (int b = 0; b < 4; b++) if (strobe[b]) staged[w][8*b +: 8] = value[8*b +: 8];
      write_expect(weight_address(SPARE_BANK, SPARE_ROW, 2'(w)), value, RESP_OKAY, strobe);
    end
    for (int w = 0; w < 4; w++) read_expect(weight_address(SPARE_BANK, SPARE_ROW, 2'(w)), staged[w]);
  endtask

  // Write every table entry of every tile, then read each back
  // All writes go first, so a write that also lands on a second entry shows in that entry's
  // read-back. One pass writes the entries upwards and one downwards, since a stray write is
  // hidden when the entry it hits is written after it.
  task automatic check_every_table_entry();
    logic [4:0] written [8][LAYER_GROUPS][64];
    int entry;

    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("config: every table entry written and read back, pass %0d", pass));
      for (int tile = 0; tile < 8; tile++) begin
        for (int group = 0; group < LAYER_GROUPS; group++) begin
          for (int step = 0; step < 64; step++) begin
            entry = pass == 0 ? step : 63 - step;
            written[tile][group][entry] = random32() & 5'h1F;
            write_expect(table_address(3'(tile), 3'(group), 6'(entry)), 32'(written[tile][group][entry]));
          end
        end
      end
      for (int tile = 0; tile < 8; tile++) begin
        for (int group = 0; group < LAYER_GROUPS; group++) begin
          for (int step = 0; step < 64; step++) begin
            read_expect(table_address(3'(tile), 3'(group), 6'(step)), 32'(written[tile][group][step]), 32'h1F);
          end
        end
      end
    end
  endtask

  // Core reset run
  task automatic run_core_reset();
    int stop;
    logic [1:0] response;
    bit completed;
    longint write_edge;
    logic [15:0] last_bin;

    load_vectors("workload");
    if (!vectors_loaded) return;
    power_up_reset();
    play_setup();

    // Reset in mid-traffic, with a write in flight and random traffic while it lasts
    stop = random_range(stimulus_end / 4, 3 * stimulus_end / 4);
    play_stimulus(stop);
    note($sformatf("core reset at stimulus cycle %0d", stop));
    write_edge = -1;
    fork
      begin
        axi_write(ADDR_SHIFT_OUT, 32'h1F, 4'hF, response, completed);
        write_edge = last_write_edge;
        if (!completed || (response !== RESP_OKAY && response !== RESP_SLVERR))
          fail("write across the mid-traffic core reset not answered once");
      end
      begin
        // Keep the workload going for a few cycles around the write
        int lead;

        lead = random_range(0, 6);
        for (int n = 0; n < lead; n++) begin
          @(tick);
          if (stop + n < stimulus_count) drive_record(stimulus_memory[stop + n + 1]);
        end
        @(tick);
        apply_core_reset(1'b1);
        read_expect(ADDR_INFO, LAYER_GROUPS, 32'hFFFF_FFFF, RESP_OKAY, START_NOW);
      end
    join
    wait_cycles(16);
    read_expect(ADDR_SHIFT_OUT, write_edge > core_release_edge + 2 ? 32'h1F : 32'h0);
    write_expect(ADDR_SHIFT_OUT, 32'h0);
    check_cleared_registers();

    // An accept for a bin written before the reset finds no written slot
    last_bin = '0;
    for (int n = 0; n < stop && n < stimulus_count; n++)
      if (stimulus_memory[n + 1][404] && stimulus_memory[n + 1][403:400] == 4'd15) last_bin = stimulus_memory[n + 1][399:384];
    note($sformatf("accept for bin %h after the core reset", last_bin));
    @(tick);
    accept_bin = last_bin;
    accept_valid = 1'b1;
    @(tick);
    accept_valid = 1'b0;
    wait_cycles(40);
    read_expect(ADDR_ACCEPT_INCOMPLETE, 32'h1);
    read_expect(ADDR_ACCEPT_TAKEN, 32'h0);
    read_expect(ADDR_ACCEPT_LATE, 32'h0);
    write_expect(ADDR_ACCEPT_INCOMPLETE, 32'h0);

    // Every cycle of a crossing transfer, with bins streaming so that weight accesses wait for slots
    write_spare_row(SPARE_BANK);
    write_probe_entry(1'b1);
    background_hits = 1'b1;
    axi_random_ready = 1'b1;
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      note($sformatf("core reset across access kind %0d", kind));
      for (int offset = -4; offset <= last_offset(kind); offset++)
        core_reset_across_access(kind, offset);
    end
    background_hits = 1'b0;
    axi_random_ready = 1'b0;
    @(tick);
    drive_idle();

    // Clear what the background bins left in the trigger path
    wait_cycles(64);
    apply_core_reset();

    // Tables and weights survive: replay the workload with the settings alone
    note("replay after core reset");
    play_setup(1'b0);
    play_stimulus();
    play_final();
    check_consumed();
  endtask

  // AXI reset run
  task automatic run_axi_reset();
    int gap_start;
    int gap_length;
    int previous;
    longint cycle;
    int pulse_cycle;

    load_vectors("workload");
    if (!vectors_loaded) return;
    power_up_reset();

    // Every cycle of a crossing transfer, with bins streaming so that weight accesses wait for slots
    write_spare_row(SPARE_BANK);
    write_probe_entry(1'b0);
    background_hits = 1'b1;
    axi_random_ready = 1'b1;
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      note($sformatf("AXI reset across access kind %0d", kind));
      for (int offset = -4; offset <= last_offset(kind); offset++)
        axi_reset_across_access(kind, offset);
    end
    background_hits = 1'b0;
    axi_random_ready = 1'b0;
    @(tick);
    drive_idle();

    // Clear what the background bins left in the trigger path
    wait_cycles(64);
    apply_core_reset();

    // Find the longest stretch of the stimulus free of timed operations
    previous = 0;
    gap_start = 0;
    gap_length = 0;
    for (int i = 0; i < operation_count; i++) begin
      if (operation_phase(i) == PHASE_TIMED) begin
        cycle = longint'(operation_memory[i + 1][31:0]);
        if (int'(cycle) - previous > gap_length) begin
          gap_start = previous;
          gap_length = int'(cycle) - previous;
        end
        previous = int'(cycle);
      end
    end
    if (stimulus_end - previous > gap_length) begin
      gap_start = previous;
      gap_length = stimulus_end - previous;
    end
    if (gap_length < 200) begin
      fail($sformatf("workload vectors leave no gap of 200 cycles for an AXI reset (longest %0d)", gap_length));
      return;
    end

    // Mid-traffic reset: the trigger must not notice it
    play_setup();
    pulse_cycle = gap_start + 60 + random_range(0, gap_length - 160);
    note($sformatf("AXI reset at stimulus cycle %0d", pulse_cycle));
    fork
      play_stimulus();
      begin
        logic [31:0] data;
        logic [1:0] response;
        bit completed;

        while (cycle_zero < 0 || next_edge < cycle_zero + pulse_cycle) @(tick);
        fork
          axi_read(weight_address(SPARE_BANK, SPARE_ROW, 2'd0), data, response, completed, START_NOW);
          begin
            wait_cycles(random_range(1, 8));
            pulse_axi_reset(AXI_RESET_CYCLES);
          end
        join
        read_expect(ADDR_INFO, LAYER_GROUPS, 32'hFFFF_FFFF, RESP_OKAY, START_NOW);
      end
    join
    play_final();
    check_consumed();
  endtask

  // Both resets run
  task automatic run_both_resets();
    int stop;
    int offset;

    load_vectors("workload");
    if (!vectors_loaded) return;

    // Power-up from an unknown state, with accesses waiting at each reset's end
    note("both resets from power-up");
    wait_axi_tick();
    fork
      begin
        pulse_core_reset(CORE_RESET_CYCLES);
        known_core = 1'b1;
        decision_mode = CHECK_QUIET;
        readout_mode = CHECK_QUIET;
      end
      begin
        pulse_axi_reset(AXI_RESET_CYCLES);
        known_axi = 1'b1;
        write_expect(ADDR_THRESHOLD, 32'h0000_0321, RESP_OKAY, 4'hF, START_NOW);
      end
    join
    read_expect(ADDR_THRESHOLD, 32'h0000_0321);
    check_cleared_registers(1'b0);

    // Scan shift with random data, then both resets again
    // Outputs mean nothing in shift, so the checks rest until the resets have acted
    note("scan shift, then both resets");
    decision_mode = CHECK_IGNORE;
    readout_mode = CHECK_IGNORE;
    known_core = 1'b0;
    known_axi = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int n = 0; n < 64; n++) begin
      scan_in = {random32(), random32()};
      drive_random_record();
      @(tick);
    end
    drive_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    wait_axi_tick();
    fork
      begin
        apply_core_reset();
        known_core = 1'b1;
      end
      begin
        pulse_axi_reset(AXI_RESET_CYCLES);
        known_axi = 1'b1;
      end
    join

    // A write and a read that meet: the write goes first after reset and after a read
    fork
      write_expect(ADDR_THRESHOLD, 32'h0000_0654);
      read_expect(ADDR_THRESHOLD, 32'h0000_0654);
    join
    fork
      write_expect(ADDR_THRESHOLD, 32'h0000_0655);
      read_expect(ADDR_THRESHOLD, 32'h0000_0655);
    join

    // After a write the read goes first
    write_expect(ADDR_SHIFT_IN, 32'h3);
    fork
      write_expect(ADDR_THRESHOLD, 32'h0000_0656);
      read_expect(ADDR_THRESHOLD, 32'h0000_0655);
    join
    write_expect(ADDR_THRESHOLD, 32'h0);
    write_expect(ADDR_SHIFT_IN, 32'h0);
    check_cleared_registers();

    // Random start state: stop the workload anywhere, reset both with a random skew
    play_setup();
    stop = random_range(stimulus_end / 4, 3 * stimulus_end / 4);
    play_stimulus(stop);
    offset = random_range(-8, 8);
    note($sformatf("both resets at stimulus cycle %0d, AXI reset %0d cycles after core reset", stop, offset));
    fork
      begin
        if (offset < 0) wait_cycles(-offset);
        apply_core_reset(1'b1);
      end
      begin
        if (offset > 0) wait_cycles(offset);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join
    check_cleared_registers();

    // Replay with the settings alone
    note("replay after both resets");
    play_setup(1'b0);
    play_stimulus();
    play_final();
    check_consumed();
  endtask

  // Run cleared for fewer bins than the window holds
  // The closes taken while run is 0 must clear each window and its history, so the bins
  // after the gap score as if they followed a core reset. The reference scores come from
  // the same bins streamed straight after a core reset.
  // The bins before the gap fill the whole window history. A gap of one bin matters apart from
  // longer ones, because a history slot that the first close fails to clear can be cleared by the
  // second.
  localparam int GAP_BEFORE = 8;
  localparam int GAP_LONGEST = 2;
  localparam int GAP_AFTER = 8;
  localparam logic [15:0] GAP_FIRST_BIN = 16'h5000;

  // The probe bank makes the score the plain sum of six sector inputs, each through a pair of
  // hidden units of weight +1 and -1, so that a change of one window by a few counts shows.
  // Hidden pair m takes sectors m, m+6 and m+12, and the hodoscope word opens one of these at a
  // time, so three passes see every sector.
  localparam logic [2:0] PROBE_BANK = 3'd3;
  localparam logic [3:0] PROBE_SHIFT_IN = 4'd3;
  localparam int PROBE_PASSES = 3;

  logic [383:0] gap_codes [GAP_AFTER][16];

  task automatic write_probe_bank();
    logic [7:0] row [16];

    for (int r = 0; r < 13; r++) begin
      for (int j = 0; j < 16; j++) begin
        if (r < 12) row[j] = j % 6 == r / 2 ? (r % 2 == 0 ? 8'h01 : 8'hFF) : 8'h00;
        else row[j] = j < 12 ? (j % 2 == 0 ? 8'h01 : 8'hFF) : 8'h00;
      end
      for (int w = 0; w < 4; w++)
        write_expect(weight_address(PROBE_BANK, 4'(r), 2'(w)), {row[4*w+3], row[4*w+2], row[4*w+1], row[4*w]});
    end
  endtask

  task automatic write_probe_settings(input bit run);
    write_expect(ADDR_SHIFT_IN, 32'(PROBE_SHIFT_IN));
    write_expect(ADDR_SHIFT_HID, 32'h0);
    write_expect(ADDR_SHIFT_OUT, 32'h0);
    write_expect(ADDR_THRESHOLD, 32'h0);
    write_expect(ADDR_CTRL, 32'(run) | (32'(PROBE_BANK) << 4));
  endtask

  // Gates of the sectors that pass p opens: sector j passes by word bits 4j to 4j+3
  function automatic logic [63:0] probe_word(input int pass);
    logic [63:0] word;

    word = '0;
    for (int j = 0; j < 16; j++) if (j / 6 == pass) word[4*j +: 4] = 4'hF;
    return word;
  endfunction

  // Hit about one wire in eight, as the workload does, so that the sums stay clear of saturation
  function automatic logic [383:0] sparse_layer();
    logic [31:0] draw;
    logic [383:0] codes;

    codes = '0;
    for (int w = 0; w < 192; w++) begin
      draw = random32();
      if (draw[2:0] == 3'd0) codes[2*w +: 2] = draw[4:3] == 2'd0 ? 2'd1 : draw[4:3];
    end
    return codes;
  endfunction

  // Stream one bin with its hodoscope word; index < 0 takes fresh random hits
  task automatic stream_open_bin(input logic [15:0] bin, input int index, input logic [63:0] word = '1);
    logic [511:0] record;

    for (int layer = 0; layer < 16; layer++) begin
      record = '0;
      if (index >= 0) begin
        record[383:0] = gap_codes[index][layer];
      end else begin
        record[383:0] = sparse_layer();
      end
      record[399:384] = bin;
      record[403:400] = 4'(layer);
      record[404] = 1'b1;
      if (layer == 0) begin
        record[471:408] = word;
        record[487:472] = bin;
        record[488] = 1'b1;
      end
      drive_record(record);
      @(tick);
    end
    drive_idle();
  endtask

  task automatic gap_scores(input int gap_bins, input logic [63:0] word, output logic [15:0] scores [GAP_AFTER]);
    logic [15:0] bin;
    bit found;

    apply_core_reset();
    write_probe_settings(1'b1);
    decision_mode = CHECK_IGNORE;
    logged_count = 0;
    bin = GAP_FIRST_BIN;

    // Stream bins with run set, then bins with run cleared
    if (gap_bins > 0) begin
      for (int n = 0; n < GAP_BEFORE; n++) begin
        stream_open_bin(bin, -1, word);
        bin++;
      end
      wait_cycles(48);
      write_expect(ADDR_CTRL, 32'(PROBE_BANK) << 4);
      for (int n = 0; n < gap_bins; n++) begin
        stream_open_bin(bin, -1, word);
        bin++;
      end
      wait_cycles(48);
      write_expect(ADDR_CTRL, 32'h1 | (32'(PROBE_BANK) << 4));
    end
    bin = GAP_FIRST_BIN + 16'(GAP_BEFORE + GAP_LONGEST);

    // Stream the compared bins
    for (int n = 0; n < GAP_AFTER; n++) begin
      stream_open_bin(bin + 16'(n), n, word);
    end
    wait_cycles(64);

    // Pick out their decisions
    for (int n = 0; n < GAP_AFTER; n++) begin
      found = 1'b0;
      scores[n] = 'x;
      for (int i = 0; i < logged_count; i++) begin
        if (logged_bin[i] === bin + 16'(n)) begin
          scores[n] = logged_score[i];
          found = 1'b1;
        end
      end
      if (!found) fail($sformatf("run gap of %0d bins: no decision for bin %h", gap_bins, bin + 16'(n)));
    end
  endtask

  task automatic run_gap();
    logic [15:0] reference [GAP_AFTER];
    logic [15:0] after_gap [GAP_AFTER];
    bit varied;

    note($sformatf("run gap: up to %0d bins with run cleared after %0d bins", GAP_LONGEST, GAP_BEFORE));
    write_probe_bank();
    for (int n = 0; n < GAP_AFTER; n++) begin
      for (int layer = 0; layer < 16; layer++) gap_codes[n][layer] = sparse_layer();
    end
    for (int pass = 0; pass < PROBE_PASSES; pass++) begin
      gap_scores(0, probe_word(pass), reference);
      note($sformatf("run gap, sectors from %0d: reference scores %h %h %h %h %h %h %h %h", 6 * pass,
                     reference[0], reference[1], reference[2], reference[3],
                     reference[4], reference[5], reference[6], reference[7]));

      // Equal scores everywhere would prove nothing about the windows
      varied = 1'b0;
      for (int n = 1; n < GAP_AFTER; n++) begin
        if (reference[n] !== reference[0]) varied = 1'b1;
      end
      if (!varied) fail($sformatf("run gap: every reference score is %h", reference[0]));

      for (int gap_bins = 1; gap_bins <= GAP_LONGEST; gap_bins++) begin
        gap_scores(gap_bins, probe_word(pass), after_gap);
        for (int n = 0; n < GAP_AFTER; n++) begin
          if (after_gap[n] !== reference[n])
            fail($sformatf("run gap of %0d bins, sectors from %0d: bin %0d after the gap scored %h, %h after a core reset",
                           gap_bins, 6 * pass, n, after_gap[n], reference[n]));
        end
      end
    end
    note("run gap done");
  endtask
