--- a/rtl/control_regs.v
+++ b/rtl/control_regs.v
@@ -38,7 +38,7 @@
     localparam [5:0]  ADDR_ERROR    = 6'h05;
     localparam [5:0]  ADDR_TILES    = 6'h06;
 
-    localparam [31:0] ID_VALUE      = 32'h464E4301;
+    localparam [31:0] ID_VALUE      = 32'h464E4302;
 
     function [5:0] clamp_tiles;
         input [5:0] value;
--- a/rtl/fncc.v
+++ b/rtl/fncc.v
@@ -638,6 +638,7 @@
     wire [4:0]   pick_tile_y;
     wire         pick_final;
     wire         pick_overflow;
+    wire         pick_frame;
     wire [7:0]   pick_region;
     wire [31:0]  pick_floor;
     wire         read_grant;
@@ -673,6 +674,7 @@
         .tile_region   (pick_region),
         .tile_final    (pick_final),
         .tile_overflow (pick_overflow),
+        .tile_frame    (pick_frame),
         .read_grant    (read_grant),
         .read_en       (picker_read_en),
         .read_addr     (picker_read_addr),
@@ -720,6 +722,7 @@
         .cfg_done          (cfg_done),
         .tile_allow        (tile_allow),
         .tile_start        (tile_start),
+        .tile_frame        (map_frame),
         .tpl_allow         (tpl_allow),
         .tpl_start         (tpl_start),
         .tpl_done          (tpl_done),
@@ -777,6 +780,7 @@
         .pick_tile_y       (pick_tile_y),
         .pick_final        (pick_final),
         .pick_overflow     (pick_overflow),
+        .pick_frame        (pick_frame),
         .pick_region       (pick_region),
         .pick_floor        (pick_floor),
         .read_grant        (read_grant),
--- a/rtl/pass_sequencer.v
+++ b/rtl/pass_sequencer.v
@@ -13,6 +13,7 @@
 
     output reg          tile_allow,
     input  wire         tile_start,
+    input  wire         tile_frame,
     output wire         tpl_allow,
     input  wire         tpl_start,
     input  wire         tpl_done,
@@ -75,6 +76,7 @@
     output reg  [4:0]   pick_tile_y,
     output reg          pick_final,
     output wire         pick_overflow,
+    output wire         pick_frame,
     output wire [7:0]   pick_region,
     output wire [31:0]  pick_floor,
     output wire         read_grant,
@@ -126,6 +128,7 @@
     reg  [4:0]  slot_y [0:1];
     reg  [1:0]  slot_final;
     reg  [1:0]  slot_overflow;
+    reg  [1:0]  slot_frame;
     reg         pick_slot;
 
     // row engine and buffers
@@ -178,6 +181,7 @@
     assign flush         = hold;
     assign busy          = (in_flight != 2'd0) | (template_phase != TEMPLATE_IDLE);
     assign pick_overflow = slot_overflow[pick_slot];
+    assign pick_frame    = slot_frame[pick_slot];
     assign pick_region   = region_number;
     assign pick_floor    = work_floor;
     assign read_grant    = ~normalizer_busy & ~hold;
@@ -475,6 +479,11 @@
         end
     end
 
+    // A framing error of beat 0 comes with tile_start, while tile_slot still
+    // names the new tile's slot. Later beats' errors come after tile_slot has
+    // moved on to the next one.
+    wire        frame_slot = tile_start ? tile_slot : ~tile_slot;
+
     // tile tags and overflow
     always @(posedge clk) begin
         if (tile_start) begin
@@ -487,6 +496,7 @@
         if (!rst_n) begin
             slot_final    <= 2'b00;
             slot_overflow <= 2'b00;
+            slot_frame    <= 2'b00;
             row_tag_slot  <= 2'b00;
             row_tag_tile  <= 2'b00;
             row_tag_head  <= 1'b0;
@@ -501,6 +511,7 @@
             pick_final    <= 1'b0;
         end else if (hold) begin
             slot_overflow <= 2'b00;
+            slot_frame    <= 2'b00;
             row_tag_tile  <= 2'b00;
             row_tag_head  <= 1'b0;
             row_tag_tail  <= 1'b0;
@@ -511,6 +522,10 @@
             if (tile_start) begin
                 slot_final[tile_slot]    <= final_tile;
                 slot_overflow[tile_slot] <= 1'b0;
+                slot_frame[tile_slot]    <= 1'b0;
+            end
+            if (tile_frame) begin
+                slot_frame[frame_slot] <= 1'b1;
             end
 
             // row passes
--- a/rtl/peak_picker.v
+++ b/rtl/peak_picker.v
@@ -20,6 +20,7 @@
     input  wire [7:0]  tile_region,
     input  wire        tile_final,
     input  wire        tile_overflow,
+    input  wire        tile_frame,
 
     input  wire        read_grant,
     output wire        read_en,
@@ -97,6 +98,7 @@
     reg  [7:0]  region;
     reg         final_tile;
     reg         overflow;
+    reg         frame;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -108,6 +110,7 @@
             region     <= 8'd0;
             final_tile <= 1'b0;
             overflow   <= 1'b0;
+            frame      <= 1'b0;
         end else begin
             if (pick_valid & pick_first) begin
                 threshold  <= next_threshold;
@@ -118,8 +121,10 @@
                 region     <= tile_region;
                 final_tile <= tile_final;
             end
-            if (pick_valid & pick_last)
+            if (pick_valid & pick_last) begin
                 overflow <= tile_overflow;
+                frame    <= tile_frame;
+            end
         end
     end
 
@@ -332,7 +337,7 @@
     wire        last_axis = axis;
 
     wire        result_empty = ~best_valid;
-    wire        result_blank = ~best_valid | overflow;
+    wire        result_blank = ~best_valid | overflow | frame;
 
     wire [16:0] key_wide     = {key[15], key};
     wire [17:0] centre_twice = {best_key[15], best_key, 1'b0};
@@ -608,7 +613,7 @@
     wire        show      = ~result_blank;
 
     assign tile_beat0 = {kind_tile, overflow, no_fit_y & show, no_fit_x & show, result_empty,
-                         6'd0, pos_y, pos_x, region,
+                         frame, 5'd0, pos_y, pos_x, region,
                          best_offset & {8{show}}, fraction_y & {8{show}}, fraction_x & {8{show}}, 8'd0};
     assign tile_beat1 = {kind_tile, 12'd0, 1'b0, best_c & {15{show}}, best_energy & {16{show}},
                          exp_c & {8{show}}, exp_e & {8{show}}};
--- a/rtl/result_port.v
+++ b/rtl/result_port.v
@@ -20,7 +20,7 @@
 );
 
     // a tile record keeps only the bits that can be non-zero
-    localparam ENTRY_BITS = 94;
+    localparam ENTRY_BITS = 95;
 
     // one record is copied here and a second one waits in the picker, which
     // holds its beats until its next tile_valid, so that the copy does not
@@ -40,7 +40,7 @@
     wire                  pop;
     wire                  fill;
 
-    assign entry_beat0 = {4'h1, entry[45:42], 6'd0, entry[41:24], entry[23:0], 8'd0};
+    assign entry_beat0 = {4'h1, entry[45:42], entry[94], 5'd0, entry[41:24], entry[23:0], 8'd0};
     assign entry_beat1 = {4'h1, 12'd0, entry[93:46]};
 
     assign load        = ~res_valid | res_ready;
@@ -56,7 +56,7 @@
     // queue
     always @(posedge clk) begin
         if (fill) begin
-            entry <= {tile_beat1[47:0], tile_beat0[59:56], tile_beat0[49:32], tile_beat0[31:8]};
+            entry <= {tile_beat0[55], tile_beat1[47:0], tile_beat0[59:56], tile_beat0[49:32], tile_beat0[31:8]};
         end
     end
 
