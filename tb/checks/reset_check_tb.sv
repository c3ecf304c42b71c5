// Four-state reset check of the top

`timescale 1ns/10ps

module reset_check_tb;

  localparam real CORE_HALF = 0.4445;
  localparam real SHIFT_HALF = 2.5;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int SCAN_CYCLES = 600;
  localparam int SETTLE_CYCLES = 64;

  `include "checks_ports.svh"
  `include "checks_axi.svh"

  bit shift_clocks = 1'b0;
  bit checking = 1'b0;
  bit read_pending = 1'b0;
  int core_edges = 0;
  int errors = 0;
  int seed = 1;
  string start = "x";
  string align = "start";

  // Run both clocks
  // In shift both run at 5.0 ns. Otherwise axi_clk rises with every other core_clk edge.
  initial begin
    forever begin
      #((shift_clocks ? SHIFT_HALF : CORE_HALF) * 1ns);
      core_clk = 1'b1;
      axi_clk = shift_clocks ? 1'b1 : !axi_clk;
      #((shift_clocks ? SHIFT_HALF : CORE_HALF) * 1ns);
      core_clk = 1'b0;
      if (shift_clocks)
        axi_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_edges++;

  // Count the edges at which each reset pin is low
  bit counting = 1'b0;
  int core_low = 0;
  int axi_low = 0;

  always @(posedge core_clk)
    if (counting && !core_rst_n)
      core_low++;

  always @(posedge axi_clk)
    if (counting && !axi_rst_n)
      axi_low++;

  // Count a miss by kind and report the first of each kind
  int misses [string];

  function automatic void miss(input string kind, input string message);
    errors++;
    if (!misses.exists(kind)) begin
      misses[kind] = 0;
      $display("reset check: core edge %0d: %s", core_edges, message);
    end
    misses[kind]++;
  endfunction

  // Check the outputs half a cycle after every core edge
  // Control outputs must be known. The decision outputs are 0 in every cycle without a decision, and none can
  // come while run is 0. No write is made, so no write response may appear, and a read response only for the
  // bench's own read. rd_data has no reset and is undefined while rd_valid is 0, as the interface states, so it
  // is judged only under rd_valid. s_axi_rdata is reset and must be known in every cycle.
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({dec_valid, dec_trigger, rd_valid, rd_last}))
        miss("control", $sformatf("unknown control output dec_valid %b dec_trigger %b rd_valid %b rd_last %b",
                       dec_valid, dec_trigger, rd_valid, rd_last));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp}))
        miss("axi control", $sformatf("unknown AXI control output awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp));
      if ({dec_valid, dec_trigger, dec_score, dec_bin} !== '0)
        miss("decision", $sformatf("decision outputs not 0: valid %b trigger %b score %h bin %h", dec_valid, dec_trigger, dec_score, dec_bin));
      if (rd_valid !== 1'b0 || rd_last !== 1'b0)
        miss("readout", $sformatf("readout beat without an accept: rd_valid %b rd_last %b", rd_valid, rd_last));
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0)
        miss("write channel", $sformatf("write channel active without a write: awready %b wready %b bvalid %b", s_axi_awready, s_axi_wready, s_axi_bvalid));
      if (!read_pending && (s_axi_rvalid !== 1'b0 || s_axi_arready !== 1'b0))
        miss("read channel", $sformatf("read channel active without a read: arready %b rvalid %b", s_axi_arready, s_axi_rvalid));
      if (rd_valid === 1'b1 && $isunknown(rd_data))
        miss("rd_data", $sformatf("rd_data unknown under rd_valid: %h", rd_data));
      if ($isunknown(s_axi_rdata))
        miss("s_axi_rdata", $sformatf("s_axi_rdata unknown while s_axi_rvalid is %b: %h", s_axi_rvalid, s_axi_rdata));
    end
  end

  // Set every input to its idle level
  // Data inputs stay unknown while their valid is low, which the specification allows.
  task automatic idle_inputs();
    {hit_o0_code, hit_o1_code, hit_o2_code, hit_o3_code} = 'x;
    {hit_o4_code, hit_o5_code, hit_o6_code, hit_o7_code} = 'x;
    hit_valid = 1'b0;
    hit_layer = 'x;
    hit_bin = 'x;
    hodo_valid = 1'b0;
    hodo_bin = 'x;
    hodo_word = 'x;
    accept_valid = 1'b0;
    accept_bin = 'x;
    rd_ready = 1'b1;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
  endtask

  // Set every input to a random value
  task automatic random_inputs();
    void'(std::randomize(hit_o0_code, hit_o1_code, hit_o2_code, hit_o3_code, hit_o4_code, hit_o5_code, hit_o6_code, hit_o7_code));
    void'(std::randomize(hit_valid, hit_layer, hit_bin, hodo_valid, hodo_bin, hodo_word, accept_valid, accept_bin, rd_ready));
    void'(std::randomize(s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready));
    void'(std::randomize(s_axi_araddr, s_axi_arvalid, s_axi_rready, core_rst_n, axi_rst_n, scan_in));
  endtask

  // Read one register and compare it with its value after reset
  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] response;
    read_pending = 1'b1;
    axi_read(address, data, response);
    @(negedge core_clk);
    read_pending = 1'b0;
    if (response !== 2'b00 || data !== expected) begin
      errors++;
      $display("reset check: %s at 0x%04h reads %h with response %b, %h with OKAY expected", name, address, data, response, expected);
    end else begin
      $display("reset check: %s reads %h", name, data);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("align=%s", align));
    void'($urandom(seed));
    if (!(start inside {"x", "scan"}) || !(align inside {"start", "end"}))
      $fatal(1, "reset check: FAIL, unknown +start=%s or +align=%s", start, align);
    $display("reset check: start %s, resets aligned at their %s, core %0d cycles, axi %0d axi cycles, seed %0d",
             start, align, CORE_RESET_CYCLES, AXI_RESET_CYCLES, seed);

    // Start from all-X, optionally with a random scan load
    // The RTL has no chains, so there the shift only loads what the random inputs reach with every clock gate
    // open and both synchronizers held off.
    idle_inputs();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    if (start == "scan") begin
      shift_clocks = 1'b1;
      scan_en = 1'b1;
      test_mode = 1'b1;
      for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
        @(negedge core_clk);
        random_inputs();
      end
      $display("reset check: %0d shift cycles with random scan and functional inputs", SCAN_CYCLES);
      @(negedge core_clk);
      shift_clocks = 1'b0;
      idle_inputs();
      core_rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end else begin
      #(CORE_HALF / 4 * 1ns);
    end

    // Show the state that the reset starts from
    // From all-X the reset begins before the first clock edge, and every control output must still be unknown
    // there, or the run would prove nothing.
    $display("reset check: before reset dec_valid %b dec_trigger %b rd_valid %b rd_last %b awready %b wready %b bvalid %b arready %b rvalid %b",
             dec_valid, dec_trigger, rd_valid, rd_last, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    if (start == "x") begin
      logic [8:0] outputs;
      outputs = {dec_valid, dec_trigger, rd_valid, rd_last, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
      foreach (outputs[i])
        if (!$isunknown(outputs[i])) begin
          errors++;
          $display("reset check: control output %0d is known before any reset, so the start is not all-X", i);
        end
    end

    // Apply both resets at their minimum lengths
    // Each pin changes between clock edges, so it is sampled low at exactly its length.
    counting = 1'b1;
    core_rst_n = 1'b0;
    if (align == "start")
      axi_rst_n = 1'b0;
    while (!core_rst_n || !axi_rst_n || core_low == 0) begin
      @(negedge core_clk);
      if (core_low == CORE_RESET_CYCLES)
        core_rst_n = 1'b1;
      if (axi_low == AXI_RESET_CYCLES)
        axi_rst_n = 1'b1;
      if (align == "end" && axi_low == 0 && core_low == CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES)
        axi_rst_n = 1'b0;
    end
    counting = 1'b0;
    $display("reset check: core_rst_n low for %0d core edges, axi_rst_n for %0d axi edges, released at core edge %0d",
             core_low, axi_low, core_edges);

    // Watch the outputs from the release on, and read the registers
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    read_expect(16'h0000, 32'h0, "CTRL");
    read_expect(16'h0004, 32'h0, "SHIFT_IN");
    read_expect(16'h0008, 32'h0, "SHIFT_HID");
    read_expect(16'h000C, 32'h0, "SHIFT_OUT");
    read_expect(16'h0010, 32'h0, "THRESHOLD");
    read_expect(16'h0014, 32'h6, "INFO");
    for (int counter = 0; counter < 9; counter++)
      read_expect(16'h0100 + 16'(4 * counter), 32'h0, $sformatf("counter 0x%03h", 16'h0100 + 4 * counter));
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    foreach (misses[kind])
      $display("reset check: %0d cycles with %s outputs wrong or unknown", misses[kind], kind);
    if (errors == 0)
      $display("reset check: PASS, start %s, aligned at the %s, every control output known after reset and CTRL.run 0", start, align);
    else
      $error("reset check: FAIL, start %s, aligned at the %s, %0d misses", start, align, errors);
    $finish;
  end

endmodule
