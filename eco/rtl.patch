diff -ruN orig/rtl/dcu.sv new/rtl/dcu.sv
--- orig/rtl/dcu.sv	2026-12-26 11:44:56.493557129 +0000
+++ new/rtl/dcu.sv	2026-12-26 11:44:56.648751422 +0000
@@ -81,6 +81,7 @@
 
   logic            setting_enable;
   logic            setting_skip;
+  logic            setting_saturated;
   logic [3:0][8:0] setting_weight;
   logic [11:0]     setting_base;
   logic [11:0]     setting_scale;
@@ -115,6 +116,7 @@
     .axi_rready    (axi_rready),
     .enable        (setting_enable),
     .skip_flagged  (setting_skip),
+    .skip_saturated (setting_saturated),
     .temp_weight   (setting_weight),
     .log_base      (setting_base),
     .log_scale     (setting_scale),
@@ -173,6 +175,7 @@
     .pix_in_data        (pix_in_data),
     .enable             (setting_enable),
     .skip_flagged       (setting_skip),
+    .skip_saturated     (setting_saturated),
     .temp_weight        (setting_weight),
     .log_base           (setting_base),
     .log_scale          (setting_scale),
diff -ruN orig/rtl/dcu_axi_slave.sv new/rtl/dcu_axi_slave.sv
--- orig/rtl/dcu_axi_slave.sv	2026-12-26 11:44:56.493649582 +0000
+++ new/rtl/dcu_axi_slave.sv	2026-12-26 11:44:56.650372111 +0000
@@ -34,6 +34,7 @@
 
   output logic             enable,
   output logic             skip_flagged,
+  output logic             skip_saturated,
   output logic [3:0][8:0]  temp_weight,
   output logic [11:0]      log_base,
   output logic [11:0]      log_scale,
@@ -190,6 +191,7 @@
   // Register values merged with the strobes
   logic        enable_merged;
   logic        skip_merged;
+  logic        saturated_merged;
   logic [11:0] base_merged;
   logic [11:0] scale_merged;
   logic [1:0]  weight_index;
@@ -197,6 +199,7 @@
 
   assign enable_merged = (enable & ~strobe_mask[0]) | (axi_wdata[0] & strobe_mask[0]);
   assign skip_merged   = (skip_flagged & ~strobe_mask[0]) | (axi_wdata[1] & strobe_mask[0]);
+  assign saturated_merged = (skip_saturated & ~strobe_mask[0]) | (axi_wdata[2] & strobe_mask[0]);
   assign base_merged   = (log_base & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
   assign scale_merged  = (log_scale & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
   assign weight_index  = write_offset[1:0];
@@ -211,6 +214,7 @@
       table_request <= 1'b0;
       enable        <= 1'b0;
       skip_flagged  <= 1'b0;
+      skip_saturated <= 1'b0;
       temp_weight   <= '0;
       log_base      <= '0;
       log_scale     <= 12'h040;
@@ -244,8 +248,9 @@
       end
 
       if (write_take & control_write) begin
-        enable       <= enable_merged;
-        skip_flagged <= skip_merged;
+        enable         <= enable_merged;
+        skip_flagged   <= skip_merged;
+        skip_saturated <= saturated_merged;
       end
 
       if (write_take & weight_write) begin
@@ -308,7 +313,7 @@
     register_value = '0;
     case (read_offset)
       ID_OFFSET:          register_value = {BLOCK_ID[31:8], revision};
-      CONTROL_OFFSET:     register_value = {30'd0, skip_flagged, enable};
+      CONTROL_OFFSET:     register_value = {29'd0, skip_saturated, skip_flagged, enable};
       STATUS_OFFSET:      register_value = {11'd0, 5'(KNOT_WIDTH), 14'd0, core_reset, table_request};
       WEIGHT0_OFFSET:     register_value = {23'd0, temp_weight[0]};
       WEIGHT1_OFFSET:     register_value = {23'd0, temp_weight[1]};
diff -ruN orig/rtl/dcu_frontend.sv new/rtl/dcu_frontend.sv
--- orig/rtl/dcu_frontend.sv	2026-12-26 11:44:56.493840380 +0000
+++ new/rtl/dcu_frontend.sv	2026-12-26 11:45:02.408023087 +0000
@@ -13,6 +13,7 @@
 
   input  logic            enable,
   input  logic            skip_flagged,
+  input  logic            skip_saturated,
   input  logic [3:0][8:0] temp_weight,
   input  logic [11:0]     log_base,
   input  logic [11:0]     log_scale,
@@ -95,13 +96,15 @@
     setting_scale  <= log_scale;
   end
 
-  // SKIP_FLAGGED is sampled on every edge, ungated, and used at edge 1 only.
-  // Stage 1 always follows the acceptance by one cycle, so the pixel sees
-  // the value of edge 0, as it does for ENABLE.
+  // SKIP_FLAGGED and SKIP_SATURATED are sampled on every edge, ungated, and
+  // used at edge 1 only. Stage 1 always follows the acceptance by one cycle,
+  // so the pixel sees the value of edge 0, as it does for ENABLE.
   logic skip_sample;
+  logic saturated_sample;
 
   always_ff @(posedge clk) begin
-    skip_sample <= skip_flagged;
+    skip_sample      <= skip_flagged;
+    saturated_sample <= skip_saturated;
   end
 
   logic [15:0] beat_phase;
@@ -165,7 +168,8 @@
     pixel_1.beat.freq      <= beat_freq;
     pixel_1.beat.amplitude <= beat_amplitude;
     pixel_1.beat.phase     <= beat_phase;
-    pixel_1.beat.enable    <= setting_enable & ~(skip_sample & beat_flags[0]);
+    pixel_1.beat.enable    <= setting_enable & ~(skip_sample & beat_flags[0])
+                                             & ~(saturated_sample & beat_flags[1]);
     pixel_1.temp_weight    <= setting_weight[beat_sensor];
   end
 
diff -ruN orig/rtl/dcu_pkg.sv new/rtl/dcu_pkg.sv
--- orig/rtl/dcu_pkg.sv	2026-12-26 11:44:56.494021780 +0000
+++ new/rtl/dcu_pkg.sv	2026-12-26 11:44:56.651197851 +0000
@@ -8,7 +8,7 @@
   // Constants
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] BLOCK_ID    = 32'h4443_5502;
+  localparam logic [31:0] BLOCK_ID    = 32'h4443_5503;
   localparam int          QUEUE_DEPTH = 20;
 
   // --------------------------------------------------------------------------
