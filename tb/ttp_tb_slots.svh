// Accepts against every history slot

  // Taken accepts come every SLOT_SPACING bins. The spacing is odd, so the newest bins of the 32
  // packets fall in all 32 slots, and it leaves each packet time to drain before the next accept.
  localparam int SLOT_PACKETS = 32;
  localparam int SLOT_SPACING = 27;

  // An age of 160 edges is 32 past 128, where a 7-bit age count that wraps instead of
  // saturating would read as fresh again
  localparam int SLOT_LATE_AGE = 160;
  localparam int SLOT_TRAILER_STALL = 8;
  localparam logic [15:0] SLOT_FIRST_BIN = 16'hFE80;

  // Bin index (from the first bin of the stream) of the newest bin of taken packet k
  function automatic int slot_taken_index(input int k);
    return 7 + SLOT_SPACING * k;
  endfunction

  task automatic run_slots();
    int late_first;
    int bin_count;
    int cycles;
    int index;
    int sequence_number;
    longint start;
    logic [511:0] record;
    logic [15:0] bin;

    // Let the core leave reset before the first layer, so that every layer is written
    power_up_reset();
    wait_cycles(16);
    readout_mode = CHECK_BENCH;
    clear_bench_packets();

    // Late accepts go to 32 bins in a row once the last packet has drained
    late_first = slot_taken_index(SLOT_PACKETS - 1) + SLOT_SPACING;
    bin_count = late_first + SLOT_PACKETS;
    cycles = 16 * bin_count + SLOT_LATE_AGE + 16;
    note($sformatf("slots: %0d bins from %h, %0d packets, then %0d late accepts", bin_count, SLOT_FIRST_BIN,
                   SLOT_PACKETS, SLOT_PACKETS));

    // Stream the bins and place the accepts
    sequence_number = 0;
    @(tick);
    start = next_edge;
    for (int n = 0; n < cycles; n++) begin
      record = '0;
      if (n < 16 * bin_count) begin
        for (int w = 0; w < 12; w++) record[32*w +: 32] = random32();
        record[399:384] = SLOT_FIRST_BIN + 16'(n / 16);
        record[403:400] = 4'(n % 16);
        record[404] = 1'b1;
      end

      // With layer 15 the newest bin is not closed yet, and with its close marker it is
      for (int k = 0; k < SLOT_PACKETS; k++) begin
        index = slot_taken_index(k);
        bin = SLOT_FIRST_BIN + 16'(index);
        if (n == 16 * index + 15 || n == 16 * index + 16) begin
          record[507:492] = bin;
          record[508] = 1'b1;
        end
        if (n == 16 * index + 16) begin
          sequence_number++;

          // Stop the receiver after beat 381, so the last three data beats fill the output buffer
          // and the trailer waits for room
          if (k == 3)
            expect_bench_packet(bin, 16'(sequence_number), start + n + 4, 382, SLOT_TRAILER_STALL);
          else
            expect_bench_packet(bin, 16'(sequence_number), start + n + 4);
        end
      end

      // An accept long after its close is late, whatever the age counter of its slot did meanwhile
      for (int i = 0; i < SLOT_PACKETS; i++) begin
        index = late_first + i;
        if (n == 16 * index + 15 + SLOT_LATE_AGE) begin
          record[507:492] = SLOT_FIRST_BIN + 16'(index);
          record[508] = 1'b1;
        end
      end

      drive_record(record);
      @(tick);
      if (n % 4096 == 0 && n > 0) note($sformatf("slots: cycle %0d, %0d packets received", n, bench_packets_seen));
    end
    drive_idle();
    wait_cycles(64);

    // Every accept counted once by its cause
    if (bench_packets_seen != SLOT_PACKETS || bench_beat != 0)
      fail($sformatf("slots: %0d of %0d packets received", bench_packets_seen, SLOT_PACKETS));
    read_expect(ADDR_ACCEPT_TAKEN, 32'(SLOT_PACKETS));
    read_expect(ADDR_ACCEPT_BUSY, 32'h0);
    read_expect(ADDR_ACCEPT_INCOMPLETE, 32'(SLOT_PACKETS));
    read_expect(ADDR_ACCEPT_LATE, 32'(SLOT_PACKETS));
    read_expect(ADDR_READOUT_OVERRUNS, 32'h0);
    note("slots done");
  endtask
