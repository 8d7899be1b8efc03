diff -ruN orig/tb/dcu_tb.sv new/tb/dcu_tb.sv
--- orig/tb/dcu_tb.sv	2026-12-26 01:21:46.000000000 +0000
+++ new/tb/dcu_tb.sv	2026-12-26 01:37:58.719080027 +0000
@@ -254,6 +254,16 @@
   } expectation_t;
 
   expectation_t expect_queue [$];
+
+  // Beats as they left, logged while a test asks for them
+  typedef struct {
+    longint      accepted;
+    logic [63:0] beat;
+    logic [47:0] observed;
+  } observed_beat_t;
+
+  observed_beat_t observed_log [$];
+  bit             observing;
   longint       beats_in;
   longint       beats_out;
   longint       beats_dropped;
@@ -296,6 +306,7 @@
   bit          write_commit;
   bit          write_table_high;
   bit          write_presented;
+  longint      write_presented_edge;
   longint      write_commits;
 
   // Outstanding read
@@ -726,6 +737,7 @@
       if (trace)
         $display("trace %0d: write response %0d for %04h, enable %0d", k, axi_bresp, write_address, base_settings.enable);
       write_presented = 1'b1;
+      write_presented_edge = k - 1;
       codes = write_codes;
       if (write_commit) begin
         if (core_reset_through(write_accepted - 8, k))
@@ -1053,6 +1065,8 @@
     end
     entry = expect_queue.pop_front();
     beats_out++;
+    if (observing)
+      observed_log.push_back('{accepted: entry.accepted, beat: entry.beat, observed: pix_out_data});
     latency = int'(k - entry.accepted);
     if (latency > latency_max)
       latency_max = latency;
@@ -1272,6 +1286,8 @@
     pulses_running = 0;
 
     expect_queue.delete();
+    observed_log.delete();
+    observing = 1'b0;
     beats_in = 0;
     beats_out = 0;
     beats_dropped = 0;
@@ -1306,6 +1322,7 @@
     write_commit = 1'b0;
     write_table_high = 1'b0;
     write_presented = 1'b0;
+    write_presented_edge = 0;
     write_commits = 0;
     read_open = 1'b0;
     read_accepted = 0;
diff -ruN orig/tb/dcu_tb_model.svh new/tb/dcu_tb_model.svh
--- orig/tb/dcu_tb_model.svh	2026-12-26 01:21:46.000000000 +0000
+++ new/tb/dcu_tb_model.svh	2026-12-26 01:30:03.487299606 +0000
@@ -6,7 +6,7 @@
 // Registers
 // ----------------------------------------------------------------------------
 
-localparam logic [31:0] ID_VALUE = 32'h4443_5501;
+localparam logic [31:0] ID_VALUE = 32'h4443_5502;
 
 localparam int REG_ID          = 'h000;
 localparam int REG_CONTROL     = 'h004;
@@ -21,12 +21,13 @@
 
 typedef struct packed {
   logic            enable;
+  logic            skip_flagged;
   logic [3:0][8:0] temp_weight;
   logic [11:0]     log_base;
   logic [11:0]     log_scale;
 } settings_t;
 
-localparam settings_t SETTINGS_RESET = '{enable: 1'b0, temp_weight: '0,
+localparam settings_t SETTINGS_RESET = '{enable: 1'b0, skip_flagged: 1'b0, temp_weight: '0,
                                          log_base: 12'h000, log_scale: 12'h040};
 
 function automatic bit register_writable(int offset);
@@ -41,7 +42,7 @@
 function automatic logic [31:0] register_value(settings_t settings, int offset);
   case (offset)
     REG_ID:              return ID_VALUE;
-    REG_CONTROL:         return {31'd0, settings.enable};
+    REG_CONTROL:         return {30'd0, settings.skip_flagged, settings.enable};
     REG_TEMP_WEIGHT:     return {23'd0, settings.temp_weight[0]};
     REG_TEMP_WEIGHT + 4: return {23'd0, settings.temp_weight[1]};
     REG_TEMP_WEIGHT + 8: return {23'd0, settings.temp_weight[2]};
@@ -61,7 +62,10 @@
     mask[8*i +: 8] = {8{strobe[i]}};
   value = (register_value(settings, offset) & ~mask) | (data & mask);
   case (offset)
-    REG_CONTROL:   settings.enable = value[0];
+    REG_CONTROL: begin
+      settings.enable = value[0];
+      settings.skip_flagged = value[1];
+    end
     REG_LOG_BASE:  settings.log_base = value[11:0];
     REG_LOG_SCALE: settings.log_scale = value[11:0];
     default:
@@ -298,7 +302,8 @@
   phase = int'(beat[15:0]);
   amplitude = int'(beat[31:16]);
   sensor = int'(beat[47:46]);
-  if (!settings.enable)
+  // Correction off, or skipped for flags bit 0
+  if (!settings.enable || (settings.skip_flagged && beat[48]))
     return {1'b1, beat[59:48], 1'b0, beat[47:46], beat[45], beat[31:16], beat[15:0]};
 
   cal_set = calibration_set(beat, mask);
@@ -352,6 +357,7 @@
   saved = base_settings;
   base_settings = latest_settings();
   base_settings.enable = 1'b1;
+  base_settings.skip_flagged = 1'b0;
   known = predict(beat, 0) >> 48;
   base_settings = saved;
   return known;
diff -ruN orig/tb/dcu_tb_tests.svh new/tb/dcu_tb_tests.svh
--- orig/tb/dcu_tb_tests.svh	2026-12-26 01:21:46.000000000 +0000
+++ new/tb/dcu_tb_tests.svh	2026-12-26 02:35:51.874595551 +0000
@@ -361,6 +361,194 @@
 endtask
 
 // ----------------------------------------------------------------------------
+// Flagged pixels
+// ----------------------------------------------------------------------------
+
+function automatic settings_t settings_with_control(settings_t settings, int control);
+  settings.enable = control[0];
+  settings.skip_flagged = control[1];
+  return settings;
+endfunction
+
+// Output beat under given settings and the tables as they stand
+function automatic logic [47:0] beat_under(logic [63:0] beat, settings_t settings);
+  settings_t saved;
+  logic [48:0] result;
+  saved = base_settings;
+  base_settings = settings;
+  result = predict(beat, 0);
+  base_settings = saved;
+  return result[47:0];
+endfunction
+
+function automatic logic [47:0] beat_passed(logic [63:0] beat);
+  return {beat[59:48], 1'b0, beat[47:46], beat[45], beat[31:16], beat[15:0]};
+endfunction
+
+function automatic bit beat_moves(logic [63:0] beat);
+  return beat_under(beat, settings_with_control(latest_settings(), 1)) !== beat_passed(beat);
+endfunction
+
+// A beat from the pools with flags bit 0 as given, whose correction moves
+// its phase or sets clip, so that skipping it shows at the output.
+function automatic logic [63:0] flag_beat(bit flagged, int phase = -1);
+  logic [63:0] beat;
+  for (int attempt = 0; attempt < 40; attempt++) begin
+    beat = random_beat(phase);
+    beat[48] = flagged;
+    if (beat_moves(beat))
+      return beat;
+  end
+  fail("testbench: no pixel found whose correction moves its phase");
+  return beat;
+endfunction
+
+// Flags bit 0 set in three beats of four, from a random start
+task automatic push_flag_pattern(int count);
+  int start;
+  start = random_range(0, 3);
+  for (int i = 0; i < count; i++)
+    push_beat(flag_beat(((i + start) % 4) != 0));
+endtask
+
+task automatic push_flag_mix(int count);
+  for (int i = 0; i < count; i++)
+    push_beat(flag_beat(chance(50)));
+endtask
+
+task automatic start_observing();
+  observed_log.delete();
+  observing = 1'b1;
+endtask
+
+task automatic expect_register(int offset, logic [31:0] value, string name);
+  logic [31:0] data;
+  axi_read(16'(offset), data);
+  if (data !== value)
+    fail($sformatf("%s: register %03h reads %08h, expected %08h (interface manual section 4.2)",
+                   name, offset, data, value));
+endtask
+
+// Every logged beat leaves as CONTROL gives it: passed unchanged with clip 0
+// when ENABLE is 0 or when SKIP_FLAGGED and flags bit 0 are both 1, else
+// corrected exactly as in revision 1.0. Returns the flagged beats that
+// were seen skipped and seen corrected.
+task automatic check_flag_rule(int control, string name, output int skipped, output int corrected,
+                               input longint counted_from = 0);
+  settings_t settings;
+  logic [63:0] beat;
+  logic [47:0] wanted;
+  bit pass;
+  settings = settings_with_control(latest_settings(), 1);
+  skipped = 0;
+  corrected = 0;
+  if (observed_log.size() == 0)
+    fail($sformatf("%s: no beat logged", name));
+  foreach (observed_log[i]) begin
+    beat = observed_log[i].beat;
+    pass = !control[0] || (control[1] && beat[48]);
+    wanted = pass ? beat_passed(beat) : beat_under(beat, settings);
+    if (observed_log[i].observed !== wanted)
+      fail($sformatf("%s: beat %016h accepted at %0d with CONTROL %0d left as %s, expected %s (interface manual section 4.2)",
+                     name, beat, observed_log[i].accepted, control,
+                     beat_text(observed_log[i].observed), beat_text(wanted)));
+    else if (beat[48] && observed_log[i].accepted >= counted_from && beat_moves(beat)) begin
+      if (pass)
+        skipped++;
+      else
+        corrected++;
+    end
+  end
+  observing = 1'b0;
+  $display("%s: %0d beats, CONTROL %0d, flagged beats skipped %0d, corrected %0d", name,
+           observed_log.size(), control, skipped, corrected);
+endtask
+
+// One cut between old and new settings. Beats accepted at or before edge
+// old_until keep the old settings, beats from new_from on take the new,
+// and the cut must be seen within four beats.
+task automatic check_cut(settings_t old_settings, settings_t new_settings, longint old_until,
+                         longint new_from, string name);
+  longint last_old;
+  longint first_new;
+  longint accepted;
+  int streamed;
+  bit old_match;
+  bit new_match;
+  last_old = -1;
+  first_new = -1;
+  streamed = 0;
+  foreach (observed_log[i]) begin
+    accepted = observed_log[i].accepted;
+    old_match = observed_log[i].observed === beat_under(observed_log[i].beat, old_settings);
+    new_match = observed_log[i].observed === beat_under(observed_log[i].beat, new_settings);
+    if (accepted >= old_until - 4 && accepted <= new_from + 4)
+      streamed++;
+    if (!old_match && !new_match)
+      fail($sformatf("%s: beat %016h accepted at %0d matches neither the old nor the new settings",
+                     name, observed_log[i].beat, accepted));
+    else if (accepted <= old_until && !old_match)
+      fail($sformatf("%s: beat accepted at %0d, not after edge %0d, took the new settings (section 4.2)",
+                     name, accepted, old_until));
+    else if (accepted >= new_from && !new_match)
+      fail($sformatf("%s: beat accepted at %0d, after edge %0d, kept the old settings (section 4.2)",
+                     name, accepted, new_from - 1));
+    else if (old_match && !new_match) begin
+      if (first_new >= 0)
+        fail($sformatf("%s: beat accepted at %0d kept the old settings after the beat of %0d took the new, a second cut",
+                       name, accepted, first_new));
+      last_old = accepted;
+    end else if (new_match && !old_match && first_new < 0) begin
+      first_new = accepted;
+    end
+  end
+  if (streamed != new_from - old_until + 9)
+    fail($sformatf("%s: %0d beats accepted in the %0d cycles around the window, one a cycle expected",
+                   name, streamed, new_from - old_until + 9));
+  if (last_old < 0 || first_new < 0)
+    fail($sformatf("%s: the cut was not seen (last old beat %0d, first new %0d)", name, last_old, first_new));
+  else if (first_new - last_old > 4)
+    fail($sformatf("%s: old and new beats %0d cycles apart, the cut is not located", name,
+                   first_new - last_old));
+  $display("%s: old until %0d, new from %0d, cut between the beats of %0d and %0d", name, old_until,
+           new_from, last_old, first_new);
+  observing = 1'b0;
+endtask
+
+// CONTROL written in a stream of one beat a cycle
+task automatic control_cut(int control, string name);
+  settings_t old_settings;
+  settings_t new_settings;
+  int tag;
+  int response;
+  old_settings = latest_settings();
+  new_settings = settings_with_control(old_settings, control);
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+  start_observing();
+  push_flag_pattern(100);
+  wait_cycles(random_range(30, 45));
+  post_write(16'(REG_CONTROL), (random32() & 32'hFFFF_FFFC) | 32'(control), 4'hF,
+             random_range(0, 3), random_range(0, 3), random_range(0, 3), 1'b0, tag);
+  wait_write(tag, response);
+  if (response != RESP_OKAY)
+    fail($sformatf("%s: CONTROL write answered %0d", name, response));
+  wait_delivered();
+  // With ENABLE at 0 on both sides SKIP_FLAGGED changes nothing that shows.
+  if (old_settings.enable || new_settings.enable) begin
+    check_cut(old_settings, new_settings, write_accepted, write_presented_edge + 1,
+              $sformatf("%s, CONTROL %0d to %0d", name, {old_settings.skip_flagged, old_settings.enable},
+                        control));
+  end else begin
+    int skipped;
+    int corrected;
+    check_flag_rule(control, $sformatf("%s, CONTROL %0d to %0d", name,
+                                       {old_settings.skip_flagged, old_settings.enable}, control),
+                    skipped, corrected);
+  end
+endtask
+
+// ----------------------------------------------------------------------------
 // Runs
 // ----------------------------------------------------------------------------
 
@@ -514,7 +702,27 @@
     lines.push_back(file_pixels[i]);
   in_valid_percent = 100;
   out_ready_percent = 100;
+  start_observing();
   stream_file(lines);
+  flagged_vectors(lines);
+
+  // SKIP_FLAGGED at 1: flagged beats leave unchanged, the others as the
+  // vectors give them. Then at 0 again, as revision 1.0.
+  axi_write(16'(REG_CONTROL), file_registers[0] | 32'd2, 4'hF, RESP_OKAY);
+  lines.delete();
+  for (int i = 0; i < 1000; i++) begin
+    lines.push_back(file_pixels[i]);
+    if (file_pixels[i][96])
+      lines[i][47:0] = beat_passed(file_pixels[i][111:48]);
+  end
+  stream_file(lines);
+  axi_write(16'(REG_CONTROL), file_registers[0], 4'hF, RESP_OKAY);
+  lines.delete();
+  for (int i = 1000; i < 1500; i++)
+    lines.push_back(file_pixels[i]);
+  start_observing();
+  stream_file(lines);
+  flagged_vectors(lines);
 
   // Correction off, with pauses on both sides
   $readmemh("tests/cases/model_regs_off.hex", file_registers);
@@ -529,8 +737,27 @@
   out_ready_percent = 70;
   stream_file(lines);
   $display("vectors: %0d beats compared with the model", model_checked);
-  if (model_checked != 2200)
-    fail($sformatf("%0d of 2200 model beats compared", model_checked));
+  if (model_checked != 3700)
+    fail($sformatf("%0d of 3700 model beats compared", model_checked));
+endtask
+
+// Flagged vectors that revision 1.0 corrects must leave corrected.
+task automatic flagged_vectors(logic [111:0] lines [$]);
+  int wanted;
+  int seen;
+  wanted = 0;
+  foreach (lines[i])
+    if (lines[i][96] && lines[i][47:0] !== beat_passed(lines[i][111:48]))
+      wanted++;
+  seen = 0;
+  foreach (observed_log[i])
+    if (observed_log[i].beat[48] && observed_log[i].observed !== beat_passed(observed_log[i].beat))
+      seen++;
+  observing = 1'b0;
+  $display("vectors with SKIP_FLAGGED 0: %0d of %0d flagged beats corrected", seen, wanted);
+  if (seen != wanted || wanted == 0)
+    fail($sformatf("vectors with SKIP_FLAGGED 0: %0d flagged beats corrected, the vectors give %0d",
+                   seen, wanted));
 endtask
 
 // ---- backpressure ----------------------------------------------------------
@@ -793,6 +1020,98 @@
   end
 
   rounding_ties();
+  skip_flagged_datapath();
+endtask
+
+// SKIP_FLAGGED against the correction: flagged and other beats mixed,
+// other flag bits, beats that clip, and ENABLE at 0
+task automatic skip_flagged_datapath();
+  int skipped;
+  int corrected;
+  int moved;
+  int clipped;
+  int top;
+  int phase;
+  int controls [3] = '{3, 1, 2};
+  logic [63:0] beat;
+  logic [47:0] expected;
+
+  top = (1 << (knot_width - 1)) - 1;
+  set_pools('b0010, 'b01, 'b0010);
+  tile_pool.delete();
+  add_tiles(0, 31);
+  for (int plane = 0; plane < 2; plane++)
+    for (int k = 0; k < 8; k++)
+      write_knot_now(knot_word_of(plane, 8, k, 1), random_knot_word());
+  axi_write(16'(REG_TEMP_WEIGHT + 4), 128);
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+
+  // SKIP_FLAGGED at 0 corrects flagged beats as revision 1.0 does
+  axi_write(16'(REG_CONTROL), 32'd1, 4'hF, RESP_OKAY);
+  start_observing();
+  push_flag_mix(200);
+  wait_delivered();
+  check_flag_rule(1, "SKIP_FLAGGED 0", skipped, corrected);
+  if (corrected < 50)
+    fail($sformatf("SKIP_FLAGGED 0: %0d flagged beats corrected, at least 50 expected", corrected));
+
+  // Flagged and other beats mixed
+  axi_write(16'(REG_CONTROL), 32'd3, 4'hF, RESP_OKAY);
+  start_observing();
+  push_flag_mix(200);
+  wait_delivered();
+  check_flag_rule(3, "SKIP_FLAGGED 1", skipped, corrected);
+  if (skipped < 50)
+    fail($sformatf("SKIP_FLAGGED 1: %0d flagged beats skipped, at least 50 expected", skipped));
+
+  // Flags bit 0 clear with each other bit set, then random others
+  start_observing();
+  for (int i = 0; i < 44; i++) begin
+    beat = flag_beat(1'b0);
+    beat[59:49] = i < 11 ? 11'(1 << i) : 11'(random_range(1, 2047));
+    push_beat(beat);
+  end
+  wait_delivered();
+  moved = 0;
+  foreach (observed_log[i])
+    if (observed_log[i].observed !== beat_passed(observed_log[i].beat))
+      moved++;
+  check_flag_rule(3, "flags bit 0 clear, others set", skipped, corrected);
+  if (moved != 44)
+    fail($sformatf("flags bit 0 clear, others set: %0d of 44 beats corrected", moved));
+
+  // Knots at the top of their range subtract about 2^(K-1) counts, at the
+  // bottom add as much, so beats near either end of the phase clip.
+  for (int sign = 0; sign < 2; sign++) begin
+    for (int plane = 0; plane < 2; plane++)
+      for (int k = 0; k < 8; k++)
+        write_knot_now(knot_word_of(plane, 8, k, 1),
+                       sign == 0 ? knot_word_from(top, top, top, top)
+                                 : knot_word_from(-top - 1, -top - 1, -top - 1, -top - 1));
+    foreach (controls[c]) begin
+      axi_write(16'(REG_CONTROL), 32'(controls[c]), 4'hF, RESP_OKAY);
+      start_observing();
+      for (int i = 0; i < 40; i++) begin
+        phase = i < 2 ? 0 : random_range(0, top / 2);
+        beat = random_beat(sign == 0 ? phase : 65535 - phase);
+        beat[48] = i % 2;
+        expected = beat_under(beat, settings_with_control(latest_settings(), 1));
+        if (!expected[35])
+          fail($sformatf("testbench: beat %016h does not clip", beat));
+        push_beat(beat);
+      end
+      wait_delivered();
+      clipped = 0;
+      foreach (observed_log[i])
+        if (observed_log[i].observed[35])
+          clipped++;
+      check_flag_rule(controls[c], sign == 0 ? "beats that clip at 0" : "beats that clip at 65535",
+                      skipped, corrected);
+      if (clipped != (controls[c] == 3 ? 20 : controls[c] == 1 ? 40 : 0))
+        fail($sformatf("beats that clip, CONTROL %0d: %0d of 40 left with clip set", controls[c], clipped));
+    end
+  end
 endtask
 
 // Rounding ties. With the four knots of a word equal to c, R = 128 c at any
@@ -878,6 +1197,7 @@
 
 task automatic test_settings();
   bring_up();
+  expect_register(REG_CONTROL, 32'd0, "CONTROL after reset");
   write_table_word(CHANGE_GROUP, 0, 64'd0);
   write_table_word(CHANGE_GROUP, 450, 64'd0);
   load_set(0, 'b1111);
@@ -925,6 +1245,85 @@
   set_registers(1'b1, 256, 0, 0, 1);
   setting_write(16'(REG_TEMP_WEIGHT + 12), 129);
   wait_delivered();
+
+  control_settings();
+endtask
+
+// SKIP_FLAGGED: read-back, byte strobes, cuts of CONTROL writes in a
+// stream of one beat a cycle, and AXI resets with both bits set
+task automatic control_settings();
+  int skipped;
+  int corrected;
+  int control_order [13] = '{0, 1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0};
+  settings_t old_settings;
+
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+  start_observing();
+  push_flag_mix(600);
+
+  // Both bits written and read back
+  for (int value = 0; value < 4; value++) begin
+    axi_write(16'(REG_CONTROL), 32'(value), 4'hF, RESP_OKAY);
+    expect_register(REG_CONTROL, 32'(value), "CONTROL read-back");
+  end
+
+  // Byte strobes: byte 0 holds both bits
+  axi_write(16'(REG_CONTROL), 32'h0000_0000, 4'b1110, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd3, "CONTROL with wstrb[0] clear");
+  axi_write(16'(REG_CONTROL), 32'hFFFF_FF00, 4'b0001, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd0, "CONTROL with wstrb 0001");
+  axi_write(16'(REG_CONTROL), 32'hFFFF_FFFF, 4'b1110, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd0, "CONTROL with wstrb[0] clear");
+  axi_write(16'(REG_CONTROL), 32'hFFFF_FF02, 4'b0001, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd2, "CONTROL with wstrb 0001");
+  axi_write(16'(REG_CONTROL), 32'h0000_0001, 4'b0000, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd2, "CONTROL with no strobe");
+  axi_write(16'(REG_CONTROL), 32'h0000_0001, 4'b0101, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd1, "CONTROL with wstrb 0101");
+  axi_write(16'(REG_CONTROL), 32'h0000_0003, 4'b1001, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd3, "CONTROL with wstrb 1001");
+  axi_write(16'(REG_CONTROL), 32'h0000_0000, 4'b1000, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'd3, "CONTROL with wstrb 1000");
+  wait_delivered();
+  observing = 1'b0;
+  start_observing();
+  push_flag_mix(100);
+  wait_delivered();
+  check_flag_rule(3, "after the strobe writes", skipped, corrected);
+  if (skipped < 20)
+    fail($sformatf("after the strobe writes: %0d flagged beats skipped, at least 20 expected", skipped));
+
+  // Every change of CONTROL, twice
+  axi_write(16'(REG_CONTROL), 32'd0, 4'hF, RESP_OKAY);
+  for (int pass = 0; pass < 2; pass++)
+    for (int i = 1; i < 13; i++)
+      control_cut(control_order[i], "CONTROL write in the stream");
+
+  // AXI reset alone with both bits set: one cut to the reset values
+  for (int i = 0; i < 3; i++) begin
+    axi_write(16'(REG_CONTROL), 32'd3, 4'hF, RESP_OKAY);
+    axi_write(16'(REG_TEMP_WEIGHT), 32'(random_range(1, 256)), 4'hF, RESP_OKAY);
+    old_settings = latest_settings();
+    start_observing();
+    push_flag_pattern(100);
+    wait_cycles(random_range(20, 40));
+    reset_pulse(1'b0, 1'b1, i == 2 ? 6 : 4, random_fraction());
+    wait_out_of_reset();
+    expect_register(REG_CONTROL, 32'd0, "CONTROL after an AXI reset");
+    wait_delivered();
+    check_cut(old_settings, SETTINGS_RESET, axi_r, axi_r + 7, "AXI reset, CONTROL 3 to 0");
+
+    // ENABLE alone must now correct flagged beats
+    axi_write(16'(REG_CONTROL), 32'd1, 4'hF, RESP_OKAY);
+    start_observing();
+    push_flag_mix(80);
+    wait_delivered();
+    check_flag_rule(1, "ENABLE alone after an AXI reset", skipped, corrected);
+    if (corrected < 20)
+      fail($sformatf("ENABLE alone after an AXI reset: %0d flagged beats corrected, at least 20 expected",
+                     corrected));
+  end
 endtask
 
 // ---- resets ----------------------------------------------------------------
@@ -1133,6 +1532,68 @@
   wait_out_of_reset();
   keep_streaming();
   wait_cycles(60);
+
+  skip_flagged_resets();
+endtask
+
+// SKIP_FLAGGED kept by a core reset alone, cleared by both resets
+task automatic skip_flagged_resets();
+  int skipped;
+  int corrected;
+  longint count;
+
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+  axi_write(16'(REG_CONTROL), 32'd3, 4'hF, RESP_OKAY);
+
+  // Core reset alone, at the minimum length, in the stream
+  for (int i = 0; i < 2; i++) begin
+    start_observing();
+    push_flag_mix(120);
+    wait_cycles(random_range(10, 30));
+    count = core_reset_count;
+    reset_pulse(1'b1, 1'b0, 4, random_fraction());
+    wait_out_of_reset();
+    if (core_reset_count == count)
+      fail("testbench: the core reset was not seen");
+    expect_register(REG_CONTROL, 32'd3, "CONTROL after a core reset alone");
+    wait_delivered();
+    check_flag_rule(3, "core reset alone", skipped, corrected, core_q);
+    if (skipped < 20)
+      fail($sformatf("core reset alone: %0d flagged beats skipped after it, at least 20 expected", skipped));
+  end
+
+  // Both resets at the minimum length, together and one after the other
+  for (int i = 0; i < 2; i++) begin
+    axi_write(16'(REG_CONTROL), 32'd3, 4'hF, RESP_OKAY);
+    keep_streaming();
+    wait_cycles(random_range(10, 30));
+    if (i == 0) begin
+      reset_pulse(1'b1, 1'b1, 4, random_fraction());
+    end else begin
+      pin_pulse_background(1'b1, 0, 4, random_fraction());
+      pin_pulse_background(1'b0, 2, 4, random_fraction());
+      wait_pulses();
+    end
+    wait_out_of_reset();
+    expect_register(REG_CONTROL, 32'd0, "CONTROL after both resets");
+    pixel_queue.delete();
+    wait_delivered();
+    start_observing();
+    push_flag_mix(60);
+    wait_delivered();
+    check_flag_rule(0, "after both resets", skipped, corrected);
+
+    axi_write(16'(REG_CONTROL), 32'd1, 4'hF, RESP_OKAY);
+    start_observing();
+    push_flag_mix(80);
+    wait_delivered();
+    check_flag_rule(1, "ENABLE alone after both resets", skipped, corrected);
+    if (corrected < 20)
+      fail($sformatf("ENABLE alone after both resets: %0d flagged beats corrected, at least 20 expected",
+                     corrected));
+  end
+  set_registers(1'b1, 100, 0, 0, 0);
 endtask
 
 // ---- AXI -------------------------------------------------------------------
@@ -1164,6 +1625,7 @@
   in_valid_percent = 80;
 
   // Reads: registers, table windows, unmapped space
+  expect_register(REG_ID, 32'h4443_5502, "ID of revision 1.1");
   check_register_defaults();
   axi_read(16'(REG_STATUS), data);
   foreach (windows[i])
