// Hodoscope word buffer

module ttp_hodo_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic hodo_valid,
  input  logic [15:0] hodo_bin,
  input  logic [63:0] hodo_word,
  input  logic lookup_valid,
  input  logic [15:0] lookup_bin,
  input  logic [15:0] ahead_bin,
  output logic [31:0] lookup_pass,
  output logic ev_hodo_missing,
  output logic ev_hodo_dropped
);

  localparam int ENTRIES = 4;
  localparam int REACH = 4;

  logic word_valid;
  logic [15:0] word_bin;
  logic [63:0] word;
  logic lookup_hit;
  logic gated_any;
  logic [15:0] gated_bin;
  logic [15:0] last_bin;
  logic [15:0] distance;
  logic in_reach;
  logic store;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_retire;
  logic [15:0] entry_tag [ENTRIES];
  logic [63:0] entry_word [ENTRIES];
  logic ahead_write;
  logic ahead_kept;
  logic ahead_hit;
  logic [63:0] ahead_word;

  // hodoscope input register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= hodo_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_bin <= hodo_bin;
    word <= hodo_word;
  end

  // look up the bin being gated, one cycle ahead
  // The lookup takes the entries as they will be after this edge, so a word stored
  // at the edge that loads the collection register still gates its bin, and the
  // gate stage starts from registers. The stored entry and the arriving word are
  // compared in parallel, and the reach check only picks one of them.
  assign ahead_write = store && (word_bin[1:0] == ahead_bin[1:0]);
  assign ahead_kept = entry_valid[ahead_bin[1:0]] && !entry_retire[ahead_bin[1:0]] && (entry_tag[ahead_bin[1:0]] == ahead_bin);

  assign ahead_hit = ahead_write ? (word_bin == ahead_bin) : ahead_kept;
  assign ahead_word = ahead_write ? word : entry_word[ahead_bin[1:0]];

  // register the sub-sector gates
  always_ff @(posedge clk) begin
    lookup_hit <= ahead_hit;
    for (int k = 0; k < 32; k++) begin
      lookup_pass[k] <= ahead_hit && (ahead_word[2*k] || ahead_word[2*k+1]);
    end
  end

  // remember the last gated bin
  always_ff @(posedge clk) begin
    if (rst) begin
      gated_any <= 1'b0;
    end else if (lookup_valid) begin
      gated_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      gated_bin <= lookup_bin;
    end
  end

  // check the reach of an arriving word
  // A bin gated in this cycle already counts, so its own word arriving now is dropped.
  assign last_bin = lookup_valid ? lookup_bin : gated_bin;
  assign distance = word_bin - last_bin;
  assign in_reach = !(gated_any || lookup_valid) || ((distance != 16'd0) && (distance <= 16'(REACH)));
  assign store = word_valid && in_reach;

  // write or retire the entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [15:0] tag;
    logic [63:0] stored;

    assign entry_write[e] = store && (word_bin[1:0] == 2'(e));

    assign entry_retire[e] = lookup_valid && lookup_hit && (lookup_bin[1:0] == 2'(e));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (entry_retire[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end

    ttp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= word_bin;
      stored <= word;
    end

    assign entry_tag[e] = tag;
    assign entry_word[e] = stored;
  end

  // count missing and dropped words
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hodo_missing <= 1'b0;
      ev_hodo_dropped <= 1'b0;
    end else begin
      ev_hodo_missing <= lookup_valid && !lookup_hit;
      ev_hodo_dropped <= word_valid && !in_reach;
    end
  end

endmodule
