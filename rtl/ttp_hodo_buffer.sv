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
  output logic lookup_hit,
  output logic [63:0] lookup_word,
  output logic ev_hodo_missing,
  output logic ev_hodo_dropped
);

  localparam int ENTRIES = 4;
  localparam int REACH = 4;

  logic word_valid;
  logic [15:0] word_bin;
  logic [63:0] word;
  logic gated_any;
  logic [15:0] gated_bin;
  logic [15:0] last_bin;
  logic [15:0] distance;
  logic in_reach;
  logic store;
  logic [ENTRIES-1:0] entry_valid;
  logic [15:0] entry_tag [ENTRIES];
  logic [63:0] entry_word [ENTRIES];
  logic [ENTRIES-1:0] entry_write;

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

  // look up the bin being gated
  assign lookup_hit = entry_valid[lookup_bin[1:0]] && (entry_tag[lookup_bin[1:0]] == lookup_bin);
  assign lookup_word = entry_word[lookup_bin[1:0]];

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

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (lookup_valid && lookup_hit && (lookup_bin[1:0] == 2'(e))) begin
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
