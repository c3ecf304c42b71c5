// Sector sum latency

`timescale 1ns/10ps

`ifndef GATED_SUMS
`define GATED_SUMS dut.u_classifier.u_gate.gate_sums
`endif
`ifndef GATED_VALID
`define GATED_VALID dut.u_classifier.u_gate.gate_valid
`endif
`ifndef GATED_BIN
`define GATED_BIN dut.u_classifier.u_gate.gate_bin
`endif

module latency_tb;

  localparam real CORE_HALF = 0.4445;
  localparam int LIMIT = 11;
  localparam int BINS = 24;
  localparam int LAYERS = 16;
  localparam int OCTANTS = 8;
  localparam int SECTORS = 16;
  localparam int SEARCH = 16;

  `include "checks_ports.svh"
  `include "checks_axi.svh"

  logic [47:0] hits [BINS][LAYERS][OCTANTS];
  int count [BINS][OCTANTS][4];
  logic [15:0] expected [BINS][SECTORS];
  int score [OCTANTS];
  int entries [5] = '{0, 1, 4, 16, 17};
  int cycle0 [BINS];
  int loaded [BINS][SECTORS];
  int flagged [BINS];
  int base_bin;
  int edges = 0;
  int errors = 0;
  int seed = 1;

  // Run core_clk, and axi_clk on every other edge
  initial begin
    forever begin
      #(CORE_HALF * 1ns);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(CORE_HALF * 1ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    edges++;

  // Draw the hits of one bin
  // Only even wires are hit, with code 1, so a hit wire never has a hit neighbour and each lookup uses one of
  // the entries written below.
  task automatic draw_bin(input int b);
    for (int layer = 0; layer < LAYERS; layer++)
      for (int octant = 0; octant < OCTANTS; octant++) begin
        hits[b][layer][octant] = '0;
        for (int w = 0; w < 24; w += 2)
          if ($urandom_range(3) == 0)
            hits[b][layer][octant][2 * w +: 2] = 2'd1;
      end
    for (int octant = 0; octant < OCTANTS; octant++)
      for (int sub = 0; sub < 4; sub++) begin
        count[b][octant][sub] = 0;
        for (int layer = 0; layer < LAYERS; layer++)
          for (int w = 6 * sub; w < 6 * sub + 6; w++)
            count[b][octant][sub] += (hits[b][layer][octant][2 * w +: 2] != 0);
      end
  endtask

  // Work out the gated sector sums of one bin
  // Every bin closes with run set and every hodoscope segment set, so sector j is the sum of the last eight bin
  // sums of sub-sectors 2j and 2j+1.
  task automatic expect_bin(input int b);
    for (int j = 0; j < SECTORS; j++) begin
      int sum = 0;
      for (int i = (b > 7 ? b - 7 : 0); i <= b; i++)
        sum += score[j / 2] * (count[i][j / 2][2 * (j % 2)] + count[i][j / 2][2 * (j % 2) + 1]);
      expected[b][j] = 16'(sum);
    end
  endtask

  // Check that a bin moves every sector sum away from the two before it
  function automatic bit distinct(input int b);
    for (int j = 0; j < SECTORS; j++)
      for (int back = 1; back <= 2; back++)
        if (b >= back && expected[b][j] == expected[b - back][j])
          return 1'b0;
    return 1'b1;
  endfunction

  // Record the edge at which the gated sums take each bin
  // The sums are read half a cycle after each edge, so what they show was loaded at the edge before.
  always @(negedge core_clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (cycle0[b] >= 0 && edges - 1 > cycle0[b] && edges - 1 <= cycle0[b] + SEARCH) begin
        for (int j = 0; j < SECTORS; j++)
          if (loaded[b][j] < 0 && `GATED_SUMS[16 * j +: 16] === expected[b][j])
            loaded[b][j] = edges - 1;
        if (flagged[b] < 0 && `GATED_VALID === 1'b1 && `GATED_BIN === 16'(base_bin + b))
          flagged[b] = edges - 1;
      end
    end
  end

  initial begin
    logic [1:0] response;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    base_bin = $urandom_range(60000);
    for (int b = 0; b < BINS; b++) begin
      cycle0[b] = -1;
      flagged[b] = -1;
      for (int j = 0; j < SECTORS; j++)
        loaded[b][j] = -1;
    end
    for (int octant = 0; octant < OCTANTS; octant++)
      score[octant] = (octant % 2) ? -(octant + 2) : octant + 2;

    // Draw bins until each moves every sector
    for (int b = 0; b < BINS; b++) begin
      automatic int tries = 0;
      do begin
        draw_bin(b);
        expect_bin(b);
        tries++;
      end while (!distinct(b) && tries < 1000);
      if (tries == 1000)
        $fatal(1, "latency: FAIL, no bin %0d found that moves every sector", b);
    end
    $display("latency: %0d bins from bin %0d drawn, seed %0d", BINS, base_bin, seed);

    // Reset at the minimum lengths
    {hit_o0_code, hit_o1_code, hit_o2_code, hit_o3_code, hit_o4_code, hit_o5_code, hit_o6_code, hit_o7_code} = '0;
    {hit_valid, hit_layer, hit_bin, hodo_valid, hodo_bin, hodo_word, accept_valid, accept_bin} = '0;
    {s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_araddr, s_axi_arvalid} = '0;
    {s_axi_bready, s_axi_rready, rd_ready} = '1;
    {scan_en, test_mode, scan_in} = '0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (32) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    // Load the tables and set run
    // Entries 0, 1, 16 and 17 (no own hit) score 0, and entry 4 (own hit alone) scores the tile's own value.
    for (int tile = 0; tile < OCTANTS; tile++)
      for (int group = 0; group < 6; group++)
        foreach (entries[e]) begin
          automatic int entry = entries[e];
          axi_write(16'h4000 + 16'({3'(tile), 3'(group), 6'(entry)} << 2), (entry == 4) ? score[tile] & 32'h1f : 0, response);
          if (response !== 2'b00)
            $fatal(1, "latency: FAIL, table write to tile %0d group %0d entry %0d answered %b", tile, group, entry, response);
        end
    axi_write(16'h0000, 32'h1, response);
    if (response !== 2'b00)
      $fatal(1, "latency: FAIL, CTRL write answered %b", response);
    $display("latency: tables of eight tiles loaded, run set");
    repeat (8) @(negedge core_clk);

    // Send the bins back to back with their hodoscope words
    for (int b = 0; b < BINS; b++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        @(negedge core_clk);
        {hit_o7_code, hit_o6_code, hit_o5_code, hit_o4_code, hit_o3_code, hit_o2_code, hit_o1_code, hit_o0_code} =
          {hits[b][layer][7], hits[b][layer][6], hits[b][layer][5], hits[b][layer][4],
           hits[b][layer][3], hits[b][layer][2], hits[b][layer][1], hits[b][layer][0]};
        hit_valid = 1'b1;
        hit_layer = 4'(layer);
        hit_bin = 16'(base_bin + b);
        hodo_valid = (layer == 0);
        hodo_bin = 16'(base_bin + b);
        hodo_word = '1;
        if (layer == LAYERS - 1)
          cycle0[b] = edges;
      end
    end
    @(negedge core_clk);
    hit_valid = 1'b0;
    hodo_valid = 1'b0;
    repeat (SEARCH + 8) @(negedge core_clk);

    // Report each bin and judge the worst
    begin
      automatic int worst = -1;
      automatic int best = 1 << 30;
      automatic string tiles = "";
      int tile_worst [OCTANTS];
      foreach (tile_worst[t])
        tile_worst[t] = -1;
      for (int b = 0; b < BINS; b++) begin
        automatic int latency = -1;
        for (int j = 0; j < SECTORS; j++) begin
          if (loaded[b][j] < 0) begin
            errors++;
            $display("latency: bin %0d sector %0d never took %h within %0d cycles of layer 15", base_bin + b, j, expected[b][j], SEARCH);
          end else begin
            latency = (loaded[b][j] - cycle0[b] > latency) ? loaded[b][j] - cycle0[b] : latency;
            if (loaded[b][j] - cycle0[b] > tile_worst[j / 2])
              tile_worst[j / 2] = loaded[b][j] - cycle0[b];
          end
        end
        if (flagged[b] >= 0 && flagged[b] != cycle0[b] + latency) begin
          errors++;
          $display("latency: bin %0d has its sums at cycle %0d but its valid at cycle %0d", base_bin + b, latency, flagged[b] - cycle0[b]);
        end
        if (flagged[b] < 0) begin
          errors++;
          $display("latency: bin %0d never flagged valid at the gated sums", base_bin + b);
        end
        if (latency > worst)
          worst = latency;
        if (latency < best)
          best = latency;
      end
      foreach (tile_worst[t])
        tiles = {tiles, $sformatf(" %0d", tile_worst[t])};
      $display("latency: worst cycle of each tile, 0 to 7:%s", tiles);
      $display("latency: %0d to %0d cycles over %0d bins, limit %0d", best, worst, BINS, LIMIT);
      if (best != worst) begin
        errors++;
        $display("latency: not fixed");
      end
      if (worst > LIMIT) begin
        errors++;
        $display("latency: %0d cycles is over the limit of %0d", worst, LIMIT);
      end
      if (errors == 0)
        $display("latency: PASS, %0d cycles from the hit input register to the gated sums of all eight tiles", worst);
      else
        $error("latency: FAIL, %0d misses, worst %0d cycles", errors, worst);
    end
    $finish;
  end

endmodule
