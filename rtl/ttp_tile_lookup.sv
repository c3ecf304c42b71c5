// Tile table lookup

module ttp_tile_lookup
  import ttp_pkg::*;
(
  input  logic clk,
  input  logic [LAYER_GROUPS*TABLE_BITS-1:0] tables,
  input  logic [LAYER_W-1:0] layer,
  input  logic [CODE_W-1:0] left,
  input  logic [WIRES*CODE_W-1:0] code,
  input  logic [CODE_W-1:0] right,
  output logic [WIRES*SCORE_W-1:0] scores
);

  localparam int CODES = 1 << CODE_W;

  logic [GROUP_W-1:0] group;
  logic [TABLE_BITS-1:0] selected;
  logic [TABLE_BITS-1:0] active;
  logic [(WIRES+2)*CODE_W-1:0] row;
  logic [CODES-1:0] row_onehot [WIRES+2];

  // map the layer to its group
  assign group = GROUP_W'(int'(layer) * LAYER_GROUPS / LAYERS);

  // select the group table
  always_comb begin
    selected = '0;
    for (int g = 0; g < LAYER_GROUPS; g++) begin
      if (group == GROUP_W'(g)) begin
        selected = tables[g*TABLE_BITS +: TABLE_BITS];
      end
    end
  end

  // load the active table
  always_ff @(posedge clk) begin
    active <= selected;
  end

  // decode every code of the row
  assign row = {right, code, left};

  for (genvar p = 0; p < WIRES+2; p++) begin : g_decode
    always_comb begin
      row_onehot[p] = '0;
      row_onehot[p][row[p*CODE_W +: CODE_W]] = 1'b1;
    end
  end

  // The index of each wire is held as three one-hot codes rather than six
  // bits, so the select decode sits in this stage and the lookup stage is
  // only the AND-OR tree from the active table.
  for (genvar w = 0; w < WIRES; w++) begin : g_wire
    logic [CODES-1:0] select_left;
    logic [CODES-1:0] select_own;
    logic [CODES-1:0] select_right;
    logic [SCORE_W-1:0] by_right [CODES][CODES];
    logic [SCORE_W-1:0] by_own [CODES];
    logic [SCORE_W-1:0] score;

    // delay the index beside the active table
    always_ff @(posedge clk) begin
      select_left <= row_onehot[w];
      select_own <= row_onehot[w+1];
      select_right <= row_onehot[w+2];
    end

    // pick the entry by right, own, then left code
    always_comb begin
      for (int l = 0; l < CODES; l++) begin
        for (int o = 0; o < CODES; o++) begin
          by_right[l][o] = '0;
          for (int r = 0; r < CODES; r++) begin
            by_right[l][o] = by_right[l][o] | ({SCORE_W{select_right[r]}} & active[((l*CODES+o)*CODES+r)*SCORE_W +: SCORE_W]);
          end
        end
      end
      for (int l = 0; l < CODES; l++) begin
        by_own[l] = '0;
        for (int o = 0; o < CODES; o++) begin
          by_own[l] = by_own[l] | ({SCORE_W{select_own[o]}} & by_right[l][o]);
        end
      end
      score = '0;
      for (int l = 0; l < CODES; l++) begin
        score = score | ({SCORE_W{select_left[l]}} & by_own[l]);
      end
    end

    // register the score
    always_ff @(posedge clk) begin
      scores[w*SCORE_W +: SCORE_W] <= score;
    end
  end

endmodule
