// Gila-TTP top-level testbench

`timescale 1ns/1ps

module ttp_tb;

  // Minimum reset lengths at the pins
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;

  // Control and table sizes
  localparam int LAYER_GROUPS = ttp_pkg::LAYER_GROUPS;
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_SHIFT_IN = 16'h0004;
  localparam logic [15:0] ADDR_SHIFT_HID = 16'h0008;
  localparam logic [15:0] ADDR_SHIFT_OUT = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_INFO = 16'h0014;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0100;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0100;
  localparam logic [15:0] ADDR_HODO_MISSING = 16'h0104;
  localparam logic [15:0] ADDR_HODO_DROPPED = 16'h0108;
  localparam logic [15:0] ADDR_CLASS_DROPPED = 16'h010C;
  localparam logic [15:0] ADDR_ACCEPT_TAKEN = 16'h0110;
  localparam logic [15:0] ADDR_ACCEPT_BUSY = 16'h0114;
  localparam logic [15:0] ADDR_ACCEPT_INCOMPLETE = 16'h0118;
  localparam logic [15:0] ADDR_ACCEPT_LATE = 16'h011C;
  localparam logic [15:0] ADDR_READOUT_OVERRUNS = 16'h0120;
  localparam int COUNTERS = 9;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  // Hits
  logic [47:0] hit_code [8];
  logic hit_valid = 1'b0;
  logic [3:0] hit_layer = '0;
  logic [15:0] hit_bin = '0;

  // Hodoscope and accept
  logic hodo_valid = 1'b0;
  logic [15:0] hodo_bin = '0;
  logic [63:0] hodo_word = '0;
  logic accept_valid = 1'b0;
  logic [15:0] accept_bin = '0;

  // Decision and readout
  logic dec_valid;
  logic dec_trigger;
  logic [15:0] dec_score;
  logic [15:0] dec_bin;
  logic rd_valid;
  logic [127:0] rd_data;
  logic rd_last;
  logic rd_ready = 1'b1;

  // Configuration port
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  // Test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  initial begin
    for (int o = 0; o < 8; o++) hit_code[o] = '0;
  end

  ttp_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .hit_o0_code   (hit_code[0]),
    .hit_o1_code   (hit_code[1]),
    .hit_o2_code   (hit_code[2]),
    .hit_o3_code   (hit_code[3]),
    .hit_o4_code   (hit_code[4]),
    .hit_o5_code   (hit_code[5]),
    .hit_o6_code   (hit_code[6]),
    .hit_o7_code   (hit_code[7]),
    .hit_valid     (hit_valid),
    .hit_layer     (hit_layer),
    .hit_bin       (hit_bin),
    .hodo_valid    (hodo_valid),
    .hodo_bin      (hodo_bin),
    .hodo_word     (hodo_word),
    .accept_valid  (accept_valid),
    .accept_bin    (accept_bin),
    .dec_valid     (dec_valid),
    .dec_trigger   (dec_trigger),
    .dec_score     (dec_score),
    .dec_bin       (dec_bin),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_ready      (rd_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "ttp_tb_base.svh"
  `include "ttp_tb_axi.svh"
  `include "ttp_tb_ports.svh"
  `include "ttp_tb_vectors.svh"
  `include "ttp_tb_resets.svh"
  `include "ttp_tb_hodoscope.svh"
  `include "ttp_tb_saturation.svh"
  `include "ttp_tb_slots.svh"

  // Select and run the test
  initial begin : main
    string name;
    int unsigned seed_arg;

    if (!$value$plusargs("test=%s", name)) name = "";
    if (!$value$plusargs("seed=%d", seed_arg)) seed_arg = 1;
    test_name = name;
    seed_random(seed_arg);
    $display("ttp_tb: test %s seed %0d period %0.3f ns", name, seed_arg, period_ns);

    case (name)
      "workload": run_vectors("workload");
      "config": run_config();
      "framing": run_vectors("framing");
      "readout": run_vectors("readout");
      "hodoscope": run_hodoscope();
      "live_writes": begin
        run_vectors("live_writes");
        if (vectors_loaded) begin
          run_gap();
          check_last_word_in_time();
        end
      end
      "incomplete_bin": run_vectors("incomplete_bin");
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "saturation": run_saturation();
      "slots": run_slots();
      default: fail($sformatf("unknown test '%s'", name));
    endcase

    finish_run();
  end

endmodule
