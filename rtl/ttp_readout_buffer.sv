// Readout output buffer

// rd_ready reaches only register enables here, so the port is timed to flops
// and the reader never sees it.
module ttp_readout_buffer (
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [127:0] push_data,
  input  logic push_last,
  output logic [1:0] count,
  input  logic rd_ready,
  output logic rd_valid,
  output logic [127:0] rd_data,
  output logic rd_last
);

  logic [127:0] entry0_data;
  logic [127:0] entry1_data;
  logic entry0_last;
  logic entry1_last;
  logic [127:0] head_data;
  logic head_last;
  logic [1:0] entry_clk;
  logic [1:0] entry_load;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] stored;
  logic output_free;
  logic output_load;
  logic data_clk;
  logic store;
  logic unload;

  // move the head or the bypass into the output register
  assign head_data = read_pointer ? entry1_data : entry0_data;
  assign head_last = read_pointer ? entry1_last : entry0_last;
  assign output_free = !rd_valid || rd_ready;
  assign unload = output_free && stored != 2'd0;
  assign output_load = output_free && (stored != 2'd0 || push);
  assign store = push && !(output_free && stored == 2'd0);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else if (output_free) begin
      rd_valid <= stored != 2'd0 || push;
      rd_last <= stored != 2'd0 ? head_last : push && push_last;
    end
  end

  ttp_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= stored != 2'd0 ? head_data : push_data;
  end

  // two entries behind the output register
  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      stored <= '0;
    end else begin
      if (store)
        write_pointer <= !write_pointer;
      if (unload)
        read_pointer <= !read_pointer;
      if (store && !unload)
        stored <= stored + 2'd1;
      else if (unload && !store)
        stored <= stored - 2'd1;
    end
  end

  assign entry_load[0] = store && !write_pointer;
  assign entry_load[1] = store && write_pointer;

  ttp_clock_gate u_entry0_gate (
    .clk(core_clk),
    .enable(entry_load[0]),
    .test_enable(scan_en),
    .gated_clk(entry_clk[0])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_data <= push_data;
    entry0_last <= push_last;
  end

  ttp_clock_gate u_entry1_gate (
    .clk(core_clk),
    .enable(entry_load[1]),
    .test_enable(scan_en),
    .gated_clk(entry_clk[1])
  );

  always_ff @(posedge entry_clk[1]) begin
    entry1_data <= push_data;
    entry1_last <= push_last;
  end

  // occupancy seen by the reader
  assign count = stored + {1'b0, rd_valid};

endmodule
