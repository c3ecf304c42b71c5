// Tile score tables

module ttp_tile_table
  import ttp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write,
  input  logic [GROUP_W-1:0] group,
  input  logic [INDEX_W-1:0] entry,
  input  logic [SCORE_W-1:0] wdata,
  output logic [LAYER_GROUPS*TABLE_BITS-1:0] tables,
  output logic [SCORE_W-1:0] rdata
);

  logic [SCORE_W-1:0] read_value;

  for (genvar g = 0; g < LAYER_GROUPS; g++) begin : g_group
    logic group_write;
    logic group_clk;
    logic [TABLE_BITS-1:0] entries;

    // gate the group on its own writes
    assign group_write = write && (group == GROUP_W'(g));

    ttp_clock_gate u_gate (
      .clk(clk),
      .enable(group_write),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    // write the addressed entry
    for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_entry
      always_ff @(posedge group_clk) begin
        if (entry == INDEX_W'(e)) begin
          entries[e*SCORE_W +: SCORE_W] <= wdata;
        end
      end
    end

    assign tables[g*TABLE_BITS +: TABLE_BITS] = entries;
  end

  // select the read-back entry
  always_comb begin
    read_value = '0;
    for (int g = 0; g < LAYER_GROUPS; g++) begin
      if (group == GROUP_W'(g)) begin
        read_value = tables[(g*TABLE_ENTRIES+int'(entry))*SCORE_W +: SCORE_W];
      end
    end
  end

  // register the read-back
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= '0;
    end else begin
      rdata <= read_value;
    end
  end

endmodule
