// AXI4-Lite master and protocol checks

  // Response wait before a run is declared hung, in axi_clk cycles
  localparam int AXI_TIMEOUT = 400;
  localparam longint START_NEXT = -1;
  localparam longint START_NOW = -2;

  // Stall bready and rready at random on the bench's own accesses
  bit axi_random_ready = 1'b0;

  // Last write and read handshake edges, for tests that place resets around them
  longint last_write_edge = -1;
  longint last_read_edge = -1;

  // Drive the response ready for the coming axi_clk edge
  function automatic logic response_ready();
    if (!axi_random_ready) return 1'b1;
    return random32() % 4 != 0;
  endfunction

  // Write one register; at_edge >= 0 demands the handshake at exactly that edge, and START_NOW
  // presents the access at this tick when an axi_clk edge comes next. The slave raises its
  // ready one axi_clk cycle after it sees the valids, so a timed access is presented at the
  // axi_clk edge before its handshake edge.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, input longint at_edge = START_NEXT);
    bit address_done;
    bit data_done;
    int waited;

    completed = 1'b0;
    response = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;

    // Present address and data together
    if (at_edge >= 0) begin
      while (next_edge < at_edge - 2) @(tick);
      if (next_edge != at_edge - 2) begin
        fail($sformatf("timed write to %h: bench reached edge %0d, too late for edge %0d", address, next_edge, at_edge));
        return;
      end
    end else if (at_edge != START_NOW || !axi_next) begin
      wait_axi_tick();
    end
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    if (!axi_next) wait_axi_tick();

    // Wait for both handshakes
    waited = 0;
    while (!(address_done && data_done)) begin
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wready === 1'b1) data_done = 1'b1;
      if (at_edge >= 0 && next_edge < at_edge && (address_done || data_done))
        fail($sformatf("timed write to %h accepted at edge %0d, before edge %0d", address, next_edge, at_edge));
      if (at_edge >= 0 && next_edge == at_edge && !(address_done && data_done)) begin
        fail($sformatf("timed write to %h not accepted at edge %0d (awready %b wready %b)",
                       address, at_edge, s_axi_awready, s_axi_wready));
      end
      if (address_done && data_done) last_write_edge = next_edge;
      wait_axi_tick();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h never accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    // Take the response; the task returns at the tick of the handshake, so the next access
    // can be presented with it
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        s_axi_bready = 1'b1;
        return;
      end
      s_axi_bready = response_ready();
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        completed = 1'b1;
        return;
      end
      wait_axi_tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        s_axi_bready = 1'b1;
        return;
      end
    end
  endtask

  // Read one register, with at_edge as for writes
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input longint at_edge = START_NEXT);
    int waited;

    completed = 1'b0;
    response = 2'bxx;
    data = 'x;

    // Present the address
    if (at_edge >= 0) begin
      while (next_edge < at_edge - 2) @(tick);
      if (next_edge != at_edge - 2) begin
        fail($sformatf("timed read of %h: bench reached edge %0d, too late for edge %0d", address, next_edge, at_edge));
        return;
      end
    end else if (at_edge != START_NOW || !axi_next) begin
      wait_axi_tick();
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    if (!axi_next) wait_axi_tick();

    // Wait for the handshake
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready === 1'b1) begin
        if (at_edge >= 0 && next_edge != at_edge)
          fail($sformatf("timed read of %h accepted at edge %0d, not at edge %0d", address, next_edge, at_edge));
        last_read_edge = next_edge;
        wait_axi_tick();
        s_axi_arvalid = 1'b0;
        break;
      end
      if (at_edge >= 0 && next_edge == at_edge)
        fail($sformatf("timed read of %h not accepted at edge %0d", address, at_edge));
      wait_axi_tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h never accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    // Take the response
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        s_axi_rready = 1'b1;
        return;
      end
      s_axi_rready = response_ready();
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        completed = 1'b1;
        return;
      end
      wait_axi_tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %h", address));
        s_axi_rready = 1'b1;
        return;
      end
    end
  endtask

  // Checked accesses
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] expected = RESP_OKAY, input logic [3:0] strobe = 4'hF,
                              input longint at_edge = START_NEXT);
    logic [1:0] response;
    bit completed;

    axi_write(address, data, strobe, response, completed, at_edge);
    if (!completed) fail($sformatf("write to %h did not complete", address));
    else if (response !== expected)
      fail($sformatf("write to %h: bresp %b, expected %b", address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expected_response = RESP_OKAY,
                             input longint at_edge = START_NEXT);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    axi_read(address, data, response, completed, at_edge);
    if (!completed) fail($sformatf("read of %h did not complete", address));
    else if (response !== expected_response)
      fail($sformatf("read of %h: rresp %b, expected %b", address, response, expected_response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: rdata %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;

    axi_read(address, data, response, completed);
    if (!completed) fail($sformatf("read of %h did not complete", address));
    else if (response !== RESP_OKAY) fail($sformatf("read of %h: rresp %b", address, response));
  endtask

  // Protocol checks at each axi_clk edge, from values stable just before it
  int writes_accepted = 0;
  int writes_answered = 0;
  int reads_accepted = 0;
  int reads_answered = 0;
  bit address_pending = 1'b0;
  bit data_pending = 1'b0;

  always @(tick) if (axi_next) begin : axi_protocol
    static logic previous_bvalid = 1'b0;
    static logic previous_bready = 1'b0;
    static logic [1:0] previous_bresp = '0;
    static logic previous_rvalid = 1'b0;
    static logic previous_rready = 1'b0;
    static logic [1:0] previous_rresp = '0;
    static logic [31:0] previous_rdata = '0;
    static logic previous_awvalid = 1'b0;
    static logic previous_awready = 1'b0;
    static logic previous_wvalid = 1'b0;
    static logic previous_wready = 1'b0;
    static logic previous_arvalid = 1'b0;
    static logic previous_arready = 1'b0;
    bit in_core_reset;

    #0.001;
    if (!axi_rst_n || !known_axi) begin
      writes_accepted = 0;
      writes_answered = 0;
      reads_accepted = 0;
      reads_answered = 0;
      address_pending = 1'b0;
      data_pending = 1'b0;
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      previous_awvalid = 1'b0;
      previous_wvalid = 1'b0;
      previous_arvalid = 1'b0;
    end else begin
      // Valid held until ready on every channel
      if (previous_awvalid && !previous_awready && !s_axi_awvalid) fail("awvalid dropped before awready");
      if (previous_wvalid && !previous_wready && !s_axi_wvalid) fail("wvalid dropped before wready");
      if (previous_arvalid && !previous_arready && !s_axi_arvalid) fail("arvalid dropped before arready");
      if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
        fail("bvalid dropped or bresp changed before bready");
      if (previous_rvalid && !previous_rready &&
          (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
        fail("rvalid dropped or rdata/rresp changed before rready");

      // Read data 0 with every SLVERR
      if (s_axi_rvalid === 1'b1 && s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'h0)
        fail($sformatf("rdata %h with SLVERR, expected 0", s_axi_rdata));

      // No transfer while the core is in reset
      in_core_reset = core_reset_edge >= 0 && next_edge >= core_reset_edge + 8 &&
                      (core_release_edge < core_reset_edge || next_edge <= core_release_edge + 2);
      if (in_core_reset && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
                            (s_axi_arvalid && s_axi_arready)))
        fail("AXI transfer accepted while the core is in reset");

      // One response for each accepted access
      if (s_axi_awvalid && s_axi_awready) address_pending = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_pending = 1'b1;
      if (address_pending && data_pending) begin
        writes_accepted++;
        address_pending = 1'b0;
        data_pending = 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) reads_accepted++;
      if (s_axi_bvalid && s_axi_bready) begin
        writes_answered++;
        if (writes_answered > writes_accepted) fail("write response without an accepted write");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        reads_answered++;
        if (reads_answered > reads_accepted) fail("read response without an accepted read");
      end
      if ((writes_accepted - writes_answered) + (reads_accepted - reads_answered) > 1)
        fail("more than one access accepted without a response");

      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
      previous_awvalid = s_axi_awvalid;
      previous_awready = s_axi_awready;
      previous_wvalid = s_axi_wvalid;
      previous_wready = s_axi_wready;
      previous_arvalid = s_axi_arvalid;
      previous_arready = s_axi_arready;
    end
  end
