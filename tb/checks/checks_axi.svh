// AXI4-Lite master tasks for the check benches

localparam int AXI_TIMEOUT = 200;

// Write one register and return the response
task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
  int waited = 0;

  // drive both channels half a core cycle after an axi_clk edge
  @(posedge axi_clk);
  @(negedge core_clk);
  s_axi_awaddr = address;
  s_axi_awvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hf;
  s_axi_wvalid = 1'b1;

  // wait for the handshake
  do begin
    @(posedge axi_clk);
    if (++waited > AXI_TIMEOUT)
      $fatal(1, "axi: FAIL, no write handshake for 0x%04h within %0d axi cycles", address, AXI_TIMEOUT);
  end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
  @(negedge core_clk);
  s_axi_awvalid = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_awaddr = 'x;
  s_axi_wdata = 'x;
  s_axi_wstrb = 'x;

  // take the response
  waited = 0;
  do begin
    @(posedge axi_clk);
    if (++waited > AXI_TIMEOUT)
      $fatal(1, "axi: FAIL, no write response for 0x%04h within %0d axi cycles", address, AXI_TIMEOUT);
  end while (s_axi_bvalid !== 1'b1);
  response = s_axi_bresp;
endtask

// Read one register and return its data and response
task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
  int waited = 0;

  // drive the address half a core cycle after an axi_clk edge
  @(posedge axi_clk);
  @(negedge core_clk);
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;

  // wait for the handshake
  do begin
    @(posedge axi_clk);
    if (++waited > AXI_TIMEOUT)
      $fatal(1, "axi: FAIL, no read handshake for 0x%04h within %0d axi cycles", address, AXI_TIMEOUT);
  end while (s_axi_arready !== 1'b1);
  @(negedge core_clk);
  s_axi_arvalid = 1'b0;
  s_axi_araddr = 'x;

  // take the data
  waited = 0;
  do begin
    @(posedge axi_clk);
    if (++waited > AXI_TIMEOUT)
      $fatal(1, "axi: FAIL, no read data for 0x%04h within %0d axi cycles", address, AXI_TIMEOUT);
  end while (s_axi_rvalid !== 1'b1);
  data = s_axi_rdata;
  response = s_axi_rresp;
endtask
