// INT8 perceptron

module ttp_perceptron (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic head_valid,
  input  logic [16*8-1:0] head_x,
  input  logic [2:0] head_bank,
  input  logic [4:0] head_shift_hid,
  input  logic [4:0] head_shift_out,
  input  logic [15:0] head_threshold,
  input  logic [15:0] head_bin,
  input  logic head_run,
  output logic head_pop,
  input  logic wt_req,
  input  logic wt_we,
  input  logic [6:0] wt_addr,
  input  logic [127:0] wt_wdata,
  output logic wt_done,
  output logic [127:0] wt_rdata,
  output logic result_valid,
  output logic signed [19:0] result_sum,
  output logic [4:0] result_shift_out,
  output logic [15:0] result_threshold,
  output logic [15:0] result_bin,
  output logic result_run
);

  localparam int INPUTS = 16;
  localparam int HIDDEN = 12;
  localparam int OUTPUT_ROW = HIDDEN;
  localparam int PASS_CYCLES = 16;
  localparam int GROUPS = 4;

  logic pass_active;
  logic [3:0] pass_cycle;
  logic pass_start;
  logic pass_read;
  logic port_req;
  logic port_we;
  logic [6:0] port_addr;
  logic [127:0] port_wdata;
  logic port_clk;
  logic axi_busy;
  logic axi_go;
  logic macro_ce;
  logic macro_we;
  logic [6:0] macro_addr;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;
  logic read_pass;
  logic [3:0] read_row;
  logic read_axi;
  logic read_axi_we;
  logic row_pass;
  logic [3:0] row_index;
  logic [127:0] row_data;
  logic row_clk;
  logic read_clk;
  logic settings_clk;
  logic output_next;
  logic output_go;
  logic [7:0] operand [INPUTS];
  logic product_hidden;
  logic product_load;
  logic product_valid;
  logic product_output;
  logic [3:0] product_row;
  logic [4:0] product_shift;
  logic product_clk;
  logic signed [15:0] product [INPUTS];
  logic partial_valid;
  logic partial_output;
  logic [3:0] partial_row;
  logic [4:0] partial_shift;
  logic partial_clk;
  logic signed [17:0] partial [GROUPS];
  logic sum_valid;
  logic sum_output;
  logic [3:0] sum_row;
  logic [4:0] sum_shift;
  logic sum_clk;
  logic signed [19:0] sum;
  logic signed [19:0] sum_shifted;
  logic [6:0] hidden_next;
  logic hidden_write;
  logic hidden_clk;
  logic [6:0] hidden [HIDDEN-1];

  // sequence the passes
  // A pass reads rows 0 to 12 in its first 13 cycles and leaves the other
  // three of its 16 cycles to weight accesses from the configuration port.
  assign pass_start = head_valid && (!pass_active || (pass_cycle == 4'(PASS_CYCLES - 1)));
  assign pass_read = pass_active && (pass_cycle <= 4'(OUTPUT_ROW));

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_cycle <= '0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_cycle <= '0;
    end else if (pass_active) begin
      pass_active <= (pass_cycle != 4'(PASS_CYCLES - 1));
      pass_cycle <= pass_cycle + 1'b1;
    end
  end

  // release the queue after the last hidden row
  assign head_pop = pass_active && (pass_cycle == 4'(HIDDEN + 1));

  // register the weight port next to the macros
  // The configuration registers sit at the west end, so the request, address and
  // row cross the band in a cycle of their own.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_req <= 1'b0;
    end else begin
      port_req <= wt_req;
    end
  end

  ttp_clock_gate u_port_gate (
    .clk(clk),
    .enable(wt_req),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_we <= wt_we;
    port_addr <= wt_addr;
    port_wdata <= wt_wdata;
  end

  // serve weight accesses in free cycles
  // The registered request falls two edges after wt_done, so an access stays
  // busy until then and is never served twice.
  assign axi_go = port_req && !axi_busy && !pass_read && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_busy <= 1'b0;
    end else if (axi_go) begin
      axi_busy <= 1'b1;
    end else if (!port_req) begin
      axi_busy <= 1'b0;
    end
  end

  // drive the weight macros
  assign macro_ce = pass_read || axi_go;
  assign macro_we = axi_go && port_we;
  assign macro_addr = pass_read ? {head_bank, pass_cycle} : port_addr;

  ttp_sram_128x64 u_weights_a (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(port_wdata[63:0]),
    .rdata(rdata_a)
  );

  ttp_sram_128x64 u_weights_b (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(port_wdata[127:64]),
    .rdata(rdata_b)
  );

  // track the reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pass <= 1'b0;
      read_axi <= 1'b0;
      row_pass <= 1'b0;
      wt_done <= 1'b0;
    end else begin
      read_pass <= pass_read;
      read_axi <= axi_go;
      row_pass <= read_pass;
      wt_done <= read_axi;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= pass_cycle;
    read_axi_we <= port_we;
    row_index <= read_row;
  end

  // capture read data in the cycle after the read
  // Row 12 stays in row_data until the output products are taken, because
  // nothing else loads it before the next pass reads row 0.
  ttp_clock_gate u_row_gate (
    .clk(clk),
    .enable(read_pass),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= {rdata_b, rdata_a};
  end

  ttp_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_axi && !read_axi_we),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    wt_rdata <= {rdata_b, rdata_a};
  end

  // keep the output settings of the pass
  ttp_clock_gate u_settings_gate (
    .clk(clk),
    .enable(head_pop),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    result_shift_out <= head_shift_out;
    result_threshold <= head_threshold;
    result_bin <= head_bin;
    result_run <= head_run;
  end

  // load the multiplier operands
  // The operands are registered one cycle ahead, so the multipliers see no select.
  // In the cycle in which the last hidden unit is written, they take the hidden
  // units (the last one straight from the ReLU stage), and in every other cycle x.
  assign output_next = hidden_write && (sum_row == 4'(HIDDEN - 1));

  for (genvar j = 0; j < INPUTS; j++) begin : g_operand
    if (j < HIDDEN - 1) begin : g_stored
      always_ff @(posedge clk) begin
        operand[j] <= output_next ? {1'b0, hidden[j]} : head_x[j*8 +: 8];
      end
    end else if (j == HIDDEN - 1) begin : g_last
      always_ff @(posedge clk) begin
        operand[j] <= output_next ? {1'b0, hidden_next} : head_x[j*8 +: 8];
      end
    end else begin : g_input_only
      always_ff @(posedge clk) begin
        operand[j] <= output_next ? 8'd0 : head_x[j*8 +: 8];
      end
    end
  end

  // multiply a row by x or by the hidden units
  assign product_hidden = row_pass && (row_index != 4'(OUTPUT_ROW));
  assign product_load = product_hidden || output_go;

  ttp_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  for (genvar j = 0; j < INPUTS; j++) begin : g_multiply
    always_ff @(posedge product_clk) begin
      product[j] <= signed'(row_data[j*8 +: 8]) * signed'(operand[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_go <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      output_go <= output_next;
      product_valid <= product_load;
    end
  end

  always_ff @(posedge clk) begin
    product_output <= output_go;
    product_row <= row_index;
    product_shift <= head_shift_hid;
  end

  // add the products in groups of four
  ttp_clock_gate u_partial_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_partial
    always_ff @(posedge partial_clk) begin
      partial[g] <= 18'(product[4*g]) + 18'(product[4*g+1]) + 18'(product[4*g+2]) + 18'(product[4*g+3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_output <= product_output;
    partial_row <= product_row;
    partial_shift <= product_shift;
  end

  // add the groups
  ttp_clock_gate u_sum_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]) + 20'(partial[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_output <= partial_output;
    sum_row <= partial_row;
    sum_shift <= partial_shift;
  end

  // apply ReLU, shift and saturate
  assign sum_shifted = sum >>> sum_shift;
  assign hidden_next = (sum <= 20'sd0) ? 7'd0 : (sum_shifted > 20'sd127) ? 7'd127 : sum_shifted[6:0];
  assign hidden_write = sum_valid && !sum_output;

  // keep the hidden units but the last, which goes straight into its operand
  ttp_clock_gate u_hidden_gate (
    .clk(clk),
    .enable(hidden_write),
    .test_enable(scan_en),
    .gated_clk(hidden_clk)
  );

  for (genvar k = 0; k < HIDDEN - 1; k++) begin : g_hidden
    always_ff @(posedge hidden_clk) begin
      if (sum_row == 4'(k)) begin
        hidden[k] <= hidden_next;
      end
    end
  end

  // hand the output sum to the decision
  assign result_valid = sum_valid && sum_output;
  assign result_sum = sum;

endmodule
