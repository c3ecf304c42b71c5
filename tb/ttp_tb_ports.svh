// Trigger port drivers and output checkers

  // Expected decisions and readout, loaded from the model's vectors
  logic [63:0] decision_memory [0:1023];
  logic [63:0] packet_memory [0:31];
  logic [255:0] beat_memory [0:12351];
  int decision_count = 0;
  int packet_count = 0;
  int decision_index = 0;
  int packet_index = 0;
  int beat_index = 0;

  // Decision timing for the throughput figure
  longint first_decision_edge = -1;
  longint last_decision_edge = -1;
  int decisions_seen = 0;

  // Drive one stimulus record: hits, hodoscope word and accept
  task automatic drive_record(input logic [511:0] record);
    for (int o = 0; o < 8; o++) hit_code[o] = record[48*o +: 48];
    hit_bin = record[399:384];
    hit_layer = record[403:400];
    hit_valid = record[404];
    hodo_word = record[471:408];
    hodo_bin = record[487:472];
    hodo_valid = record[488];
    accept_bin = record[507:492];
    accept_valid = record[508];
  endtask

  task automatic drive_idle();
    drive_record('0);
  endtask

  // Drive random traffic on every trigger input for one cycle
  task automatic drive_random_record();
    logic [511:0] record;

    for (int w = 0; w < 16; w++) record[32*w +: 32] = random32();
    record[404] = random32() % 4 != 0;
    record[488] = random32() % 8 == 0;
    record[508] = random32() % 16 == 0;
    drive_record(record);
  endtask

  // Decision latency: a bin's decision comes 30 edges after the edge that carries its close marker,
  // when the classifier queue is empty. Bins are framed here from the hit inputs as driven.
  localparam int DECISION_LATENCY = 30;
  localparam int CLOSE_DEPTH = 64;

  logic [15:0] close_bin_number [CLOSE_DEPTH];
  longint close_decision_edge [CLOSE_DEPTH];
  bit close_timed [CLOSE_DEPTH];
  int close_head = 0;
  int close_tail = 0;
  bit frame_open = 1'b0;
  bit frame_layer15 = 1'b0;
  logic [15:0] frame_bin = '0;
  logic [3:0] frame_layer = '0;
  longint marker_edges [3];

  function automatic void clear_framing();
    close_head = 0;
    close_tail = 0;
    frame_open = 1'b0;
    frame_layer15 = 1'b0;
    for (int i = 0; i < 3; i++) marker_edges[i] = -1000;
  endfunction

  initial clear_framing();

  always @(tick) begin : framing_tracker
    bit marker;
    bit follows;
    logic [15:0] closing_bin;

    #0.001;
    if (!core_rst_n) begin
      clear_framing();
    end else begin
      // Close by layer 15 in the previous cycle, or by a layer that does not follow
      follows = hit_valid && frame_open && hit_layer == frame_layer + 4'd1 && hit_bin == frame_bin;
      marker = frame_layer15 || (hit_valid && frame_open && !follows);
      closing_bin = frame_bin;
      frame_layer15 = 1'b0;
      if (marker) begin
        close_bin_number[close_tail % CLOSE_DEPTH] = closing_bin;
        close_decision_edge[close_tail % CLOSE_DEPTH] = next_edge + DECISION_LATENCY;
        close_timed[close_tail % CLOSE_DEPTH] = next_edge - marker_edges[0] >= 16 &&
                                                 next_edge - marker_edges[1] >= 32 &&
                                                 next_edge - marker_edges[2] >= 48;
        marker_edges[2] = marker_edges[1];
        marker_edges[1] = marker_edges[0];
        marker_edges[0] = next_edge;
        close_tail++;
        if (close_tail - close_head > CLOSE_DEPTH) close_head = close_tail - CLOSE_DEPTH;
      end
      if (hit_valid) begin
        frame_open = hit_layer != 4'd15;
        frame_layer15 = hit_layer == 4'd15;
        frame_bin = hit_bin;
        frame_layer = hit_layer;
      end
    end
  end

  // Match a decision with the oldest closed bin of its number; skipped bins made no decision
  function automatic void check_decision_time(input logic [15:0] bin, input longint edge_number);
    while (close_head < close_tail && close_bin_number[close_head % CLOSE_DEPTH] != bin) close_head++;
    if (close_head == close_tail) begin
      fail($sformatf("decision for bin %h at edge %0d matches no closed bin", bin, edge_number));
      return;
    end
    if (close_timed[close_head % CLOSE_DEPTH] && close_decision_edge[close_head % CLOSE_DEPTH] != edge_number)
      fail($sformatf("decision for bin %h at edge %0d, expected at edge %0d", bin, edge_number,
                     close_decision_edge[close_head % CLOSE_DEPTH]));
    close_head++;
  endfunction

  // Every decision is logged for the bench's own cases
  localparam int LOG_DEPTH = 32;
  logic [15:0] logged_bin [LOG_DEPTH];
  logic [15:0] logged_score [LOG_DEPTH];
  logic logged_trigger [LOG_DEPTH];
  longint logged_edge [LOG_DEPTH];
  int logged_count = 0;

  // Decisions
  always @(tick) begin : decision_checker
    logic [63:0] expected;

    #0.001;
    if (dec_valid === 1'b1 && logged_count < LOG_DEPTH) begin
      logged_bin[logged_count] = dec_bin;
      logged_score[logged_count] = dec_score;
      logged_trigger[logged_count] = dec_trigger;
      logged_edge[logged_count] = next_edge - 1;
      logged_count++;
    end
    if (known_core && dec_valid === 1'b0 && (dec_trigger !== 1'b0 || dec_score !== '0 || dec_bin !== '0))
      fail($sformatf("dec_* not zero while dec_valid is 0: trigger %b score %h bin %h", dec_trigger, dec_score, dec_bin));
    if (dec_valid === 1'b1) begin
      case (decision_mode)
        CHECK_QUIET: fail($sformatf("unexpected decision for bin %h", dec_bin));
        CHECK_VECTOR: begin
          if (decision_index >= decision_count) begin
            fail($sformatf("extra decision: bin %h score %h trigger %b", dec_bin, dec_score, dec_trigger));
          end else begin
            expected = decision_memory[decision_index + 1];
            if (dec_bin !== expected[15:0] || dec_score !== expected[31:16] || dec_trigger !== expected[32])
              fail($sformatf("decision %0d: bin %h score %h trigger %b, expected bin %h score %h trigger %b",
                             decision_index, dec_bin, dec_score, dec_trigger, expected[15:0], expected[31:16], expected[32]));
            decision_index++;
          end
          if ($test$plusargs("trace")) note($sformatf("decision bin %h score %h", dec_bin, dec_score));
          check_decision_time(dec_bin, next_edge - 1);
          if (first_decision_edge < 0) first_decision_edge = next_edge - 1;
          last_decision_edge = next_edge - 1;
          decisions_seen++;
        end
        default: ;
      endcase
    end
  end

  // Receiver throttle, loaded after a beat that a packet names
  int throttle_left = 0;
  bit random_rd_ready = 1'b0;

  // Layers as driven at the hit pins, kept by bin number for the packets that the bench builds
  // itself. The ring is twice as deep as the history, so a row is still here when its beat
  // arrives at the receiver.
  logic [383:0] driven_codes [64][16];
  logic [15:0] driven_bin [64];
  logic [15:0] driven_mask [64];

  always @(tick) begin : hit_recorder
    logic [5:0] slot;

    #0.001;
    if (hit_valid === 1'b1) begin
      slot = hit_bin[5:0];
      if (driven_bin[slot] !== hit_bin || hit_layer == 4'd0) begin
        driven_bin[slot] = hit_bin;
        driven_mask[slot] = '0;
      end
      driven_mask[slot][hit_layer] = 1'b1;
      driven_codes[slot][hit_layer] = {hit_code[7], hit_code[6], hit_code[5], hit_code[4],
                                       hit_code[3], hit_code[2], hit_code[1], hit_code[0]};
    end
  end

  // Packets expected by the bench's own cases, each with the edge from which its header is valid
  localparam int BENCH_PACKETS = 40;
  logic [15:0] bench_packet_bin [BENCH_PACKETS];
  logic [15:0] bench_packet_sequence [BENCH_PACKETS];
  longint bench_packet_edge [BENCH_PACKETS];
  int bench_packet_stall_after [BENCH_PACKETS];
  int bench_packet_stall [BENCH_PACKETS];
  int bench_packets_expected = 0;
  int bench_packets_seen = 0;
  int bench_beat = 0;
  bit bench_header_valid = 1'b0;
  bit bench_valid_low = 1'b0;

  function automatic void clear_bench_packets();
    bench_packets_expected = 0;
    bench_packets_seen = 0;
    bench_beat = 0;
    bench_header_valid = 1'b0;
    bench_valid_low = 1'b0;
  endfunction

  function automatic void expect_bench_packet(input logic [15:0] bin, input logic [15:0] sequence_number,
                                              input longint header_edge, input int stall_after = 0,
                                              input int stall_cycles = 0);
    if (bench_packets_expected >= BENCH_PACKETS) begin
      fail("too many bench packets expected");
      return;
    end
    bench_packet_bin[bench_packets_expected] = bin;
    bench_packet_sequence[bench_packets_expected] = sequence_number;
    bench_packet_edge[bench_packets_expected] = header_edge;
    bench_packet_stall_after[bench_packets_expected] = stall_after;
    bench_packet_stall[bench_packets_expected] = stall_cycles;
    bench_packets_expected++;
  endfunction

  // Build beat k of a bench packet from the driven layers
  function automatic logic [127:0] bench_packet_beat(input int packet, input int beat);
    logic [15:0] newest;
    logic [15:0] bin;
    logic [7:0] incomplete;
    int data;
    int layer;

    newest = bench_packet_bin[packet];
    if (beat == 0) return {96'd0, bench_packet_sequence[packet], newest};
    if (beat == 385) begin
      for (int i = 0; i < 8; i++) begin
        bin = newest - 16'd7 + 16'(i);
        incomplete[i] = driven_bin[bin[5:0]] !== bin || driven_mask[bin[5:0]] !== 16'hFFFF;
      end
      return {103'd0, incomplete, 1'b0, newest};
    end
    data = beat - 1;
    bin = newest - 16'd7 + 16'(data / 48);
    layer = (data % 48) / 3;
    if (driven_bin[bin[5:0]] !== bin || driven_mask[bin[5:0]][layer] !== 1'b1) return '0;
    return driven_codes[bin[5:0]][layer][128 * (data % 3) +: 128];
  endfunction

  // Header from edge t + 4, then one beat a cycle with at most one-cycle gaps while rd_ready stays 1
  function automatic void check_bench_timing();
    int packet;

    packet = bench_packets_seen;
    if (packet >= bench_packets_expected) return;
    if (bench_beat == 0 && !bench_header_valid) begin
      if (rd_valid === 1'b1) begin
        bench_header_valid = 1'b1;
        bench_valid_low = 1'b0;
        if (next_edge - 1 != bench_packet_edge[packet])
          fail($sformatf("bench packet %0d for bin %h: header valid from edge %0d, expected %0d",
                         packet, bench_packet_bin[packet], next_edge - 1, bench_packet_edge[packet]));
      end else if (next_edge - 1 > bench_packet_edge[packet]) begin
        fail($sformatf("bench packet %0d for bin %h: no header by edge %0d", packet, bench_packet_bin[packet],
                       bench_packet_edge[packet]));
        bench_header_valid = 1'b1;
      end
      return;
    end
    if (bench_packet_stall[packet] == 0 && rd_valid !== 1'b1) begin
      if (bench_valid_low)
        fail($sformatf("bench packet %0d: rd_valid low for two cycles after beat %0d with rd_ready held at 1",
                       packet, bench_beat));
      bench_valid_low = 1'b1;
    end else begin
      bench_valid_low = 1'b0;
    end
  endfunction

  function automatic void check_bench_beat();
    int packet;
    logic [127:0] expected;

    packet = bench_packets_seen;
    if (packet >= bench_packets_expected) begin
      fail($sformatf("extra readout beat: rd_data %h", rd_data));
      return;
    end
    expected = bench_packet_beat(packet, bench_beat);
    if (rd_data !== expected)
      fail($sformatf("bench packet %0d for bin %h beat %0d: rd_data %h, expected %h",
                     packet, bench_packet_bin[packet], bench_beat, rd_data, expected));
    if (rd_last !== (bench_beat == 385))
      fail($sformatf("bench packet %0d beat %0d: rd_last %b", packet, bench_beat, rd_last));
    if (bench_beat + 1 == bench_packet_stall_after[packet] && bench_packet_stall[packet] != 0)
      throttle_left = bench_packet_stall[packet];
    bench_beat++;
    if (bench_beat == 386) begin
      bench_beat = 0;
      bench_header_valid = 1'b0;
      bench_packets_seen++;
    end
  endfunction

  // Readout receiver: drives rd_ready with the packet's throttle and checks every beat
  always @(tick) begin : readout_receiver
    static logic previous_stall = 1'b0;
    static logic [127:0] previous_data = '0;
    static logic previous_last = 1'b0;
    logic [63:0] packet;
    logic [255:0] expected;
    int beat;

    // Ready for the coming edge
    if (throttle_left > 0) begin
      rd_ready = 1'b0;
      throttle_left--;
    end else if (random_rd_ready) begin
      rd_ready = random32() % 4 != 0;
    end else begin
      rd_ready = 1'b1;
    end

    #0.001;
    if (readout_mode == CHECK_IGNORE || !known_core) begin
      previous_stall = 1'b0;
    end else begin
      // Stream rule: data and last hold while the receiver stalls
      if (previous_stall && (rd_valid !== 1'b1 || rd_data !== previous_data || rd_last !== previous_last))
        fail("rd_valid dropped or rd_data/rd_last changed while rd_ready was low");
      previous_stall = rd_valid === 1'b1 && !rd_ready;
      previous_data = rd_data;
      previous_last = rd_last;

      if (readout_mode == CHECK_BENCH) check_bench_timing();
      if (rd_valid === 1'b1 && rd_ready) begin
        if (readout_mode == CHECK_QUIET) begin
          fail("unexpected readout beat");
        end else if (readout_mode == CHECK_BENCH) begin
          check_bench_beat();
        end else if (packet_index >= packet_count) begin
          fail($sformatf("extra readout beat (packet %0d, only %0d expected)", packet_index, packet_count));
        end else begin
          beat = beat_index % 386;
          expected = beat_memory[beat_index + 1];
          if (((rd_data ^ expected[127:0]) & expected[255:128]) !== '0)
            fail($sformatf("packet %0d beat %0d: rd_data %h, expected %h (mask %h)",
                           packet_index, beat, rd_data, expected[127:0], expected[255:128]));
          if (rd_last !== (beat == 385))
            fail($sformatf("packet %0d beat %0d: rd_last %b", packet_index, beat, rd_last));
          packet = packet_memory[packet_index + 1];
          if (beat + 1 == int'(packet[31:16]) && packet[63:32] != 0) throttle_left = int'(packet[63:32]);
          beat_index++;
          if (beat == 385) packet_index++;
        end
      end
    end
  end
