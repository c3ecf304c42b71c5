// Scan chain flush

`timescale 1ns/10ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real PERIOD = 5.0;
  localparam int TAIL = 100;
  localparam int SHIFTS = LONGEST + TAIL;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][SHIFTS];
  int errors = 0;
  int flop_errors = 0;
  int seed = 1;

  always #(PERIOD / 2) clk = !clk;

  // Hold every functional input unknown
  // Shift must not depend on them, so an X that leaks into a chain shows up at its scan output.
`ifdef SCAN_TOP
  ttp_top dut (
    .core_clk(clk),
    .axi_clk(clk),
    .core_rst_n(1'bx),
    .axi_rst_n(1'bx),
    .hit_o0_code('x),
    .hit_o1_code('x),
    .hit_o2_code('x),
    .hit_o3_code('x),
    .hit_o4_code('x),
    .hit_o5_code('x),
    .hit_o6_code('x),
    .hit_o7_code('x),
    .hit_valid(1'bx),
    .hit_layer('x),
    .hit_bin('x),
    .hodo_valid(1'bx),
    .hodo_bin('x),
    .hodo_word('x),
    .accept_valid(1'bx),
    .accept_bin('x),
    .dec_valid(),
    .dec_trigger(),
    .dec_score(),
    .dec_bin(),
    .rd_valid(),
    .rd_ready(1'bx),
    .rd_data(),
    .rd_last(),
    .s_axi_awaddr('x),
    .s_axi_awvalid(1'bx),
    .s_axi_awready(),
    .s_axi_wdata('x),
    .s_axi_wstrb('x),
    .s_axi_wvalid(1'bx),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'bx),
    .s_axi_araddr('x),
    .s_axi_arvalid(1'bx),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'bx),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  localparam string LEVEL = "ttp_top";
`else
  ttp_tile dut (
    .core_clk(clk),
    .rst_n(1'bx),
    .hit_code('x),
    .hit_left('x),
    .hit_right('x),
    .hit_valid(1'bx),
    .hit_close(1'bx),
    .hit_run(1'bx),
    .hit_layer('x),
    .cfg_wr(1'bx),
    .cfg_group('x),
    .cfg_entry('x),
    .cfg_wdata('x),
    .cfg_rdata(),
    .sum_valid(),
    .sum_window(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  localparam string LEVEL = "ttp_tile";
`endif

  // Compare one flop with the bit that must sit in it
  // QN shows the inverse of the register, which holds the scan bit shifted in SHIFTED - 1 - POSITION edges ago,
  // inverted once for each inverting stage before it.
  task automatic check_flop(input int chain, input int position, input bit inversions, input int shifted, input logic qn);
    logic expected;
    expected = !(pattern[chain][shifted - 1 - position] ^ inversions);
    if (qn !== expected) begin
      flop_errors++;
      if (flop_errors <= 5)
        $display("scan flush: chain %0d position %0d holds QN %b, %b expected", chain, position, qn, expected);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < SHIFTS; k++)
        pattern[c][k] = $urandom_range(1);
    $display("scan flush: %s, %0d chains, %0d flops, longest %0d, %0d shift cycles at %0.1f ns, seed %0d",
             LEVEL, CHAINS, FLOPS, LONGEST, SHIFTS, PERIOD, seed);

    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 'x;

    // Shift the patterns in and watch the outputs
    // The bit applied before edge k must leave the chain just before edge k + LENGTH. One edge earlier the output
    // must still be unknown, because no known bit can have reached the last flop from the all-X start.
    for (int k = 0; k < SHIFTS + 1; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k == LENGTH[c] - 1 && scan_out[c] !== 1'bx) begin
          errors++;
          if (errors <= 10)
            $display("scan flush: chain %0d shows %b before edge %0d, one edge before its length", c, scan_out[c], k);
        end
        if (k >= LENGTH[c] && scan_out[c] !== (pattern[c][k - LENGTH[c]] ^ PARITY[c])) begin
          errors++;
          if (errors <= 10)
            $display("scan flush: chain %0d shows %b before edge %0d, %b expected", c, scan_out[c], k,
                     pattern[c][k - LENGTH[c]] ^ PARITY[c]);
        end
      end
      if (k < SHIFTS) begin
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = pattern[c][k];
      end
      if (k % 200 == 0)
        $display("scan flush: %0d of %0d shift cycles, %0d mismatches", k, SHIFTS, errors);
    end

    // Check every flop after the last shift edge
    check_flops(SHIFTS);
    $display("scan flush: %0d flops read, %0d hold a wrong bit", FLOPS, flop_errors);

    if (errors == 0 && flop_errors == 0)
      $display("scan flush: PASS, %s, %0d chains flushed with their length and polarity", LEVEL, CHAINS);
    else
      $error("scan flush: FAIL, %s, %0d output mismatches, %0d flop mismatches", LEVEL, errors, flop_errors);
    $finish;
  end

endmodule
