diff -ru a/rtl/hcm.v b/rtl/hcm.v
--- a/rtl/hcm.v	2026-12-28 14:55:42.080796596 +0000
+++ b/rtl/hcm.v	2026-12-28 14:55:42.254288607 +0000
@@ -71,6 +71,9 @@
     wire        count_marker;
     wire        count_slice_scanned;
     wire        count_point_sent;
+    wire        count_point_cut;
+    wire [15:0] charge_min;
+    wire        point_cut;
 
     hcm_apb_bridge u_apb_bridge (
         .pclk         (pclk),
@@ -107,12 +110,14 @@
         .offset_u               (offset_u),
         .offset_v               (offset_v),
         .offset_y               (offset_y),
+        .charge_min             (charge_min),
         .count_hit_accepted     (count_hit_accepted),
         .count_word_old         (count_word_old),
         .count_hit_out_of_range (count_hit_out_of_range),
         .count_marker           (count_marker),
         .count_slice_scanned    (count_slice_scanned),
-        .count_point_sent       (count_point_sent)
+        .count_point_sent       (count_point_sent),
+        .count_point_cut        (count_point_cut)
     );
 
     // Scatter
@@ -475,21 +480,28 @@
         .charge_rdata (charge_rdata),
         .point_valid  (point_valid),
         .point_ready  (point_ready),
-        .point_data   (point_data)
+        .point_data   (point_data),
+        .charge_min   (charge_min),
+        .point_cut    (point_cut)
     );
 
     // Register the point strobe before it reaches the counter. point_ready
     // arrives late in the cycle, and the counter then moves one cycle later.
     reg point_sent;
+    reg point_removed;
 
     always @(posedge clk or negedge core_rst_n) begin
-        if (!core_rst_n)
-            point_sent <= 1'b0;
-        else
-            point_sent <= point_valid & point_ready;
+        if (!core_rst_n) begin
+            point_sent    <= 1'b0;
+            point_removed <= 1'b0;
+        end else begin
+            point_sent    <= point_valid & point_ready;
+            point_removed <= point_cut;
+        end
     end
 
     assign count_point_sent = point_sent;
+    assign count_point_cut  = point_removed;
 
     // Scan chains are stitched by the flow
     assign scan_out = 8'd0;
diff -ru a/rtl/hcm_merger.v b/rtl/hcm_merger.v
--- a/rtl/hcm_merger.v	2026-12-28 14:55:42.081328361 +0000
+++ b/rtl/hcm_merger.v	2026-12-28 14:55:42.253740911 +0000
@@ -17,7 +17,9 @@
     input  wire [7:0]  charge_rdata,
     output reg         point_valid,
     input  wire        point_ready,
-    output reg  [63:0] point_data
+    output reg  [63:0] point_data,
+    input  wire [15:0] charge_min,
+    output wire        point_cut
 );
 
     reg  [1:0]  queue;
@@ -380,7 +382,14 @@
     reg [11:0] wire_centroid;
     reg [6:0]  point_fields;
     wire       divided_wire = advance & divided_valid & ~divided_tag[8];
-    wire       point_push   = advance & divided_valid & divided_tag[8];
+    wire       point_formed = advance & divided_valid & divided_tag[8];
+
+    // Cut a point whose summed charge lies below the threshold. It leaves the
+    // divider like a sent point, so it never holds up the slices behind it.
+    wire       point_low  = divided_charge < charge_min;
+    wire       point_push = point_formed & ~point_low;
+
+    assign point_cut = point_formed & point_low;
 
     // Keep the wire centroid until the position centroid follows
     always @(posedge clk) begin
diff -ru a/rtl/hcm_registers.v b/rtl/hcm_registers.v
--- a/rtl/hcm_registers.v	2026-12-28 14:55:42.081703284 +0000
+++ b/rtl/hcm_registers.v	2026-12-28 14:55:51.419594399 +0000
@@ -6,7 +6,7 @@
     input  wire        access,
     input  wire        write,
     input  wire [11:0] addr,
-    // Registers are at most 9 bits wide, so wdata[31:9] goes unused
+    // Registers are at most 16 bits wide, so wdata[31:16] goes unused
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0] wdata,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -17,15 +17,17 @@
     output reg  [8:0]  offset_u,
     output reg  [8:0]  offset_v,
     output reg  [8:0]  offset_y,
+    output reg  [15:0] charge_min,
     input  wire        count_hit_accepted,
     input  wire        count_word_old,
     input  wire        count_hit_out_of_range,
     input  wire        count_marker,
     input  wire        count_slice_scanned,
-    input  wire        count_point_sent
+    input  wire        count_point_sent,
+    input  wire        count_point_cut
 );
 
-    localparam [31:0] IDENTIFICATION = 32'h48434D01;
+    localparam [31:0] IDENTIFICATION = 32'h48434D02;
 
     reg [31:0] hits_accepted;
     reg [31:0] words_old;
@@ -33,6 +35,7 @@
     reg [31:0] markers;
     reg [31:0] slices_scanned;
     reg [31:0] points_sent;
+    reg [31:0] points_cut;
     reg        resync_written;
     reg        access_done;
 
@@ -43,8 +46,9 @@
     wire select_u     = aligned && addr[11:2] == 10'h002;
     wire select_v     = aligned && addr[11:2] == 10'h003;
     wire select_y     = aligned && addr[11:2] == 10'h004;
-    wire select_count = aligned && addr[11:5] == 7'h01 && addr[4:2] <= 3'd5;
-    wire writable     = select_ctrl || select_u || select_v || select_y;
+    wire select_min   = aligned && addr[11:2] == 10'h005;
+    wire select_count = aligned && addr[11:5] == 7'h01 && addr[4:2] <= 3'd6;
+    wire writable     = select_ctrl || select_u || select_v || select_y || select_min;
     wire readable     = writable || select_id || select_count;
 
     // Answer in the cycle of the access
@@ -58,6 +62,7 @@
                 select_u:    rdata = {{23{offset_u[8]}}, offset_u};
                 select_v:    rdata = {{23{offset_v[8]}}, offset_v};
                 select_y:    rdata = {{23{offset_y[8]}}, offset_y};
+                select_min:  rdata = {16'd0, charge_min};
                 default: begin
                     case (addr[4:2])
                         3'd0:    rdata = hits_accepted;
@@ -65,7 +70,8 @@
                         3'd2:    rdata = hits_out_of_range;
                         3'd3:    rdata = markers;
                         3'd4:    rdata = slices_scanned;
-                        default: rdata = points_sent;
+                        3'd5:    rdata = points_sent;
+                        default: rdata = points_cut;
                     endcase
                 end
             endcase
@@ -75,10 +81,11 @@
     // Write the control and offset registers
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            tolerance <= 1'b0;
-            offset_u  <= 9'd0;
-            offset_v  <= 9'd0;
-            offset_y  <= 9'd0;
+            tolerance  <= 1'b0;
+            offset_u   <= 9'd0;
+            offset_v   <= 9'd0;
+            offset_y   <= 9'd0;
+            charge_min <= 16'd0;
         end else if (access && write) begin
             if (select_ctrl)
                 tolerance <= wdata[0];
@@ -88,6 +95,8 @@
                 offset_v <= wdata[8:0];
             if (select_y)
                 offset_y <= wdata[8:0];
+            if (select_min)
+                charge_min <= wdata[15:0];
         end
     end
 
@@ -116,6 +125,7 @@
             markers           <= 32'd0;
             slices_scanned    <= 32'd0;
             points_sent       <= 32'd0;
+            points_cut        <= 32'd0;
         end else begin
             if (count_hit_accepted)
                 hits_accepted <= hits_accepted + 32'd1;
@@ -129,6 +139,8 @@
                 slices_scanned <= slices_scanned + 32'd1;
             if (count_point_sent)
                 points_sent <= points_sent + 32'd1;
+            if (count_point_cut)
+                points_cut <= points_cut + 32'd1;
         end
     end
 
