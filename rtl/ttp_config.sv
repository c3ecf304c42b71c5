// Configuration and status registers

module ttp_config
  import ttp_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_sync,
  output logic rst,
  input  logic rst_axi,
  input  logic scan_en,

  input  logic req,
  input  logic req_write,
  input  logic [13:2] req_addr,
  input  logic [3:0] req_region,
  input  logic [31:0] req_wdata,
  input  logic [3:0] req_wstrb,
  output logic ack,
  output logic ack_error,
  output logic [31:0] ack_data,

  output logic run,
  output logic [2:0] bank,
  output logic shift_in_load,
  output logic [3:0] shift_in_value,
  output logic [4:0] shift_hid,
  output logic [4:0] shift_out,
  output logic [15:0] threshold,

  input  logic ev_framing_error,
  input  logic ev_hodo_missing,
  input  logic ev_hodo_dropped,
  input  logic ev_class_dropped,
  input  logic ev_accept_taken,
  input  logic ev_accept_busy,
  input  logic ev_accept_incomplete,
  input  logic ev_accept_late,
  input  logic ev_overrun,

  output logic wt_req,
  output logic wt_we,
  output logic [6:0] wt_addr,
  output logic [127:0] wt_wdata,
  input  logic wt_done,
  input  logic [127:0] wt_rdata,

  output logic [OCTANTS-1:0] tile_rst_n,
  output logic [OCTANTS-1:0] cfg_wr,
  output logic [OCTANTS*GROUP_W-1:0] cfg_group,
  output logic [OCTANTS*INDEX_W-1:0] cfg_entry,
  output logic [OCTANTS*SCORE_W-1:0] cfg_wdata,
  input  logic [OCTANTS*SCORE_W-1:0] cfg_rdata
);

  localparam int COLUMNS = OCTANTS / 2;
  localparam int COUNTERS = 9;

  // Read data is taken five cycles after the apply edge: bus register, column repeater,
  // tile input register, tile read-back register, column return register.
  localparam int TABLE_READ_CYCLES = 5;

  typedef enum logic [2:0] {
    IDLE,
    TABLE_READ,
    WEIGHT,
    CANCEL,
    DONE
  } state_t;

  state_t state;
  logic apply;
  logic control_hit;
  logic counter_hit;
  logic table_hit;
  logic weight_hit;
  logic access_error;
  logic [2:0] control_index;
  logic [3:0] counter_index;
  logic [2:0] table_tile;
  logic [GROUP_W-1:0] table_group;
  logic [INDEX_W-1:0] table_entry;
  logic [2:0] weight_bank;
  logic [3:0] weight_row;
  logic [1:0] weight_word;
  logic weight_access;
  logic [31:0] control_value;
  logic [15:0] counter_value;
  logic [31:0] register_value;
  logic [2:0] wait_count;
  logic settings_write;
  logic settings_clk;
  logic [3:0] shift_in;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS*16-1:0] counts;
  logic staging_write;
  logic staging_clk;
  logic [127:0] staging;
  logic bus_write;
  logic [2:0] bus_tile;
  logic [GROUP_W-1:0] bus_group;
  logic [INDEX_W-1:0] bus_entry;
  logic [SCORE_W-1:0] bus_wdata;
  logic [COLUMNS*SCORE_W-1:0] column_rdata;
  logic [COLUMNS-1:0] column_rst_n;
  logic [1:0] read_column;
  logic [SCORE_W-1:0] table_read_back;

  // The tiles register their reset twice after the synchronizer (column stage
  // and their own). The rest of the core logic registers it once, so the tile
  // input registers leave reset in time to take the first layer that the
  // feeder captures after reset.
  always_ff @(posedge core_clk) begin
    rst <= core_rst_sync;
  end

  // decode the request address
  assign control_index = req_addr[4:2];
  assign counter_index = req_addr[5:2];
  assign table_tile = req_addr[13:11];
  assign table_group = req_addr[10:8];
  assign table_entry = req_addr[7:2];
  assign weight_bank = req_addr[10:8];
  assign weight_row = req_addr[7:4];
  assign weight_word = req_addr[3:2];

  // take the region from the request register
  assign control_hit = req_region[0];
  assign counter_hit = req_region[1];
  assign table_hit = req_region[2];
  assign weight_hit = req_region[3];
  assign access_error = !(control_hit || counter_hit || table_hit || weight_hit);

  // Words 0-2 of a weight row only fill the staging register. Word 3 and every
  // weight read use the macro port.
  assign weight_access = weight_hit && (!req_write || weight_word == 2'd3);

  // Take a new request only when the AXI side is out of reset, so a request
  // raised before an AXI reset is never served after it.
  assign apply = (state == IDLE) && req && !rst_axi;

  // settings registers
  assign settings_write = apply && req_write && control_hit;

  ttp_clock_gate u_settings_gate (
    .clk(core_clk),
    .enable(settings_write || rst),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  // The classifier keeps its own copies of SHIFT_IN and loads them from the same write.
  assign shift_in_load = settings_write && (control_index == 3'd1) && req_wstrb[0];
  assign shift_in_value = req_wdata[3:0];

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      run <= 1'b0;
      bank <= '0;
      shift_in <= '0;
      shift_hid <= '0;
      shift_out <= '0;
      threshold <= '0;
    end else begin
      case (control_index)
        3'd0: begin
          if (req_wstrb[0]) begin
            run <= req_wdata[0];
            bank <= req_wdata[6:4];
          end
        end
        3'd1: begin
          if (req_wstrb[0]) begin
            shift_in <= req_wdata[3:0];
          end
        end
        3'd2: begin
          if (req_wstrb[0]) begin
            shift_hid <= req_wdata[4:0];
          end
        end
        3'd3: begin
          if (req_wstrb[0]) begin
            shift_out <= req_wdata[4:0];
          end
        end
        3'd4: begin
          if (req_wstrb[0]) begin
            threshold[7:0] <= req_wdata[7:0];
          end
          if (req_wstrb[1]) begin
            threshold[15:8] <= req_wdata[15:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Register the event pulses here, because they come from the far end of the band.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= {
        ev_overrun,
        ev_accept_late,
        ev_accept_incomplete,
        ev_accept_busy,
        ev_accept_taken,
        ev_class_dropped,
        ev_hodo_dropped,
        ev_hodo_missing,
        ev_framing_error
      };
    end
  end

  // status counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    ttp_config_counter #(
      .SATURATE(i != 4)
    ) u_counter (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .event_pulse(events[i]),
      .clear(apply && req_write && counter_hit && (counter_index == 4'(i))),
      .count(counts[i*16 +: 16])
    );
  end

  // register read-back
  always_comb begin
    case (control_index)
      3'd0: control_value = {25'd0, bank, 3'd0, run};
      3'd1: control_value = {28'd0, shift_in};
      3'd2: control_value = {27'd0, shift_hid};
      3'd3: control_value = {27'd0, shift_out};
      3'd4: control_value = {16'd0, threshold};
      default: control_value = 32'(LAYER_GROUPS);
    endcase
  end

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 4'(i)) begin
        counter_value = counts[i*16 +: 16];
      end
    end
  end

  assign register_value = control_hit ? control_value : {16'd0, counter_value};

  // weight staging and port
  assign staging_write = apply && req_write && weight_hit;

  ttp_clock_gate u_staging_gate (
    .clk(core_clk),
    .enable(staging_write || rst),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  // Every word goes through the staging register, so a write to word 3 sends
  // the merged row straight from it.
  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staging <= '0;
    end else begin
      // Constant offsets only: a variable part-select here is read back wider than its vector after
      // elaboration, and one simulator then ignores the offset.
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 4; b++) begin
          if (weight_word == 2'(w) && req_wstrb[b]) begin
            staging[w*32 + b*8 +: 8] <= req_wdata[b*8 +: 8];
          end
        end
      end
    end
  end

  assign wt_wdata = staging;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      wt_we <= 1'b0;
      wt_addr <= '0;
    end else if (apply && weight_access) begin
      wt_we <= req_write;
      wt_addr <= {weight_bank, weight_row};
    end
  end

  // crossing, core half
  always_ff @(posedge core_clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      ack_error <= 1'b0;
      ack_data <= '0;
      wt_req <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apply) begin
            if (access_error) begin
              ack <= 1'b1;
              ack_error <= 1'b1;
              ack_data <= '0;
              state <= DONE;
            end else if (weight_access) begin
              wt_req <= 1'b1;
              state <= WEIGHT;
            end else if (table_hit && !req_write) begin
              wait_count <= 3'(TABLE_READ_CYCLES - 1);
              state <= TABLE_READ;
            end else begin
              ack <= 1'b1;
              ack_error <= 1'b0;
              ack_data <= req_write ? '0 : register_value;
              state <= DONE;
            end
          end
        end

        TABLE_READ: begin
          if (rst_axi) begin
            state <= IDLE;
          end else if (wait_count == '0) begin
            ack <= 1'b1;
            ack_error <= 1'b0;
            ack_data <= {27'd0, table_read_back};
            state <= DONE;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        // The weight request is a level held until wt_done, so an AXI reset
        // cannot withdraw it. The access finishes and its result is dropped.
        WEIGHT: begin
          if (wt_done) begin
            wt_req <= 1'b0;
            if (rst_axi) begin
              state <= IDLE;
            end else begin
              ack <= 1'b1;
              ack_error <= 1'b0;
              ack_data <= wt_rdata[int'(weight_word)*32 +: 32];
              state <= DONE;
            end
          end else if (rst_axi) begin
            state <= CANCEL;
          end
        end

        CANCEL: begin
          if (wt_done) begin
            wt_req <= 1'b0;
            state <= IDLE;
          end
        end

        DONE: begin
          if (rst_axi || !req) begin
            ack <= 1'b0;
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

  // load the bus register at the apply edge
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bus_write <= 1'b0;
    end else begin
      bus_write <= apply && req_write && table_hit && req_wstrb[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (apply && table_hit) begin
      bus_tile <= table_tile;
      bus_group <= table_group;
      bus_entry <= table_entry;
      bus_wdata <= req_wdata[SCORE_W-1:0];
    end
  end

  // Tiles t and 7-t share band column t, which holds one repeater and one
  // return register for both, and the tiles' reset stage.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [1:0] write;
    logic [GROUP_W-1:0] group;
    logic [INDEX_W-1:0] entry;
    logic [SCORE_W-1:0] wdata;
    logic [SCORE_W-1:0] rdata;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        write <= '0;
      end else begin
        write[0] <= bus_write && (bus_tile == 3'(c));
        write[1] <= bus_write && (bus_tile == 3'(OCTANTS - 1 - c));
      end
    end

    always_ff @(posedge core_clk) begin
      group <= bus_group;
      entry <= bus_entry;
      wdata <= bus_wdata;
    end

    // return the addressed tile of the pair
    always_ff @(posedge core_clk) begin
      if (bus_tile == 3'(c)) begin
        rdata <= cfg_rdata[c*SCORE_W +: SCORE_W];
      end else begin
        rdata <= cfg_rdata[(OCTANTS-1-c)*SCORE_W +: SCORE_W];
      end
    end

    // register the tile reset straight from the synchronizer
    always_ff @(posedge core_clk) begin
      column_rst_n[c] <= !core_rst_sync;
    end

    assign cfg_wr[c] = write[0];
    assign cfg_wr[OCTANTS-1-c] = write[1];
    assign cfg_group[c*GROUP_W +: GROUP_W] = group;
    assign cfg_group[(OCTANTS-1-c)*GROUP_W +: GROUP_W] = group;
    assign cfg_entry[c*INDEX_W +: INDEX_W] = entry;
    assign cfg_entry[(OCTANTS-1-c)*INDEX_W +: INDEX_W] = entry;
    assign cfg_wdata[c*SCORE_W +: SCORE_W] = wdata;
    assign cfg_wdata[(OCTANTS-1-c)*SCORE_W +: SCORE_W] = wdata;
    assign column_rdata[c*SCORE_W +: SCORE_W] = rdata;
    assign tile_rst_n[c] = column_rst_n[c];
    assign tile_rst_n[OCTANTS-1-c] = column_rst_n[c];
  end

  // select the column of the addressed tile
  assign read_column = bus_tile[2] ? ~bus_tile[1:0] : bus_tile[1:0];
  assign table_read_back = column_rdata[int'(read_column)*SCORE_W +: SCORE_W];

endmodule
