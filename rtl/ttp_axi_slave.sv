// AXI4-Lite slave

module ttp_axi_slave (
  input  logic axi_clk,
  input  logic rst_axi,
  input  logic core_rst,

  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  output logic req,
  output logic req_write,
  output logic [13:2] req_addr,
  output logic [3:0] req_region,
  output logic [31:0] req_wdata,
  output logic [3:0] req_wstrb,
  input  logic ack,
  input  logic ack_error,
  input  logic [31:0] ack_data
);

  typedef enum logic [2:0] {
    IDLE,
    OFFER_WRITE,
    OFFER_READ,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic write_ready;
  logic read_ready;
  logic read_first;
  logic response_error;
  logic [31:0] response_data;
  logic write_pending;
  logic read_pending;
  logic [15:0] offer_addr;
  logic [3:0] offer_region;

  assign write_pending = s_axi_awvalid && s_axi_wvalid;
  assign read_pending = s_axi_arvalid;

  // run the protocol
  always_ff @(posedge axi_clk) begin
    if (rst_axi) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      read_first <= 1'b0;
      req <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      case (state)
        // Offer a handshake only once the core has dropped its previous acknowledge.
        IDLE: begin
          if (!core_rst && !ack) begin
            if (write_pending && (!read_pending || !read_first)) begin
              write_ready <= 1'b1;
              state <= OFFER_WRITE;
            end else if (read_pending) begin
              read_ready <= 1'b1;
              state <= OFFER_READ;
            end
          end
        end

        // An offer completes only at an edge where the valids are still high. A master reset drops
        // them at once, three edges before rst_axi follows, and an offer that meets low valids is
        // no transfer: nothing is passed on or answered. One that completes on the first edge of a
        // core reset is answered here and never passed on.
        OFFER_WRITE: begin
          write_ready <= 1'b0;
          read_first <= 1'b1;
          if (!write_pending) begin
            state <= IDLE;
          end else if (core_rst) begin
            response_error <= 1'b1;
            response_data <= '0;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end else begin
            req <= 1'b1;
            state <= WAIT;
          end
        end

        OFFER_READ: begin
          read_ready <= 1'b0;
          read_first <= 1'b0;
          if (!read_pending) begin
            state <= IDLE;
          end else if (core_rst) begin
            response_error <= 1'b1;
            response_data <= '0;
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;
          end else begin
            req <= 1'b1;
            state <= WAIT;
          end
        end

        // A core reset cancels the pending access with SLVERR, even when the acknowledge came with it.
        WAIT: begin
          if (core_rst || ack) begin
            req <= 1'b0;
            response_error <= core_rst || ack_error;
            response_data <= core_rst ? '0 : ack_data;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        // leave an unused code that a random start or a scan load left behind
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Decode the region here, where the port has most of an axi cycle to spare,
  // so the core's read mux starts from a register.
  assign offer_addr = (state == OFFER_WRITE) ? s_axi_awaddr : s_axi_araddr;

  ttp_config_decode u_decode (
    .address(offer_addr),
    .control(offer_region[0]),
    .counter(offer_region[1]),
    .table_entry(offer_region[2]),
    .weight(offer_region[3])
  );

  // capture the request
  always_ff @(posedge axi_clk) begin
    if (state == OFFER_WRITE || state == OFFER_READ) begin
      req_write <= (state == OFFER_WRITE);
      req_addr <= offer_addr[13:2];
      req_region <= offer_region;
    end
    if (state == OFFER_WRITE) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // drive the ports
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};
  assign s_axi_rdata = response_data;

endmodule
