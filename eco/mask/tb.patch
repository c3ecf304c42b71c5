diff -ruN orig/tb/ttp_tb.sv new/tb/ttp_tb.sv
--- orig/tb/ttp_tb.sv
+++ new/tb/ttp_tb.sv
@@ -148,6 +148,7 @@
   `include "ttp_tb_hodoscope.svh"
   `include "ttp_tb_saturation.svh"
   `include "ttp_tb_slots.svh"
+  `include "ttp_tb_masks.svh"
 
   // Select and run the test
   initial begin : main
@@ -172,6 +173,7 @@
           run_gap();
           check_last_word_in_time();
         end
+        run_mask_vectors();
       end
       "incomplete_bin": run_vectors("incomplete_bin");
       "core_reset": run_core_reset();
diff -ruN orig/tb/ttp_tb_axi.svh new/tb/ttp_tb_axi.svh
--- orig/tb/ttp_tb_axi.svh
+++ new/tb/ttp_tb_axi.svh
@@ -5,8 +5,9 @@
   localparam longint START_NEXT = -1;
   localparam longint START_NOW = -2;
 
-  // Stall bready and rready at random on the bench's own accesses
+  // Stall bready and rready at random on the bench's own accesses, or hold them low
   bit axi_random_ready = 1'b0;
+  bit axi_hold_response = 1'b0;
 
   // Last write and read handshake edges, for tests that place resets around them
   longint last_write_edge = -1;
@@ -14,6 +15,7 @@
 
   // Drive the response ready for the coming axi_clk edge
   function automatic logic response_ready();
+    if (axi_hold_response) return 1'b0;
     if (!axi_random_ready) return 1'b1;
     return random32() % 4 != 0;
   endfunction
diff -ruN orig/tb/ttp_tb_masks.svh new/tb/ttp_tb_masks.svh
--- orig/tb/ttp_tb_masks.svh
+++ new/tb/ttp_tb_masks.svh
@@ -0,0 +1,149 @@
+// Layer masks (release 1.2)
+
+  localparam logic [15:0] ADDR_LAYER_MASK = 16'h0200;
+  localparam logic [15:0] ADDR_UNMAPPED_FIRST = 16'h0220;
+  localparam logic [15:0] ADDR_UNMAPPED_LAST = 16'h02FC;
+
+  function automatic logic [15:0] mask_address(input int octant);
+    return ADDR_LAYER_MASK + 16'(4 * octant);
+  endfunction
+
+  // Mask values of the bench's own phases; none is all ones, so a stray write of ones shows
+  logic [15:0] mask_value [8];
+
+  function automatic void draw_mask_values();
+    for (int n = 0; n < 8; n++) begin
+      mask_value[n] = 16'(random32());
+      if (mask_value[n] == 16'hFFFF || mask_value[n] == 16'h0) mask_value[n] = 16'h5A5A ^ 16'(n);
+    end
+  endfunction
+
+  task automatic write_mask_values();
+    for (int n = 0; n < 8; n++) write_expect(mask_address(n), {16'(random32()), mask_value[n]});
+  endtask
+
+  task automatic check_mask_values(input string when);
+    logic [31:0] data;
+
+    for (int n = 0; n < 8; n++) begin
+      read_value(mask_address(n), data);
+      if (data !== {16'h0, mask_value[n]})
+        fail($sformatf("%s: LAYER_MASK%0d reads %h, expected %h", when, n, data, mask_value[n]));
+    end
+  endtask
+
+  // Strobes, read-back of all eight masks, and the addresses around them
+  task automatic check_layer_masks();
+    logic [31:0] data;
+
+    note("config: layer masks, strobes and read-back");
+    draw_mask_values();
+    write_mask_values();
+    check_mask_values("after full writes");
+
+    // Each strobe writes its own byte of one mask, and bytes 2 and 3 write nothing
+    for (int n = 0; n < 8; n++) begin
+      data = random32();
+      write_expect(mask_address(n), data, RESP_OKAY, 4'h1);
+      mask_value[n][7:0] = data[7:0];
+      data = random32();
+      write_expect(mask_address(n), data, RESP_OKAY, 4'h2);
+      mask_value[n][15:8] = data[15:8];
+      write_expect(mask_address(n), ~{mask_value[n], mask_value[n]}, RESP_OKAY, 4'hC);
+      write_expect(mask_address(n), ~{mask_value[n], mask_value[n]}, RESP_OKAY, 4'h0);
+    end
+    check_mask_values("after byte strobes");
+
+    // Unmapped above the masks, and unaligned inside them
+    note("config: addresses 0x0220 to 0x02FC and unaligned mask addresses");
+    for (int address = int'(ADDR_UNMAPPED_FIRST); address <= int'(ADDR_UNMAPPED_LAST); address += 4) begin
+      write_expect(16'(address), 32'hFFFF_FFFF, RESP_SLVERR);
+      read_expect(16'(address), 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
+    end
+    write_expect(16'h01FC, 32'hFFFF_FFFF, RESP_SLVERR);
+    read_expect(16'h01FC, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
+    for (int n = 0; n < 8; n++) begin
+      for (int offset = 1; offset < 4; offset++) begin
+        write_expect(mask_address(n) + 16'(offset), 32'hFFFF_FFFF, RESP_SLVERR);
+        read_expect(mask_address(n) + 16'(offset), 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
+      end
+    end
+    check_mask_values("after refused accesses");
+
+    for (int n = 0; n < 8; n++) mask_value[n] = '0;
+    write_mask_values();
+    check_mask_values("after clearing");
+  endtask
+
+  // Masks set while bins stream with run set, then a core reset in mid-traffic, with a mask write
+  // presented just before it
+  task automatic check_masks_cleared_mid_run();
+    int octant;
+    logic [15:0] late_value;
+    logic [1:0] response;
+    bit completed;
+    longint write_edge;
+
+    note("core reset: layer masks set while the trigger runs");
+    decision_mode = CHECK_IGNORE;
+    draw_mask_values();
+    write_mask_values();
+    write_expect(ADDR_CTRL, 32'h1);
+    background_hits = 1'b1;
+    check_mask_values("before the core reset");
+    wait_cycles(random_range(8, 40));
+
+    octant = random_range(0, 7);
+    late_value = mask_value[octant] ^ 16'h0F0F;
+    write_edge = -1;
+    fork
+      begin
+        axi_write(mask_address(octant), 32'(late_value), 4'hF, response, completed);
+        write_edge = last_write_edge;
+        if (!completed || (response !== RESP_OKAY && response !== RESP_SLVERR))
+          fail("mask write across the core reset not answered once");
+      end
+      begin
+        wait_cycles(random_range(0, 6));
+        background_hits = 1'b0;
+        apply_core_reset(1'b1);
+      end
+    join
+    wait_cycles(16);
+
+    // Every mask reads 0, but a write taken after the reset ends is served normally and holds its value
+    for (int n = 0; n < 8; n++) mask_value[n] = '0;
+    if (write_edge > core_release_edge + 2) mask_value[octant] = late_value;
+    note($sformatf("core reset: mask write to octant %0d answered %b at edge %0d, reset released at edge %0d",
+                   octant, response, write_edge, core_release_edge));
+    if (response === RESP_SLVERR && write_edge > core_release_edge + 2)
+      fail("mask write taken after the core reset answered with SLVERR");
+    check_mask_values("after the core reset");
+    if (mask_value[octant] != 16'h0) begin
+      write_expect(mask_address(octant), 32'h0);
+      mask_value[octant] = '0;
+    end
+    check_cleared_registers();
+  endtask
+
+  // Masks are kept over the AXI resets of the crossing cases
+  task automatic set_masks_for_axi_reset();
+    draw_mask_values();
+    write_mask_values();
+  endtask
+
+  task automatic check_masks_kept_by_axi_reset();
+    note("AXI reset: layer masks kept");
+    check_mask_values("after the AXI resets");
+    for (int n = 0; n < 8; n++) mask_value[n] = '0;
+    write_mask_values();
+  endtask
+
+  // Model vectors: one layer of one octant masked from setup, masks written at every layer
+  // position of running bins, and readout of masked layers
+  task automatic run_mask_vectors();
+    note("layer masks: model vectors");
+    vector_folder = "eco/mask/cases/";
+    play_run("layer_mask");
+    vector_folder = "tests/cases/";
+  endtask
diff -ruN orig/tb/ttp_tb_resets.svh new/tb/ttp_tb_resets.svh
--- orig/tb/ttp_tb_resets.svh
+++ new/tb/ttp_tb_resets.svh
@@ -62,6 +62,7 @@
     if (check_threshold) read_expect(ADDR_THRESHOLD, 32'h0);
     read_expect(ADDR_INFO, LAYER_GROUPS, 32'hFFFF_FFFF);
     for (int c = 0; c < COUNTERS; c++) read_expect(ADDR_COUNTERS + 16'(4 * c), 32'h0);
+    for (int n = 0; n < 8; n++) read_expect(mask_address(n), 32'h0);
   endtask
 
   // Write a known word to each word of the spare weight row
@@ -298,6 +299,7 @@
     end
     read_expect(ADDR_THRESHOLD, 32'h0000_1234);
     check_byte_strobes();
+    check_layer_masks();
     check_every_table_entry();
   endtask
 
@@ -377,6 +379,115 @@
     end
   endtask
 
+  // Core reset while a response waits for its ready and a further write is presented
+  // The waiting response belongs to an access that was answered before the reset, so it must go
+  // out exactly as it was presented. The further write is not offered until the reset has ended,
+  // and is then served normally.
+  localparam logic [31:0] HELD_THRESHOLD = 32'h0000_4B1E;
+  localparam logic [31:0] FURTHER_SHIFT_HID = 32'h0000_0013;
+
+  // Take the response while the reset holds, as its pin rises, and after the slave has left it
+  localparam int HELD_TAKE_POINTS = 3;
+  localparam int HELD_TAKE_CYCLES [HELD_TAKE_POINTS] = '{16, CORE_RESET_CYCLES + 2, CORE_RESET_CYCLES + 12};
+
+  task automatic core_reset_under_held_response(input bit held_read, input int take_cycles);
+    string kind;
+    bit presented;
+    logic [1:0] presented_response;
+    logic [31:0] presented_data;
+    logic [1:0] held_response;
+    logic [31:0] held_data;
+    bit held_completed;
+    longint taken_edge;
+    logic [1:0] further_response;
+    bit further_completed;
+    longint further_edge;
+
+    kind = held_read ? "read" : "write";
+    if (held_read) write_expect(ADDR_THRESHOLD, HELD_THRESHOLD);
+    held_data = 'x;
+    presented_data = 'x;
+    presented_response = 'x;
+    taken_edge = -1;
+    further_edge = -1;
+    further_completed = 1'b0;
+    axi_hold_response = 1'b1;
+    fork
+      begin
+        if (held_read) axi_read(ADDR_THRESHOLD, held_data, held_response, held_completed);
+        else axi_write(ADDR_THRESHOLD, HELD_THRESHOLD, 4'hF, held_response, held_completed);
+        taken_edge = next_edge;
+      end
+      begin
+        // Wait for the response with its ready held low
+        presented = 1'b0;
+        for (int waited = 0; waited < 64 && !presented; waited++) begin
+          @(tick);
+          presented = held_read ? s_axi_rvalid === 1'b1 : s_axi_bvalid === 1'b1;
+        end
+        presented_response = held_read ? s_axi_rresp : s_axi_bresp;
+        presented_data = s_axi_rdata;
+        if (!presented) begin
+          fail($sformatf("held %s: no response presented", kind));
+          axi_hold_response = 1'b0;
+        end else begin
+          // Present the further write, then start the reset, and take the response take_cycles
+          // after the reset pin falls
+          wait_cycles(4);
+          fork
+            begin
+              axi_write(ADDR_SHIFT_HID, FURTHER_SHIFT_HID, 4'hF, further_response, further_completed);
+              further_edge = last_write_edge;
+            end
+            begin
+              wait_cycles(4);
+              fork
+                apply_core_reset();
+                begin
+                  wait_cycles(take_cycles);
+                  axi_hold_response = 1'b0;
+                end
+              join
+            end
+          join
+        end
+      end
+    join
+
+    note($sformatf("held %s response presented as %b, taken at edge %0d as %b, further write taken at edge %0d, reset edges %0d to %0d",
+                   kind, presented_response, taken_edge, held_response, further_edge, core_reset_edge, core_release_edge));
+
+    // The held response goes out as presented before the reset
+    if (presented_response !== RESP_OKAY)
+      fail($sformatf("held %s: response presented as %b before the core reset, expected OKAY", kind, presented_response));
+    if (held_read && presented_data !== HELD_THRESHOLD)
+      fail($sformatf("held read: rdata %h presented before the core reset, expected %h", presented_data, HELD_THRESHOLD));
+    if (!held_completed) begin
+      fail($sformatf("held %s: response never taken", kind));
+    end else begin
+      if (held_response !== presented_response)
+        fail($sformatf("held %s taken %0d cycles after the core reset began: response %b, presented as %b",
+                       kind, take_cycles, held_response, presented_response));
+      if (held_read && held_data !== presented_data)
+        fail($sformatf("held read taken %0d cycles after the core reset began: rdata %h, presented as %h",
+                       take_cycles, held_data, presented_data));
+    end
+
+    // The further write waits for the end of the reset and is then served normally
+    if (!further_completed) begin
+      fail($sformatf("held %s: the further write was never answered", kind));
+    end else begin
+      if (further_response !== RESP_OKAY)
+        fail($sformatf("held %s: the further write was answered %b, expected OKAY", kind, further_response));
+      if (further_edge <= core_release_edge + 2)
+        fail($sformatf("held %s: the further write was taken at edge %0d, while the core reset lasted to edge %0d",
+                       kind, further_edge, core_release_edge + 2));
+    end
+    read_expect(ADDR_SHIFT_HID, FURTHER_SHIFT_HID);
+    read_expect(ADDR_THRESHOLD, 32'h0);
+    write_expect(ADDR_SHIFT_HID, 32'h0);
+  endtask
+
   // Core reset run
   task automatic run_core_reset();
     int stop;
@@ -437,6 +548,12 @@
     read_expect(ADDR_ACCEPT_LATE, 32'h0);
     write_expect(ADDR_ACCEPT_INCOMPLETE, 32'h0);
 
+    // A response waiting for its ready when a core reset begins, with a further write presented
+    for (int point = 0; point < HELD_TAKE_POINTS; point++) begin
+      core_reset_under_held_response(1'b0, HELD_TAKE_CYCLES[point]);
+      core_reset_under_held_response(1'b1, HELD_TAKE_CYCLES[point]);
+    end
+
     // Every cycle of a crossing transfer, with bins streaming so that weight accesses wait for slots
     write_spare_row(SPARE_BANK);
     write_probe_entry(1'b1);
@@ -455,8 +572,9 @@
     // Clear what the background bins left in the trigger path
     wait_cycles(64);
     apply_core_reset();
+    check_masks_cleared_mid_run();
 
-    // Tables and weights survive: replay the workload with the settings alone
+    // Tables and weights survive, and no mask is left: replay the workload with the settings alone
     note("replay after core reset");
     play_setup(1'b0);
     play_stimulus();
@@ -479,6 +597,7 @@
     // Every cycle of a crossing transfer, with bins streaming so that weight accesses wait for slots
     write_spare_row(SPARE_BANK);
     write_probe_entry(1'b0);
+    set_masks_for_axi_reset();
     background_hits = 1'b1;
     axi_random_ready = 1'b1;
     for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
@@ -491,6 +610,8 @@
     @(tick);
     drive_idle();
 
+    check_masks_kept_by_axi_reset();
+
     // Clear what the background bins left in the trigger path
     wait_cycles(64);
     apply_core_reset();
diff -ruN orig/tb/ttp_tb_vectors.svh new/tb/ttp_tb_vectors.svh
--- orig/tb/ttp_tb_vectors.svh
+++ new/tb/ttp_tb_vectors.svh
@@ -35,13 +35,14 @@
   endfunction
 
   bit vectors_loaded = 1'b0;
+  string vector_folder = "tests/cases/";
 
   task automatic load_vectors(input string run);
     string base;
     string path;
     int errors_before;
 
-    base = {"tests/cases/", run};
+    base = {vector_folder, run};
     errors_before = error_count;
     vectors_loaded = 1'b0;
     note($sformatf("loading vectors %s_*.hex", base));
