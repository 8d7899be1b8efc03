diff -ruN orig/rtl/dcu_axi_slave.sv new/rtl/dcu_axi_slave.sv
--- orig/rtl/dcu_axi_slave.sv	2026-12-27 08:31:47.061433928 +0000
+++ new/rtl/dcu_axi_slave.sv	2026-12-27 08:59:40.063456047 +0000
@@ -115,6 +115,9 @@
   assign strobe_full  = axi_wstrb == 4'hF;
   assign strobe_mask  = {{4{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
 
+  // CONTROL[3], TABLE_LOCK
+  logic        table_lock;
+
   // Gathered low half
   logic        low_valid;
   logic [15:3] low_address;
@@ -129,6 +132,8 @@
 
   // Outcome of a write
   logic [1:0] write_response;
+  logic       table_refused;
+  logic       commit_taken;
   logic       write_commit;
   logic       low_store;
   logic       low_clear;
@@ -188,10 +193,17 @@
     endcase
   end
 
+  // TABLE_LOCK refuses a table half as a bad strobe does. The data
+  // registers keep their load conditions, since their contents are unused
+  // once low_valid is clear and no commit follows.
+  assign table_refused = table_lock & (low_store | write_commit);
+  assign commit_taken  = write_commit & ~table_lock;
+
   // Register values merged with the strobes
   logic        enable_merged;
   logic        skip_merged;
   logic        saturated_merged;
+  logic        lock_merged;
   logic [11:0] base_merged;
   logic [11:0] scale_merged;
   logic [1:0]  weight_index;
@@ -200,6 +212,7 @@
   assign enable_merged = (enable & ~strobe_mask[0]) | (axi_wdata[0] & strobe_mask[0]);
   assign skip_merged   = (skip_flagged & ~strobe_mask[0]) | (axi_wdata[1] & strobe_mask[0]);
   assign saturated_merged = (skip_saturated & ~strobe_mask[0]) | (axi_wdata[2] & strobe_mask[0]);
+  assign lock_merged   = (table_lock & ~strobe_mask[0]) | (axi_wdata[3] & strobe_mask[0]);
   assign base_merged   = (log_base & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
   assign scale_merged  = (log_scale & ~strobe_mask) | (axi_wdata[11:0] & strobe_mask);
   assign weight_index  = write_offset[1:0];
@@ -215,6 +228,7 @@
       enable        <= 1'b0;
       skip_flagged  <= 1'b0;
       skip_saturated <= 1'b0;
+      table_lock    <= 1'b0;
       temp_weight   <= '0;
       log_base      <= '0;
       log_scale     <= 12'h040;
@@ -222,9 +236,9 @@
       write_ready <= ~axi_awready & axi_awvalid & axi_wvalid & ~write_valid & ~table_request;
 
       // Response, at once or when the core has written or dropped the word
-      if (write_take & ~write_commit) begin
+      if (write_take & ~commit_taken) begin
         write_valid <= 1'b1;
-        axi_bresp   <= write_response;
+        axi_bresp   <= table_refused ? SLVERR : write_response;
       end else if (table_request & core_reset) begin
         write_valid <= 1'b1;
         axi_bresp   <= SLVERR;
@@ -235,15 +249,18 @@
         write_valid <= 1'b0;
       end
 
-      if (write_take & write_commit) begin
+      // A refused commit clears table_request, which is clear already: the
+      // slave takes no write while a word is in flight. Written so, the
+      // lock gates the released logic with one term.
+      if (write_take & commit_taken) begin
         table_request <= 1'b1;
-      end else if (core_reset | table_done) begin
+      end else if (core_reset | table_done | (write_take & write_commit)) begin
         table_request <= 1'b0;
       end
 
-      if (write_take & low_store) begin
+      if (write_take & low_store & ~table_lock) begin
         low_valid <= 1'b1;
-      end else if (write_take & low_clear) begin
+      end else if (write_take & (low_clear | table_refused)) begin
         low_valid <= 1'b0;
       end
 
@@ -251,6 +268,7 @@
         enable         <= enable_merged;
         skip_flagged   <= skip_merged;
         skip_saturated <= saturated_merged;
+        table_lock     <= lock_merged;
       end
 
       if (write_take & weight_write) begin
@@ -313,7 +331,7 @@
     register_value = '0;
     case (read_offset)
       ID_OFFSET:          register_value = {BLOCK_ID[31:8], revision};
-      CONTROL_OFFSET:     register_value = {29'd0, skip_saturated, skip_flagged, enable};
+      CONTROL_OFFSET:     register_value = {28'd0, table_lock, skip_saturated, skip_flagged, enable};
       STATUS_OFFSET:      register_value = {11'd0, 5'(KNOT_WIDTH), 14'd0, core_reset, table_request};
       WEIGHT0_OFFSET:     register_value = {23'd0, temp_weight[0]};
       WEIGHT1_OFFSET:     register_value = {23'd0, temp_weight[1]};
diff -ruN orig/rtl/dcu_pkg.sv new/rtl/dcu_pkg.sv
--- orig/rtl/dcu_pkg.sv	2026-12-27 08:31:47.061900103 +0000
+++ new/rtl/dcu_pkg.sv	2026-12-27 08:31:47.244574374 +0000
@@ -8,7 +8,7 @@
   // Constants
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] BLOCK_ID    = 32'h4443_5503;
+  localparam logic [31:0] BLOCK_ID    = 32'h4443_5504;
   localparam int          QUEUE_DEPTH = 20;
 
   // --------------------------------------------------------------------------
