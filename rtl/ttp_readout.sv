// Readout engine

module ttp_readout (
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic take,
  input  logic [15:0] take_bin,
  input  logic [15:0] take_sequence,
  input  logic [7:0] take_incomplete,
  input  logic [511:0] slot_tag,
  input  logic [511:0] slot_mask,
  output logic read_request,
  output logic [7:0] read_address,
  input  logic read_grant,
  output logic [2:0] beat_select,
  input  logic [127:0] beat_data,
  output logic readout_busy,
  output logic ev_overrun,
  input  logic rd_ready,
  output logic rd_valid,
  output logic [127:0] rd_data,
  output logic rd_last
);

  localparam int BUFFER_DEPTH = 3;
  localparam logic [6:0] ROWS = 7'd64;
  localparam logic [2:0] BEATS = 3'd6;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_DATA,
    PHASE_TRAILER,
    PHASE_DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    KIND_HEADER,
    KIND_DATA,
    KIND_TRAILER
  } kind_t;

  phase_t phase;
  logic [15:0] packet_bin;
  logic [15:0] packet_sequence;
  logic [7:0] packet_incomplete;
  logic overrun;
  logic [6:0] fetch_row;
  logic [15:0] fetch_bin;
  logic [4:0] fetch_slot;
  logic [15:0] fetch_mask;
  logic tag_match;
  logic [1:0] fetch_zero;
  logic inflight;
  logic [1:0] inflight_zero;
  logic [2:0] buffer_beat;
  logic [1:0] buffer_zero;
  logic stage_valid;
  kind_t stage_kind;
  logic [2:0] stage_select;
  logic stage_zero;
  logic [1:0] count;
  logic can_load;
  logic from_buffer;
  logic from_arrival;
  logic load_data;
  logic rows_done;
  logic load_header;
  logic load_trailer;
  logic [127:0] stage_data;

  // packet registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      packet_bin <= '0;
      packet_sequence <= '0;
      packet_incomplete <= '0;
    end else if (take) begin
      packet_bin <= take_bin;
      packet_sequence <= take_sequence;
      packet_incomplete <= take_incomplete;
    end
  end

  // next row to fetch, rows ordered bin by bin and pair by pair
  assign fetch_bin = packet_bin - 16'd7 + {13'd0, fetch_row[5:3]};
  assign fetch_slot = fetch_bin[4:0];
  assign fetch_mask = slot_mask[16*fetch_slot +: 16];
  assign tag_match = slot_tag[16*fetch_slot +: 16] == fetch_bin;
  assign fetch_zero[0] = !tag_match || !fetch_mask[{fetch_row[2:0], 1'b0}];
  assign fetch_zero[1] = !tag_match || !fetch_mask[{fetch_row[2:0], 1'b1}];
  assign read_address = {fetch_slot, fetch_row[2:0]};

  // The column registers take a row two edges after its grant. Ask only when
  // the last beat of the row they hold is loaded into the stage by then.
  assign can_load = {1'b0, count} + {2'b0, stage_valid} < 3'(BUFFER_DEPTH);
  assign from_buffer = buffer_beat != BEATS;
  assign from_arrival = !from_buffer && inflight;
  assign load_data = phase == PHASE_DATA && can_load && (from_buffer || from_arrival);
  assign read_request = (phase == PHASE_HEADER || phase == PHASE_DATA) && fetch_row != ROWS && !inflight && (!from_buffer || (buffer_beat == BEATS - 3'd1 && load_data));
  assign rows_done = fetch_row == ROWS && !inflight && !from_buffer;
  assign load_header = phase == PHASE_HEADER && can_load;
  assign load_trailer = phase == PHASE_TRAILER && can_load;

  // fetch rows
  always_ff @(posedge core_clk) begin
    if (rst) begin
      fetch_row <= '0;
      inflight <= 1'b0;
      inflight_zero <= '0;
      overrun <= 1'b0;
    end else if (take) begin
      fetch_row <= '0;
      inflight <= 1'b0;
      overrun <= 1'b0;
    end else begin
      inflight <= read_grant;
      if (read_grant) begin
        fetch_row <= fetch_row + 7'd1;
        inflight_zero <= fetch_zero;
        if (!tag_match)
          overrun <= 1'b1;
      end
    end
  end

  // row held in the column registers
  always_ff @(posedge core_clk) begin
    if (rst || take) begin
      buffer_beat <= BEATS;
      buffer_zero <= '0;
    end else if (inflight) begin
      buffer_beat <= load_data ? 3'd1 : 3'd0;
      buffer_zero <= inflight_zero;
    end else if (load_data) begin
      buffer_beat <= buffer_beat + 3'd1;
    end
  end

  // packet phases
  always_ff @(posedge core_clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      readout_busy <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (take) begin
            phase <= PHASE_HEADER;
            readout_busy <= 1'b1;
          end
        end
        PHASE_HEADER: begin
          if (load_header)
            phase <= PHASE_DATA;
        end
        PHASE_DATA: begin
          if (rows_done)
            phase <= PHASE_TRAILER;
        end
        PHASE_TRAILER: begin
          if (load_trailer)
            phase <= PHASE_DRAIN;
        end
        default: begin
          if (rd_valid && rd_ready && rd_last) begin
            phase <= PHASE_IDLE;
            readout_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // beat stage
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_kind <= KIND_HEADER;
      stage_select <= '0;
      stage_zero <= 1'b0;
    end else begin
      stage_valid <= load_header || load_data || load_trailer;
      if (load_header)
        stage_kind <= KIND_HEADER;
      else if (load_trailer)
        stage_kind <= KIND_TRAILER;
      else
        stage_kind <= KIND_DATA;
      if (from_buffer) begin
        stage_select <= buffer_beat;
        stage_zero <= buffer_beat >= 3'd3 ? buffer_zero[1] : buffer_zero[0];
      end else begin
        stage_select <= '0;
        stage_zero <= inflight_zero[0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      ev_overrun <= 1'b0;
    else
      ev_overrun <= load_trailer && overrun;
  end

  // build the beat
  assign beat_select = stage_select;

  always_comb begin
    case (stage_kind)
      KIND_HEADER: stage_data = {96'd0, packet_sequence, packet_bin};
      KIND_TRAILER: stage_data = {103'd0, packet_incomplete, overrun, packet_bin};
      default: stage_data = stage_zero ? '0 : beat_data;
    endcase
  end

  ttp_readout_buffer u_buffer (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(stage_valid),
    .push_data(stage_data),
    .push_last(stage_valid && stage_kind == KIND_TRAILER),
    .count(count),
    .rd_ready(rd_ready),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_last(rd_last)
  );

endmodule
