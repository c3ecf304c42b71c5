diff -ruN orig/rtl/ttp_axi_slave.sv new/rtl/ttp_axi_slave.sv
--- orig/rtl/ttp_axi_slave.sv
+++ new/rtl/ttp_axi_slave.sv
@@ -1,6 +1,8 @@
 // AXI4-Lite slave
 
-module ttp_axi_slave (
+module ttp_axi_slave
+  import ttp_pkg::*;
+(
   input  logic axi_clk,
   input  logic rst_axi,
   input  logic core_rst,
@@ -26,12 +28,13 @@
   output logic req,
   output logic req_write,
   output logic [13:2] req_addr,
-  output logic [3:0] req_region,
+  output logic [4:0] req_region,
   output logic [31:0] req_wdata,
   output logic [3:0] req_wstrb,
   input  logic ack,
   input  logic ack_error,
-  input  logic [31:0] ack_data
+  input  logic [31:0] ack_data,
+  input  logic [OCTANTS*LAYERS-1:0] layer_mask
 );
 
   typedef enum logic [2:0] {
@@ -52,7 +55,10 @@
   logic write_pending;
   logic read_pending;
   logic [15:0] offer_addr;
-  logic [3:0] offer_region;
+  logic [4:0] offer_region;
+  logic [LAYERS-1:0] mask_value;
+  logic mask_error;
+  logic [31:0] core_data;
 
   assign write_pending = s_axi_awvalid && s_axi_wvalid;
   assign read_pending = s_axi_arvalid;
@@ -118,8 +124,8 @@
         WAIT: begin
           if (core_rst || ack) begin
             req <= 1'b0;
-            response_error <= core_rst || ack_error;
-            response_data <= core_rst ? '0 : ack_data;
+            response_error <= core_rst || mask_error;
+            response_data <= core_rst ? '0 : core_data;
             if (req_write) begin
               s_axi_bvalid <= 1'b1;
               state <= WRITE_RESPONSE;
@@ -161,7 +167,8 @@
     .control(offer_region[0]),
     .counter(offer_region[1]),
     .table_entry(offer_region[2]),
-    .weight(offer_region[3])
+    .weight(offer_region[3]),
+    .layer_mask(offer_region[4])
   );
 
   // capture the request
@@ -177,6 +184,20 @@
     end
   end
 
+  // The core answers a layer-mask access at once as it answers an unmapped address, so its request
+  // machine stays as in release 1.1. The response register takes the mask and OKAY in its place.
+  always_comb begin
+    mask_value = '0;
+    for (int n = 0; n < OCTANTS; n++) begin
+      if (req_addr[4:2] == 3'(n)) begin
+        mask_value = layer_mask[n*LAYERS +: LAYERS];
+      end
+    end
+  end
+
+  assign mask_error = ack_error && !req_region[4];
+  assign core_data = req_region[4] ? {16'd0, mask_value} : ack_data;
+
   // drive the ports
   assign s_axi_awready = write_ready;
   assign s_axi_wready = write_ready;
diff -ruN orig/rtl/ttp_config.sv new/rtl/ttp_config.sv
--- orig/rtl/ttp_config.sv
+++ new/rtl/ttp_config.sv
@@ -12,7 +12,7 @@
   input  logic req,
   input  logic req_write,
   input  logic [13:2] req_addr,
-  input  logic [3:0] req_region,
+  input  logic [4:0] req_region,
   input  logic [31:0] req_wdata,
   input  logic [3:0] req_wstrb,
   output logic ack,
@@ -49,7 +49,11 @@
   output logic [OCTANTS*GROUP_W-1:0] cfg_group,
   output logic [OCTANTS*INDEX_W-1:0] cfg_entry,
   output logic [OCTANTS*SCORE_W-1:0] cfg_wdata,
-  input  logic [OCTANTS*SCORE_W-1:0] cfg_rdata
+  input  logic [OCTANTS*SCORE_W-1:0] cfg_rdata,
+
+  output logic [OCTANTS-1:0] mask_write,
+  output logic [LAYERS-1:0] mask_wdata,
+  output logic [1:0] mask_wstrb
 );
 
   localparam int COLUMNS = OCTANTS / 2;
@@ -253,6 +257,14 @@
 
   assign register_value = control_hit ? control_value : {16'd0, counter_value};
 
+  // layer mask writes, applied in the feeder
+  for (genvar n = 0; n < OCTANTS; n++) begin : g_mask_write
+    assign mask_write[n] = apply && req_write && req_region[4] && (req_addr[4:2] == 3'(n));
+  end
+
+  assign mask_wdata = req_wdata[LAYERS-1:0];
+  assign mask_wstrb = req_wstrb[1:0];
+
   // weight staging and port
   assign staging_write = apply && req_write && weight_hit;
 
diff -ruN orig/rtl/ttp_config_decode.sv new/rtl/ttp_config_decode.sv
--- orig/rtl/ttp_config_decode.sv
+++ new/rtl/ttp_config_decode.sv
@@ -7,7 +7,8 @@
   output logic control,
   output logic counter,
   output logic table_entry,
-  output logic weight
+  output logic weight,
+  output logic layer_mask
 );
 
   localparam int COUNTERS = 9;
@@ -29,4 +30,7 @@
   // weight rows at 0x8000-0x87FC
   assign weight = aligned && (address[15:11] == 5'b10000);
 
+  // layer masks at 0x0200-0x021C
+  assign layer_mask = aligned && (address[15:5] == 11'h010);
+
 endmodule
diff -ruN orig/rtl/ttp_feeder.sv new/rtl/ttp_feeder.sv
--- orig/rtl/ttp_feeder.sv
+++ new/rtl/ttp_feeder.sv
@@ -5,11 +5,16 @@
 (
   input  logic core_clk,
   input  logic rst,
+  input  logic scan_en,
   input  logic [OCTANTS*WIRES*CODE_W-1:0] hit_code,
   input  logic hit_valid,
   input  logic [LAYER_W-1:0] hit_layer,
   input  logic [15:0] hit_bin,
   input  logic run,
+  input  logic [OCTANTS-1:0] mask_write,
+  input  logic [LAYERS-1:0] mask_wdata,
+  input  logic [1:0] mask_wstrb,
+  output logic [OCTANTS*LAYERS-1:0] layer_mask,
   output logic [OCTANTS*WIRES*CODE_W-1:0] tile_code,
   output logic [OCTANTS*CODE_W-1:0] tile_left,
   output logic [OCTANTS*CODE_W-1:0] tile_right,
@@ -44,6 +49,8 @@
   logic layer_match;
   logic follows;
   logic breaks;
+  logic [OCTANTS-1:0] masked;
+  logic [OCTANTS*OCTANT_W-1:0] scored;
 
   // hit input register
   always_ff @(posedge core_clk) begin
@@ -94,20 +101,66 @@
     end
   end
 
+  // layer masks, on a gated branch in each band column
+  // Octants c and 7-c share band column c, as the tiles do. Each column selects its masks by a one-hot copy
+  // of the layer register of its own, so the select is a short AND-OR and only one gate stands between the
+  // hit input register and the tile pins.
+  for (genvar c = 0; c < OCTANTS / 2; c++) begin : g_mask_column
+    logic mask_clk;
+    logic [LAYERS-1:0] layer_copy;
+
+    always_ff @(posedge core_clk) begin
+      layer_copy <= LAYERS'(1) << hit_layer;
+    end
+
+    ttp_clock_gate u_mask_gate (
+      .clk(core_clk),
+      .enable(mask_write[c] || mask_write[OCTANTS-1-c] || rst),
+      .test_enable(scan_en),
+      .gated_clk(mask_clk)
+    );
+
+    for (genvar side = 0; side < 2; side++) begin : g_octant
+      localparam int N = (side == 0) ? c : OCTANTS - 1 - c;
+      logic [LAYERS-1:0] mask;
+
+      always_ff @(posedge mask_clk) begin
+        if (rst) begin
+          mask <= '0;
+        end else if (mask_write[N]) begin
+          if (mask_wstrb[0]) begin
+            mask[7:0] <= mask_wdata[7:0];
+          end
+          if (mask_wstrb[1]) begin
+            mask[15:8] <= mask_wdata[15:8];
+          end
+        end
+      end
+
+      assign layer_mask[N*LAYERS +: LAYERS] = mask;
+      assign masked[N] = |(mask & layer_copy);
+    end
+  end
+
+  // clear masked codes
+  for (genvar n = 0; n < OCTANTS; n++) begin : g_scored
+    assign scored[n*OCTANT_W +: OCTANT_W] = code[n*OCTANT_W +: OCTANT_W] & {OCTANT_W{!masked[n]}};
+  end
+
   // drive the tiles
-  assign tile_code = code;
+  assign tile_code = scored;
   assign tile_valid = valid;
   assign tile_close = close_next || breaks;
   assign tile_run = layer_run;
   assign tile_layer = layer;
 
-  // exchange the edge wires
+  // exchange the edge wires, masked as the octant's own
   for (genvar t = 0; t < OCTANTS; t++) begin : g_edge
     localparam int LEFT = (t + OCTANTS - 1) % OCTANTS;
     localparam int RIGHT = (t + 1) % OCTANTS;
 
-    assign tile_left[t*CODE_W +: CODE_W] = code[LEFT*OCTANT_W + (WIRES-1)*CODE_W +: CODE_W];
-    assign tile_right[t*CODE_W +: CODE_W] = code[RIGHT*OCTANT_W +: CODE_W];
+    assign tile_left[t*CODE_W +: CODE_W] = scored[LEFT*OCTANT_W + (WIRES-1)*CODE_W +: CODE_W];
+    assign tile_right[t*CODE_W +: CODE_W] = scored[RIGHT*OCTANT_W +: CODE_W];
   end
 
   // report layers and closes to the history
diff -ruN orig/rtl/ttp_top.sv new/rtl/ttp_top.sv
--- orig/rtl/ttp_top.sv
+++ new/rtl/ttp_top.sv
@@ -71,7 +71,7 @@
   logic req;
   logic req_write;
   logic [13:2] req_addr;
-  logic [3:0] req_region;
+  logic [4:0] req_region;
   logic [31:0] req_wdata;
   logic [3:0] req_wstrb;
   logic ack;
@@ -100,6 +100,11 @@
   logic [OCTANTS*SCORE_W-1:0] cfg_wdata;
   logic [OCTANTS*SCORE_W-1:0] cfg_rdata;
 
+  logic [OCTANTS-1:0] mask_write;
+  logic [LAYERS-1:0] mask_wdata;
+  logic [1:0] mask_wstrb;
+  logic [OCTANTS*LAYERS-1:0] layer_mask;
+
   logic [OCTANTS*OCTANT_BITS-1:0] tile_code;
   logic [OCTANTS*CODE_W-1:0] tile_left;
   logic [OCTANTS*CODE_W-1:0] tile_right;
@@ -196,7 +201,8 @@
     .req_wstrb(req_wstrb),
     .ack(ack),
     .ack_error(ack_error),
-    .ack_data(ack_data)
+    .ack_data(ack_data),
+    .layer_mask(layer_mask)
   );
 
   // registers, counters and table bus
@@ -242,18 +248,26 @@
     .cfg_group(cfg_group),
     .cfg_entry(cfg_entry),
     .cfg_wdata(cfg_wdata),
-    .cfg_rdata(cfg_rdata)
+    .cfg_rdata(cfg_rdata),
+    .mask_write(mask_write),
+    .mask_wdata(mask_wdata),
+    .mask_wstrb(mask_wstrb)
   );
 
   // hit feeders and framing
   ttp_feeder u_feeder (
     .core_clk(core_clk),
     .rst(core_rst),
+    .scan_en(scan_en),
     .hit_code({hit_o7_code, hit_o6_code, hit_o5_code, hit_o4_code, hit_o3_code, hit_o2_code, hit_o1_code, hit_o0_code}),
     .hit_valid(hit_valid),
     .hit_layer(hit_layer),
     .hit_bin(hit_bin),
     .run(run),
+    .mask_write(mask_write),
+    .mask_wdata(mask_wdata),
+    .mask_wstrb(mask_wstrb),
+    .layer_mask(layer_mask),
     .tile_code(tile_code),
     .tile_left(tile_left),
     .tile_right(tile_right),
