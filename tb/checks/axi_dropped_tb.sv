// AXI offers dropped by a master reset

`timescale 1ns/10ps

// The weight port is probed inside the top because a weight access that the core serves and then
// discards shows at no port. With run at 0 and no hits the classifier makes no pass, so every
// request seen here comes from the configuration side.
`ifndef WEIGHT_REQUEST
`define WEIGHT_REQUEST dut.wt_req
`endif

module axi_dropped_tb;

  localparam real CORE_HALF = 0.4445;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int HOLD_CYCLES = 3;
  localparam int OFFER_LIMIT = 4;
  localparam int SETTLE_CYCLES = 32;
  localparam int CASES = 5;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] SHIFT_IN = 16'h0004;
  localparam logic [15:0] SHIFT_HID = 16'h0008;
  localparam logic [15:0] SHIFT_OUT = 16'h000C;
  localparam logic [15:0] THRESHOLD = 16'h0010;
  localparam logic [15:0] INFO = 16'h0014;
  localparam logic [15:0] WEIGHT_ROW = 16'h8000 | 16'({3'd1, 4'd2, 2'd0} << 2);
  localparam logic [15:0] WEIGHT_WORD = WEIGHT_ROW + 16'h4;

  `include "checks_ports.svh"
  `include "checks_axi.svh"

  logic [31:0] weight_words [4] = '{32'h1122_3344, 32'h5566_7788, 32'h99AA_BBCC, 32'hDDEE_F001};

  int axi_edges = 0;
  int edge_n = 0;
  int errors = 0;
  int case_errors = 0;
  int failed_cases = 0;
  string case_name = "setup";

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

  always @(posedge axi_clk)
    axi_edges++;

  // Stop a hung run
  initial begin
    #(100us);
    $fatal(1, "axi dropped: FAIL, %s: time-out after 100 us", case_name);
  end

  // Report one miss
  function automatic void miss(input string message);
    errors++;
    case_errors++;
    $display("axi dropped: FAIL, %s: %s", case_name, message);
  endfunction

  // Watch for an answer or a weight access while no access is outstanding
  // Outputs are read half a core cycle after each edge, so they show what the last edge set.
  bit watching = 1'b0;
  bit seen_bvalid;
  bit seen_rvalid;
  bit seen_weight;

  // Name the edge for a report
  function automatic string edge_note();
    return $sformatf("after axi edge n+%0d, %s", axi_edges - edge_n, axi_rst_n ? "after the AXI reset" : "during the AXI reset");
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      if (s_axi_bvalid !== 1'b0 && !seen_bvalid) begin
        seen_bvalid = 1'b1;
        miss($sformatf("s_axi_bvalid is %b %s, with no write transferred (bresp %b)", s_axi_bvalid, edge_note(), s_axi_bresp));
      end
      if (s_axi_rvalid !== 1'b0 && !seen_rvalid) begin
        seen_rvalid = 1'b1;
        miss($sformatf("s_axi_rvalid is %b %s, with no read transferred (rresp %b, rdata %h)", s_axi_rvalid, edge_note(), s_axi_rresp, s_axi_rdata));
      end
      if (`WEIGHT_REQUEST !== 1'b0 && !seen_weight) begin
        seen_weight = 1'b1;
        miss($sformatf("a weight access reached the macro port %s, with no access transferred", edge_note()));
      end
    end
  end

  // Write one register and expect OKAY
  task automatic write_okay(input logic [15:0] address, input logic [31:0] data, input string name);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      miss($sformatf("write of %h to %s answered %b, OKAY expected", data, name, response));
  endtask

  // Read one register and compare it
  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00 || data !== expected)
      miss($sformatf("%s at 0x%04h reads %h with response %b, %h with OKAY expected", name, address, data, response, expected));
    else
      $display("axi dropped: %s: %s reads %h", case_name, name, data);
  endtask

  // Offer one access behind a held write response, then drop it with a master reset
  // The access on the pins is taken by nobody: its valids fall together with axi_rst_n, before the
  // edge that would complete the offer. pin_address and pin_data are what the pins carry from then on.
  task automatic drop_offer(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [15:0] pin_address, input logic [31:0] pin_data, input logic [31:0] shift_out_value);
    int waited = 0;
    bit offered = 1'b0;

    // Write SHIFT_OUT and hold its response
    @(posedge axi_clk);
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    s_axi_awaddr = SHIFT_OUT;
    s_axi_wdata = shift_out_value;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "axi dropped: FAIL, %s: no handshake for the SHIFT_OUT write", case_name);
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "axi dropped: FAIL, %s: no response to the SHIFT_OUT write", case_name);
    end while (s_axi_bvalid !== 1'b1);

    // Present the access that will be dropped
    @(negedge core_clk);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end

    // Keep it waiting behind the held response
    repeat (HOLD_CYCLES) begin
      @(posedge axi_clk);
      @(negedge core_clk);
      if (s_axi_bvalid !== 1'b1)
        miss($sformatf("SHIFT_OUT response not held while s_axi_bready is 0 (bvalid %b)", s_axi_bvalid));
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        miss($sformatf("ready offered while the SHIFT_OUT response waits (awready %b wready %b arready %b), case not reached",
                       s_axi_awready, s_axi_wready, s_axi_arready));
    end

    // Take the response at edge n
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      miss($sformatf("SHIFT_OUT response at edge n is bvalid %b bresp %b, 1 and OKAY expected", s_axi_bvalid, s_axi_bresp));
    @(negedge core_clk);
    edge_n = axi_edges;

    // Wait for the offer, one edge later in this design
    for (int k = 1; k <= OFFER_LIMIT && !offered; k++) begin
      @(posedge axi_clk);
      @(negedge core_clk);
      offered = write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1);
    end
    if (!offered)
      miss($sformatf("no %s offered within %0d axi edges of edge n, case not reached", write ? "awready and wready" : "arready", OFFER_LIMIT));

    // Pull the master reset and drop the valids before the next edge
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (write) begin
      s_axi_awaddr = pin_address;
      s_axi_wdata = pin_data;
    end else begin
      s_axi_araddr = pin_address;
    end
    seen_bvalid = 1'b0;
    seen_rvalid = 1'b0;
    seen_weight = 1'b0;
    watching = 1'b1;
    $display("axi dropped: %s: offer after axi edge n+%0d, valids and axi_rst_n low before edge n+%0d, pins 0x%04h%s",
             case_name, axi_edges - edge_n, axi_edges - edge_n + 1, pin_address, write ? $sformatf(" %h", pin_data) : "");

    // Hold the reset for its minimum
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    @(negedge core_clk);
    axi_rst_n = 1'b1;
    $display("axi dropped: %s: axi_rst_n low for %0d axi edges, released after edge n+%0d", case_name, AXI_RESET_CYCLES, axi_edges - edge_n);

    // Wait for any late answer
    repeat (SETTLE_CYCLES) @(posedge axi_clk);
    @(negedge core_clk);
    watching = 1'b0;
    $display("axi dropped: %s: %0d axi cycles watched, %s", case_name, AXI_RESET_CYCLES + SETTLE_CYCLES,
             (seen_bvalid || seen_rvalid || seen_weight) ? "the dropped access went on" : "no answer and no weight access");
  endtask

  // Run one case from its earlier settings
  task automatic run_case(input string name, input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [15:0] pin_address, input logic [31:0] pin_data,
                          input logic [31:0] shift_hid_value, input logic [31:0] threshold_value, input logic [31:0] shift_out_value);
    case_name = name;
    case_errors = 0;
    $display("axi dropped: %s: %s of 0x%04h dropped, pins then 0x%04h", name, write ? "write" : "read", address, pin_address);

    // Set the earlier values
    write_okay(SHIFT_HID, shift_hid_value, "SHIFT_HID");
    write_okay(THRESHOLD, threshold_value, "THRESHOLD");

    drop_offer(write, address, data, pin_address, pin_data, shift_out_value);

    // Read back with the first access after the reset
    read_expect(SHIFT_OUT, shift_out_value, "SHIFT_OUT");
    read_expect(SHIFT_HID, shift_hid_value, "SHIFT_HID");
    read_expect(THRESHOLD, threshold_value, "THRESHOLD");
    read_expect(CTRL, 32'h0, "CTRL");
    read_expect(SHIFT_IN, 32'h0, "SHIFT_IN");
    read_expect(WEIGHT_WORD, weight_words[1], "weight word");

    if (case_errors != 0)
      failed_cases++;
    $display("axi dropped: %s: %s", name, (case_errors == 0) ? "clean" : $sformatf("%0d misses", case_errors));
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // Reset both domains at their minimum lengths
    {hit_o0_code, hit_o1_code, hit_o2_code, hit_o3_code, hit_o4_code, hit_o5_code, hit_o6_code, hit_o7_code} = '0;
    {hit_valid, hit_layer, hit_bin, hodo_valid, hodo_bin, hodo_word, accept_valid, accept_bin} = '0;
    {s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_araddr, s_axi_arvalid} = '0;
    {s_axi_bready, s_axi_rready, rd_ready} = '1;
    {scan_en, test_mode, scan_in} = '0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    axi_read(INFO, data, response);
    $display("axi dropped: both resets released, INFO reads %0d layer groups, run 0, no hits", data[2:0]);

    // Load one weight row
    for (int word = 0; word < 4; word++)
      write_okay(WEIGHT_ROW + 16'(4 * word), weight_words[word], $sformatf("weight word %0d", word));
    read_expect(WEIGHT_WORD, weight_words[1], "weight word");
    $display("axi dropped: weight row at 0x%04h loaded", WEIGHT_ROW);

    // Drop each kind of offer
    run_case("held write", 1'b1, SHIFT_HID, 32'h15, SHIFT_HID, 32'h15, 32'h00, 32'h0000, 32'h07);
    run_case("moved write", 1'b1, SHIFT_HID, 32'h15, THRESHOLD, 32'h0000_5A5A, 32'h06, 32'h0123, 32'h09);
    run_case("held read", 1'b0, THRESHOLD, 32'h0, THRESHOLD, 32'h0, 32'h0A, 32'h0456, 32'h0B);
    run_case("held weight read", 1'b0, WEIGHT_WORD, 32'h0, WEIGHT_WORD, 32'h0, 32'h0C, 32'h0789, 32'h0D);
    run_case("moved read", 1'b0, THRESHOLD, 32'h0, WEIGHT_WORD, 32'h0, 32'h0E, 32'h0ABC, 32'h11);

    case_name = "summary";
    if (errors == 0)
      $display("axi dropped: PASS, %0d offers dropped at a master reset, none reached the core or was answered", CASES);
    else
      $error("axi dropped: FAIL, %0d misses in %0d of %0d cases", errors, failed_cases, CASES);
    $finish;
  end

endmodule
