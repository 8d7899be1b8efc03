diff -ruN orig/rtl/dcu.sv new/rtl/dcu.sv
--- orig/rtl/dcu.sv	2026-12-26 01:18:09.000000000 +0000
+++ new/rtl/dcu.sv	2026-12-26 01:18:31.041608844 +0000
@@ -80,6 +80,7 @@
   // --------------------------------------------------------------------------
 
   logic            setting_enable;
+  logic            setting_skip;
   logic [3:0][8:0] setting_weight;
   logic [11:0]     setting_base;
   logic [11:0]     setting_scale;
@@ -113,6 +114,7 @@
     .axi_rvalid    (axi_rvalid),
     .axi_rready    (axi_rready),
     .enable        (setting_enable),
+    .skip_flagged  (setting_skip),
     .temp_weight   (setting_weight),
     .log_base      (setting_base),
     .log_scale     (setting_scale),
@@ -169,6 +171,7 @@
     .pix_in_ready       (pix_in_ready),
     .pix_in_data        (pix_in_data),
     .enable             (setting_enable),
+    .skip_flagged       (setting_skip),
     .temp_weight        (setting_weight),
     .log_base           (setting_base),
     .log_scale          (setting_scale),
diff -ruN orig/rtl/dcu_axi_slave.sv new/rtl/dcu_axi_slave.sv
--- orig/rtl/dcu_axi_slave.sv	2026-12-26 01:18:09.000000000 +0000
+++ new/rtl/dcu_axi_slave.sv	2026-12-26 01:18:31.040525181 +0000
@@ -33,6 +33,7 @@
   input  logic             axi_rready,
 
   output logic             enable,
+  output logic             skip_flagged,
   output logic [3:0][8:0]  temp_weight,
   output logic [11:0]      log_base,
   output logic [11:0]      log_scale,
@@ -188,12 +189,14 @@
 
   // Register values merged with the strobes
   logic        enable_merged;
+  logic        skip_merged;
   logic [11:0] base_merged;
   logic [11:0] scale_merged;
   logic [1:0]  weight_index;
   logic [8:0]  weight_merged;
 
   assign enable_merged = (enable & ~strobe_mask[0]) | (axi_wdata[0] & strobe_mask[0]);
+  assign skip_merged   = (skip_flagged & ~strobe_mask[0]) | (axi_wdata[1] & strobe_mask[0]);
   assign base_merged   = (log_base & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
   assign scale_merged  = (log_scale & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
   assign weight_index  = write_offset[1:0];
@@ -207,6 +210,7 @@
       low_valid     <= 1'b0;
       table_request <= 1'b0;
       enable        <= 1'b0;
+      skip_flagged  <= 1'b0;
       temp_weight   <= '0;
       log_base      <= '0;
       log_scale     <= 12'h040;
@@ -240,7 +244,8 @@
       end
 
       if (write_take & control_write) begin
-        enable <= enable_merged;
+        enable       <= enable_merged;
+        skip_flagged <= skip_merged;
       end
 
       if (write_take & weight_write) begin
@@ -293,7 +298,7 @@
     register_value = '0;
     case (read_offset)
       ID_OFFSET:          register_value = BLOCK_ID;
-      CONTROL_OFFSET:     register_value = {31'd0, enable};
+      CONTROL_OFFSET:     register_value = {30'd0, skip_flagged, enable};
       STATUS_OFFSET:      register_value = {11'd0, 5'(KNOT_WIDTH), 14'd0, core_reset, table_request};
       WEIGHT0_OFFSET:     register_value = {23'd0, temp_weight[0]};
       WEIGHT1_OFFSET:     register_value = {23'd0, temp_weight[1]};
diff -ruN orig/rtl/dcu_frontend.sv new/rtl/dcu_frontend.sv
--- orig/rtl/dcu_frontend.sv	2026-12-26 01:18:09.000000000 +0000
+++ new/rtl/dcu_frontend.sv	2026-12-26 01:18:31.042577972 +0000
@@ -12,6 +12,7 @@
   input  logic [63:0]     pix_in_data,
 
   input  logic            enable,
+  input  logic            skip_flagged,
   input  logic [3:0][8:0] temp_weight,
   input  logic [11:0]     log_base,
   input  logic [11:0]     log_scale,
@@ -94,6 +95,15 @@
     setting_scale  <= log_scale;
   end
 
+  // SKIP_FLAGGED is sampled on every edge, ungated, and used at edge 1 only.
+  // Stage 1 always follows the acceptance by one cycle, so the pixel sees
+  // the value of edge 0, as it does for ENABLE.
+  logic skip_sample;
+
+  always_ff @(posedge clk) begin
+    skip_sample <= skip_flagged;
+  end
+
   logic [15:0] beat_phase;
   logic [15:0] beat_amplitude;
   logic [12:0] beat_tile;
@@ -155,7 +165,7 @@
     pixel_1.beat.freq      <= beat_freq;
     pixel_1.beat.amplitude <= beat_amplitude;
     pixel_1.beat.phase     <= beat_phase;
-    pixel_1.beat.enable    <= setting_enable;
+    pixel_1.beat.enable    <= setting_enable & ~(skip_sample & beat_flags[0]);
     pixel_1.temp_weight    <= setting_weight[beat_sensor];
   end
 
diff -ruN orig/rtl/dcu_pkg.sv new/rtl/dcu_pkg.sv
--- orig/rtl/dcu_pkg.sv	2026-12-26 01:18:09.000000000 +0000
+++ new/rtl/dcu_pkg.sv	2026-12-26 01:18:31.038045089 +0000
@@ -8,7 +8,7 @@
   // Constants
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] BLOCK_ID    = 32'h4443_5501;
+  localparam logic [31:0] BLOCK_ID    = 32'h4443_5502;
   localparam int          QUEUE_DEPTH = 20;
 
   // --------------------------------------------------------------------------
