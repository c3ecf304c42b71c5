// Configuration address decoder

module ttp_config_decode
  import ttp_pkg::*;
(
  input  logic [15:0] address,
  output logic control,
  output logic counter,
  output logic table_entry,
  output logic weight
);

  localparam int COUNTERS = 9;

  logic aligned;

  // Unaligned byte addresses are unmapped.
  assign aligned = (address[1:0] == 2'b00);

  // settings and INFO at 0x0000-0x0014
  assign control = aligned && (address[15:5] == '0) && (address[4:2] <= 3'd5);

  // status counters at 0x0100-0x0120
  assign counter = aligned && (address[15:6] == 10'h004) && (address[5:2] < 4'(COUNTERS));

  // score tables at 0x4000, groups past LAYER_GROUPS unmapped
  assign table_entry = aligned && (address[15:14] == 2'b01) && (address[10:8] < GROUP_W'(LAYER_GROUPS));

  // weight rows at 0x8000-0x87FC
  assign weight = aligned && (address[15:11] == 5'b10000);

endmodule
