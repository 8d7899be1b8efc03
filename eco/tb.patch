diff -ruN orig/tb/dcu_tb_model.svh new/tb/dcu_tb_model.svh
--- orig/tb/dcu_tb_model.svh	2026-12-26 11:56:54.108411429 +0000
+++ new/tb/dcu_tb_model.svh	2026-12-26 11:57:08.067379253 +0000
@@ -6,7 +6,7 @@
 // Registers
 // ----------------------------------------------------------------------------
 
-localparam logic [31:0] ID_VALUE = 32'h4443_5502;
+localparam logic [31:0] ID_VALUE = 32'h4443_5503;
 
 localparam int REG_ID          = 'h000;
 localparam int REG_CONTROL     = 'h004;
@@ -22,13 +22,14 @@
 typedef struct packed {
   logic            enable;
   logic            skip_flagged;
+  logic            skip_saturated;
   logic [3:0][8:0] temp_weight;
   logic [11:0]     log_base;
   logic [11:0]     log_scale;
 } settings_t;
 
-localparam settings_t SETTINGS_RESET = '{enable: 1'b0, skip_flagged: 1'b0, temp_weight: '0,
-                                         log_base: 12'h000, log_scale: 12'h040};
+localparam settings_t SETTINGS_RESET = '{enable: 1'b0, skip_flagged: 1'b0, skip_saturated: 1'b0,
+                                         temp_weight: '0, log_base: 12'h000, log_scale: 12'h040};
 
 function automatic bit register_writable(int offset);
   return offset == REG_CONTROL || offset == REG_LOG_BASE || offset == REG_LOG_SCALE ||
@@ -42,7 +43,7 @@
 function automatic logic [31:0] register_value(settings_t settings, int offset);
   case (offset)
     REG_ID:              return ID_VALUE;
-    REG_CONTROL:         return {30'd0, settings.skip_flagged, settings.enable};
+    REG_CONTROL:         return {29'd0, settings.skip_saturated, settings.skip_flagged, settings.enable};
     REG_TEMP_WEIGHT:     return {23'd0, settings.temp_weight[0]};
     REG_TEMP_WEIGHT + 4: return {23'd0, settings.temp_weight[1]};
     REG_TEMP_WEIGHT + 8: return {23'd0, settings.temp_weight[2]};
@@ -65,6 +66,7 @@
     REG_CONTROL: begin
       settings.enable = value[0];
       settings.skip_flagged = value[1];
+      settings.skip_saturated = value[2];
     end
     REG_LOG_BASE:  settings.log_base = value[11:0];
     REG_LOG_SCALE: settings.log_scale = value[11:0];
@@ -76,6 +78,12 @@
   return settings;
 endfunction
 
+// Phase passed unchanged: correction off, or skipped for flags bit 0 or 1
+function automatic bit beat_skipped(settings_t settings, logic [63:0] beat);
+  return !settings.enable || (settings.skip_flagged && beat[48]) ||
+         (settings.skip_saturated && beat[49]);
+endfunction
+
 // ----------------------------------------------------------------------------
 // Shadow state
 // ----------------------------------------------------------------------------
@@ -302,8 +310,7 @@
   phase = int'(beat[15:0]);
   amplitude = int'(beat[31:16]);
   sensor = int'(beat[47:46]);
-  // Correction off, or skipped for flags bit 0
-  if (!settings.enable || (settings.skip_flagged && beat[48]))
+  if (beat_skipped(settings, beat))
     return {1'b1, beat[59:48], 1'b0, beat[47:46], beat[45], beat[31:16], beat[15:0]};
 
   cal_set = calibration_set(beat, mask);
@@ -358,6 +365,7 @@
   base_settings = latest_settings();
   base_settings.enable = 1'b1;
   base_settings.skip_flagged = 1'b0;
+  base_settings.skip_saturated = 1'b0;
   known = predict(beat, 0) >> 48;
   base_settings = saved;
   return known;
diff -ruN orig/tb/dcu_tb_tests.svh new/tb/dcu_tb_tests.svh
--- orig/tb/dcu_tb_tests.svh	2026-12-26 11:56:54.108738612 +0000
+++ new/tb/dcu_tb_tests.svh	2026-12-26 13:45:55.930199245 +0000
@@ -367,6 +367,7 @@
 function automatic settings_t settings_with_control(settings_t settings, int control);
   settings.enable = control[0];
   settings.skip_flagged = control[1];
+  settings.skip_saturated = control[2];
   return settings;
 endfunction
 
@@ -416,6 +417,11 @@
     push_beat(flag_beat(chance(50)));
 endtask
 
+// CONTROL[2:0] passes a beat with these flags bits 1 and 0 unchanged
+function automatic bit control_passes(int control, int flags);
+  return !control[0] || (control[1] && flags[0]) || (control[2] && flags[1]);
+endfunction
+
 task automatic start_observing();
   observed_log.delete();
   observing = 1'b1;
@@ -430,9 +436,10 @@
 endtask
 
 // Every logged beat leaves as CONTROL gives it: passed unchanged with clip 0
-// when ENABLE is 0 or when SKIP_FLAGGED and flags bit 0 are both 1, else
-// corrected exactly as in revision 1.0. Returns the flagged beats that
-// were seen skipped and seen corrected.
+// when ENABLE is 0, when SKIP_FLAGGED and flags bit 0 are both 1 or when
+// SKIP_SATURATED and flags bit 1 are both 1, else corrected exactly as in
+// revision 1.0. Returns the beats with flags bit 0 set that were seen
+// skipped and seen corrected.
 task automatic check_flag_rule(int control, string name, output int skipped, output int corrected,
                                input longint counted_from = 0);
   settings_t settings;
@@ -446,7 +453,7 @@
     fail($sformatf("%s: no beat logged", name));
   foreach (observed_log[i]) begin
     beat = observed_log[i].beat;
-    pass = !control[0] || (control[1] && beat[48]);
+    pass = control_passes(control, int'(beat[49:48]));
     wanted = pass ? beat_passed(beat) : beat_under(beat, settings);
     if (observed_log[i].observed !== wanted)
       fail($sformatf("%s: beat %016h accepted at %0d with CONTROL %0d left as %s, expected %s (interface manual section 4.2)",
@@ -464,11 +471,22 @@
            observed_log.size(), control, skipped, corrected);
 endtask
 
+function automatic int beats_accepted(longint first, longint last);
+  int count;
+  count = 0;
+  foreach (observed_log[i])
+    if (observed_log[i].accepted >= first && observed_log[i].accepted <= last)
+      count++;
+  return count;
+endfunction
+
 // One cut between old and new settings. Beats accepted at or before edge
 // old_until keep the old settings, beats from new_from on take the new,
-// and the cut must be seen within four beats.
+// and the cut must be seen within the given number of beats. A stream
+// that cannot promise to show the cut passes 0, and only the two sides
+// are then checked.
 task automatic check_cut(settings_t old_settings, settings_t new_settings, longint old_until,
-                         longint new_from, string name);
+                         longint new_from, string name, input int located = 4);
   longint last_old;
   longint first_new;
   longint accepted;
@@ -477,13 +495,11 @@
   bit new_match;
   last_old = -1;
   first_new = -1;
-  streamed = 0;
+  streamed = beats_accepted(old_until - 4, new_from + 4);
   foreach (observed_log[i]) begin
     accepted = observed_log[i].accepted;
     old_match = observed_log[i].observed === beat_under(observed_log[i].beat, old_settings);
     new_match = observed_log[i].observed === beat_under(observed_log[i].beat, new_settings);
-    if (accepted >= old_until - 4 && accepted <= new_from + 4)
-      streamed++;
     if (!old_match && !new_match)
       fail($sformatf("%s: beat %016h accepted at %0d matches neither the old nor the new settings",
                      name, observed_log[i].beat, accepted));
@@ -505,9 +521,9 @@
   if (streamed != new_from - old_until + 9)
     fail($sformatf("%s: %0d beats accepted in the %0d cycles around the window, one a cycle expected",
                    name, streamed, new_from - old_until + 9));
-  if (last_old < 0 || first_new < 0)
+  if (located > 0 && (last_old < 0 || first_new < 0))
     fail($sformatf("%s: the cut was not seen (last old beat %0d, first new %0d)", name, last_old, first_new));
-  else if (first_new - last_old > 4)
+  else if (located > 0 && first_new - last_old > located)
     fail($sformatf("%s: old and new beats %0d cycles apart, the cut is not located", name,
                    first_new - last_old));
   $display("%s: old until %0d, new from %0d, cut between the beats of %0d and %0d", name, old_until,
@@ -515,40 +531,274 @@
   observing = 1'b0;
 endtask
 
-// CONTROL written in a stream of one beat a cycle
+// Flags bit 0 tells the two values apart whatever flags bit 1 is
+function automatic bit flag_bit_tells(int old_control, int new_control);
+  for (int bit0 = 0; bit0 < 2; bit0++)
+    if (control_passes(old_control, bit0) != control_passes(new_control, bit0) &&
+        control_passes(old_control, bit0 + 2) != control_passes(new_control, bit0 + 2))
+      return 1'b1;
+  return 1'b0;
+endfunction
+
+// CONTROL written in a stream of one beat a cycle. The upper bits are
+// random and may set SKIP_SATURATED, so the new settings follow from the
+// word written. Flags bit 0 is set in three beats of four and bit 1 at
+// random, which locates the cut only where bit 0 tells the values apart.
 task automatic control_cut(int control, string name);
   settings_t old_settings;
   settings_t new_settings;
+  logic [31:0] data;
+  logic [2:0] old_control;
   int tag;
   int response;
   old_settings = latest_settings();
-  new_settings = settings_with_control(old_settings, control);
+  old_control = 3'(register_value(old_settings, REG_CONTROL));
   in_valid_percent = 100;
   out_ready_percent = 100;
   start_observing();
   push_flag_pattern(100);
   wait_cycles(random_range(30, 45));
-  post_write(16'(REG_CONTROL), (random32() & 32'hFFFF_FFFC) | 32'(control), 4'hF,
+  data = (random32() & 32'hFFFF_FFFC) | 32'(control);
+  new_settings = register_write(old_settings, REG_CONTROL, data, 4'hF);
+  post_write(16'(REG_CONTROL), data, 4'hF,
              random_range(0, 3), random_range(0, 3), random_range(0, 3), 1'b0, tag);
   wait_write(tag, response);
   if (response != RESP_OKAY)
     fail($sformatf("%s: CONTROL write answered %0d", name, response));
   wait_delivered();
-  // With ENABLE at 0 on both sides SKIP_FLAGGED changes nothing that shows.
+  // With ENABLE at 0 on both sides the skip bits change nothing that shows.
   if (old_settings.enable || new_settings.enable) begin
     check_cut(old_settings, new_settings, write_accepted, write_presented_edge + 1,
-              $sformatf("%s, CONTROL %0d to %0d", name, {old_settings.skip_flagged, old_settings.enable},
-                        control));
+              $sformatf("%s, CONTROL %0d to %0d", name, old_control, data[2:0]),
+              flag_bit_tells(old_control, data[2:0]) ? 4 : 0);
   end else begin
     int skipped;
     int corrected;
-    check_flag_rule(control, $sformatf("%s, CONTROL %0d to %0d", name,
-                                       {old_settings.skip_flagged, old_settings.enable}, control),
+    check_flag_rule(data[2:0], $sformatf("%s, CONTROL %0d to %0d", name, old_control, data[2:0]),
                     skipped, corrected);
   end
 endtask
 
 // ----------------------------------------------------------------------------
+// Saturated pixels
+// ----------------------------------------------------------------------------
+
+// Flags bits 1 and 0 of a stream: 0 to 3 as given, or these
+localparam int FLAGS_TURN   = 4;
+localparam int FLAGS_MIX    = 5;
+localparam int FLAGS_OTHERS = 6;
+
+function automatic bit flags_include(int flags, int setting);
+  if (flags < FLAGS_TURN)
+    return setting == flags;
+  if (flags == FLAGS_OTHERS)
+    return setting == 0;
+  return 1'b1;
+endfunction
+
+// Beats from the pools whose correction moves them, so that skipping shows
+// at the output. FLAGS_TURN gives 00, 01, 10 and 11 in turn from a random
+// start, so that each comes once in every four beats, FLAGS_MIX draws them
+// at random, and FLAGS_OTHERS clears both bits and sets other flag bits.
+task automatic push_skip(int count, int flags);
+  logic [63:0] beat;
+  int start;
+  int setting;
+  bit moves;
+  start = random_range(0, 3);
+  for (int i = 0; i < count; i++) begin
+    if (flags == FLAGS_TURN)
+      setting = (i + start) % 4;
+    else if (flags == FLAGS_MIX)
+      setting = random_range(0, 3);
+    else
+      setting = flags == FLAGS_OTHERS ? 0 : flags;
+    moves = 1'b0;
+    for (int attempt = 0; attempt < 40 && !moves; attempt++) begin
+      beat = random_beat();
+      beat[49:48] = 2'(setting);
+      if (flags == FLAGS_OTHERS)
+        beat[59:50] = i < 10 ? 10'(1 << i) : 10'(random_range(1, 1023));
+      moves = beat_moves(beat);
+    end
+    if (!moves)
+      fail("testbench: no pixel found whose correction moves its phase");
+    push_beat(beat);
+  end
+endtask
+
+// The rule of check_flag_rule, with each setting of flags bits 1 and 0 that
+// the stream holds seen at least minimum times
+task automatic check_skip_rule(int control, int flags, string name, int minimum,
+                               input longint counted_from = 0);
+  int skipped;
+  int corrected;
+  int seen [4];
+  string outcome;
+  seen = '{0, 0, 0, 0};
+  foreach (observed_log[i])
+    if (observed_log[i].accepted >= counted_from)
+      seen[observed_log[i].beat[49:48]]++;
+  check_flag_rule(control, name, skipped, corrected, counted_from);
+  for (int setting = 0; setting < 4; setting++)
+    if (flags_include(flags, setting)) begin
+      outcome = control_passes(control, setting) ? "passed" : "corrected";
+      $display("%s: flags %0d%0d, %0d beats %s", name, setting[1], setting[0], seen[setting], outcome);
+      if (seen[setting] < minimum)
+        fail($sformatf("%s: %0d beats with flags %0d%0d, at least %0d expected", name, seen[setting],
+                       setting[1], setting[0], minimum));
+    end
+endtask
+
+// Bit 2 taken from one value and bits 1 and 0 from the other treat beats
+// with these flags otherwise than both values, which treat them alike
+function automatic bit split_visible(int old_control, int new_control, int flags);
+  int late;
+  int early;
+  bit both;
+  late = (new_control & 3) | (old_control & 4);
+  early = (old_control & 3) | (new_control & 4);
+  both = control_passes(old_control, flags);
+  return old_control != new_control && control_passes(new_control, flags) == both &&
+         (control_passes(late, flags) != both || control_passes(early, flags) != both);
+endfunction
+
+// Events in the middle of a stream
+localparam int ACTION_NONE       = 0;
+localparam int ACTION_WRITE      = 1;
+localparam int ACTION_AXI_RESET  = 2;
+localparam int ACTION_CORE_RESET = 3;
+localparam int ACTION_BOTH       = 4;
+localparam int ACTION_STAGGERED  = 5;
+
+typedef struct {
+  string name;
+  int    old_control;
+  int    new_control;
+  int    action;
+  int    flags;
+  int    count;
+  int    minimum;
+  int    length;
+} skip_case_t;
+
+function automatic skip_case_t skip_case(string name, int old_control, int action, int flags, int count,
+                                         int new_control = 0, int minimum = 0, int length = 4);
+  return '{name: name, old_control: old_control, new_control: new_control, action: action,
+           flags: flags, count: count, minimum: minimum, length: length};
+endfunction
+
+// Cases that a run has queued, run after its other steps
+skip_case_t skip_cases [$];
+
+// Each case writes CONTROL (old_control, or as it stands when negative),
+// streams beats at one a cycle and acts in the middle of the stream: a
+// CONTROL write of new_control with random upper bits, an AXI or core
+// reset, or both resets together or AXI first. A write is judged as a
+// cut, located to the beat when every beat tells the values apart. Where
+// no beat does, every beat must leave as both values give it, which a
+// pixel that took bit 2 at another edge than bits 1 and 0 may not. After
+// both resets the stream is left to the scoreboard.
+task automatic run_skip_cases();
+  skip_case_t step;
+  settings_t old_settings;
+  settings_t new_settings;
+  logic [31:0] data;
+  int control;
+  int rule_control;
+  int tag;
+  int response;
+  bit visible;
+  longint count;
+  longint counted_from;
+  longint cut_from;
+  longint cut_to;
+  int located;
+
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+  while (skip_cases.size() > 0) begin
+    step = skip_cases.pop_front();
+    // Beats still in flight were accepted under the previous value.
+    wait_delivered();
+    if (step.old_control >= 0)
+      axi_write(16'(REG_CONTROL), 32'(step.old_control), 4'hF, RESP_OKAY);
+    old_settings = latest_settings();
+    control = int'(register_value(old_settings, REG_CONTROL));
+    start_observing();
+    push_skip(step.count, step.flags);
+    if (step.action != ACTION_NONE)
+      wait_cycles(random_range(20, 40));
+    count = core_reset_count;
+
+    case (step.action)
+      ACTION_WRITE: begin
+        data = (random32() & 32'hFFFF_FFF8) | 32'(step.new_control);
+        new_settings = register_write(old_settings, REG_CONTROL, data, 4'hF);
+        post_write(16'(REG_CONTROL), data, 4'hF, random_range(0, 3), random_range(0, 3),
+                   random_range(0, 3), 1'b0, tag);
+        wait_write(tag, response);
+        if (response != RESP_OKAY)
+          fail($sformatf("%s: CONTROL write answered %0d", step.name, response));
+      end
+      ACTION_AXI_RESET, ACTION_CORE_RESET, ACTION_BOTH:
+        reset_pulse(step.action != ACTION_AXI_RESET, step.action != ACTION_CORE_RESET, step.length,
+                    random_fraction());
+      ACTION_STAGGERED: begin
+        pin_pulse_background(1'b0, 0, step.length, random_fraction());
+        pin_pulse_background(1'b1, 2, step.length, random_fraction());
+        wait_pulses();
+      end
+      default: ;
+    endcase
+
+    // A core reset alone keeps CONTROL, every other reset clears it.
+    if (step.action >= ACTION_AXI_RESET) begin
+      wait_out_of_reset();
+      if (step.action != ACTION_AXI_RESET && core_reset_count == count)
+        fail("testbench: the core reset was not seen");
+      expect_register(REG_CONTROL, step.action == ACTION_CORE_RESET ? control : 0,
+                      $sformatf("CONTROL after %s", step.name));
+    end
+    if (step.action >= ACTION_BOTH)
+      pixel_queue.delete();
+    wait_delivered();
+
+    // Judged as a cut, or by the rule of one CONTROL value
+    visible = 1'b0;
+    rule_control = control;
+    counted_from = 0;
+    located = 4;
+    if (step.action == ACTION_WRITE) begin
+      for (int setting = 0; setting < 4; setting++)
+        if (flags_include(step.flags, setting) &&
+            control_passes(control, setting) != control_passes(step.new_control, setting))
+          visible = 1'b1;
+      rule_control = step.new_control;
+      cut_from = write_accepted;
+      cut_to = write_presented_edge + 1;
+      if (step.flags < FLAGS_TURN)
+        located = 1;
+      if (!visible && beats_accepted(cut_from - 4, cut_to + 4) != cut_to - cut_from + 9)
+        fail($sformatf("%s: beats not accepted one a cycle around the write", step.name));
+    end else if (step.action == ACTION_AXI_RESET) begin
+      visible = 1'b1;
+      new_settings = SETTINGS_RESET;
+      cut_from = axi_r;
+      cut_to = axi_r + 7;
+    end else if (step.action == ACTION_CORE_RESET) begin
+      counted_from = core_q;
+    end
+    if (visible)
+      check_cut(old_settings, new_settings, cut_from, cut_to, step.name, located);
+    else if (step.action < ACTION_BOTH)
+      check_skip_rule(rule_control, step.flags, step.name, step.minimum, counted_from);
+    else
+      observing = 1'b0;
+  end
+endtask
+
+// ----------------------------------------------------------------------------
 // Runs
 // ----------------------------------------------------------------------------
 
@@ -567,6 +817,11 @@
     "bank_map":     test_bank_map();
     default:        fail({"unknown test ", test_name});
   endcase
+
+  // Queued cases run here, after the test's own steps. The runner has this
+  // one call because the simulator build inlines every task at each call,
+  // and its build time grows with the copies.
+  run_skip_cases();
 endtask
 
 // ---- workload --------------------------------------------------------------
@@ -736,9 +991,26 @@
   in_valid_percent = 70;
   out_ready_percent = 70;
   stream_file(lines);
+
+  // SKIP_SATURATED at 1, alone and with SKIP_FLAGGED: beats with a selected
+  // flag bit leave unchanged, the others as the vectors give them
+  $readmemh("tests/cases/model_regs.hex", file_registers);
+  load_register_file();
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+  for (int pass = 0; pass < 2; pass++) begin
+    axi_write(16'(REG_CONTROL), file_registers[0] | (pass == 0 ? 32'd4 : 32'd6), 4'hF, RESP_OKAY);
+    lines.delete();
+    for (int i = 500 * pass; i < 500 * pass + 500; i++) begin
+      lines.push_back(file_pixels[i]);
+      if (file_pixels[i][97] || (pass == 1 && file_pixels[i][96]))
+        lines[lines.size() - 1][47:0] = beat_passed(file_pixels[i][111:48]);
+    end
+    stream_file(lines);
+  end
   $display("vectors: %0d beats compared with the model", model_checked);
-  if (model_checked != 3700)
-    fail($sformatf("%0d of 3700 model beats compared", model_checked));
+  if (model_checked != 4700)
+    fail($sformatf("%0d of 4700 model beats compared", model_checked));
 endtask
 
 // Flagged vectors that revision 1.0 corrects must leave corrected.
@@ -1021,6 +1293,7 @@
 
   rounding_ties();
   skip_flagged_datapath();
+  skip_saturated_datapath();
 endtask
 
 // SKIP_FLAGGED against the correction: flagged and other beats mixed,
@@ -1114,6 +1387,75 @@
   end
 endtask
 
+// SKIP_SATURATED against the correction: beats that clip, then flags 00,
+// 01, 10 and 11 mixed under each CONTROL and other flag bits, queued
+task automatic skip_saturated_datapath();
+  int controls [$] = '{1, 5, 3, 7, 6};
+  int clip_controls [$] = '{5, 7, 6, 5, 7, 6};
+  int skipped;
+  int corrected;
+  int clipped;
+  int wanted;
+  int top;
+  int phase;
+  logic [63:0] beat;
+  logic [47:0] expected;
+
+  top = (1 << (knot_width - 1)) - 1;
+  set_pools('b0010, 'b01, 'b0010);
+  tile_pool.delete();
+  add_tiles(0, 31);
+  axi_write(16'(REG_TEMP_WEIGHT + 4), 96);
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+
+  // Knots at either end of their range make beats near that end of the
+  // phase clip. The flags go through the four settings.
+  foreach (clip_controls[c]) begin
+    if (c % 3 == 0)
+      for (int plane = 0; plane < 2; plane++)
+        for (int k = 0; k < 8; k++)
+          write_knot_now(knot_word_of(plane, 8, k, 1),
+                         c == 0 ? knot_word_from(top, top, top, top)
+                                : knot_word_from(-top - 1, -top - 1, -top - 1, -top - 1));
+    axi_write(16'(REG_CONTROL), 32'(clip_controls[c]), 4'hF, RESP_OKAY);
+    start_observing();
+    wanted = 0;
+    for (int i = 0; i < 40; i++) begin
+      phase = i < 4 ? 0 : random_range(0, top / 2);
+      beat = random_beat(c < 3 ? phase : 65535 - phase);
+      beat[49:48] = 2'(i % 4);
+      expected = beat_under(beat, settings_with_control(latest_settings(), 1));
+      if (!expected[35])
+        fail($sformatf("testbench: beat %016h does not clip", beat));
+      if (!control_passes(clip_controls[c], i % 4))
+        wanted++;
+      push_beat(beat);
+    end
+    wait_delivered();
+    clipped = 0;
+    foreach (observed_log[i])
+      if (observed_log[i].observed[35])
+        clipped++;
+    check_flag_rule(clip_controls[c], c < 3 ? "beats that clip at 0, both skip bits"
+                                            : "beats that clip at 65535, both skip bits",
+                    skipped, corrected);
+    if (clipped != wanted)
+      fail($sformatf("beats that clip, CONTROL %0d: %0d of 40 left with clip set, %0d expected",
+                     clip_controls[c], clipped, wanted));
+  end
+
+  // Both skip bits and the four flag settings, then other flag bits
+  for (int plane = 0; plane < 2; plane++)
+    for (int k = 0; k < 8; k++)
+      write_knot_now(knot_word_of(plane, 8, k, 1), random_knot_word());
+  foreach (controls[c])
+    skip_cases.push_back(skip_case($sformatf("flags mixed, CONTROL %0d", controls[c]), controls[c],
+                                   ACTION_NONE, FLAGS_MIX, 160, 0, 20));
+  skip_cases.push_back(skip_case("flags bits 1 and 0 clear, others set", 7, ACTION_NONE, FLAGS_OTHERS,
+                                 40, 0, 40));
+endtask
+
 // Rounding ties. With the four knots of a word equal to c, R = 128 c at any
 // amplitude, so M + 4096 is a multiple of 8192 where 128 c P is 4096 modulo
 // 8192. A second word of the plane brings S to 64 modulo 128, where err
@@ -1247,6 +1589,7 @@
   wait_delivered();
 
   control_settings();
+  skip_saturated_settings();
 endtask
 
 // SKIP_FLAGGED: read-back, byte strobes, cuts of CONTROL writes in a
@@ -1326,6 +1669,76 @@
   end
 endtask
 
+// SKIP_SATURATED: read-back, byte strobes, every change of CONTROL[2:0] in
+// a stream of one beat a cycle, the cut that bit 2 shares with the other
+// bits, and AXI resets with bit 2 set
+task automatic skip_saturated_settings();
+  logic [31:0] strobe_data [9] = '{32'h0000_0007, 32'h0000_0000, 32'hFFFF_FF04, 32'hFFFF_FFFB,
+                                   32'h0000_0000, 32'h0000_0003, 32'h0000_0004, 32'h0000_0005,
+                                   32'h0000_0002};
+  logic [3:0]  strobes [9]     = '{4'b1111, 4'b1110, 4'b0001, 4'b1110, 4'b0000, 4'b0101, 4'b1110,
+                                   4'b1001, 4'b0110};
+  logic [31:0] strobe_reads [9] = '{7, 7, 4, 4, 4, 3, 3, 5, 5};
+  int lone_from [4] = '{1, 5, 3, 7};
+  int lone_to [4] = '{5, 1, 7, 3};
+  int order [$];
+
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+  start_observing();
+  push_skip(400, FLAGS_MIX);
+
+  // Every value, written with random upper bits, read back
+  for (int value = 0; value < 8; value++) begin
+    axi_write(16'(REG_CONTROL), (random32() & 32'hFFFF_FFF8) | 32'(value), 4'hF, RESP_OKAY);
+    expect_register(REG_CONTROL, 32'(value), "CONTROL read-back");
+  end
+
+  // Byte strobes: bit 2 lies in byte 0 with the other two
+  foreach (strobes[i]) begin
+    axi_write(16'(REG_CONTROL), strobe_data[i], strobes[i], RESP_OKAY);
+    expect_register(REG_CONTROL, strobe_reads[i],
+                    $sformatf("CONTROL after %08h with wstrb %04b", strobe_data[i], strobes[i]));
+  end
+  wait_delivered();
+  observing = 1'b0;
+  skip_cases.push_back(skip_case("after the strobe writes", -1, ACTION_NONE, FLAGS_MIX, 100, 0, 10));
+
+  // Every change of CONTROL[2:0], by a path through all 56 ordered pairs
+  for (int i = 0; i < 7; i++)
+    for (int j = i + 1; j < 8; j++) begin
+      order.push_back(i);
+      order.push_back(j);
+    end
+  order.push_back(0);
+  for (int i = 1; i < order.size(); i++)
+    skip_cases.push_back(skip_case($sformatf("CONTROL %0d to %0d in the stream", order[i - 1], order[i]),
+                                   i == 1 ? order[0] : -1, ACTION_WRITE, FLAGS_TURN, 100, order[i]));
+
+  // Bit 2 alone, on beats that each tell the two values apart
+  foreach (lone_from[i])
+    skip_cases.push_back(skip_case($sformatf("CONTROL %0d to %0d, flags 10", lone_from[i], lone_to[i]),
+                                   lone_from[i], ACTION_WRITE, 2, 80, lone_to[i]));
+
+  // Bit 2 and another bit in one write, on beats that both values pass and
+  // that bit 2 taken at another edge than bits 1 and 0 would correct
+  for (int old_control = 0; old_control < 8; old_control++)
+    for (int new_control = 0; new_control < 8; new_control++)
+      for (int flags = 0; flags < 4; flags++)
+        if (split_visible(old_control, new_control, flags))
+          skip_cases.push_back(skip_case($sformatf("CONTROL %0d to %0d, flags %0d%0d", old_control,
+                                                   new_control, flags[1], flags[0]),
+                                         old_control, ACTION_WRITE, flags, 80, new_control));
+
+  // AXI reset alone with bit 2 set: one cut to the reset values, after
+  // which ENABLE alone corrects beats with flags bit 1 set
+  for (int i = 0; i < 3; i++) begin
+    skip_cases.push_back(skip_case($sformatf("an AXI reset with CONTROL %0d", i == 1 ? 7 : 5),
+                                   i == 1 ? 7 : 5, ACTION_AXI_RESET, FLAGS_TURN, 100, 0, 0, i == 2 ? 6 : 4));
+    skip_cases.push_back(skip_case("ENABLE alone after an AXI reset", 1, ACTION_NONE, FLAGS_MIX, 80, 0, 10));
+  end
+endtask
+
 // ---- resets ----------------------------------------------------------------
 
 task automatic keep_streaming();
@@ -1534,6 +1947,7 @@
   wait_cycles(60);
 
   skip_flagged_resets();
+  skip_saturated_resets();
 endtask
 
 // SKIP_FLAGGED kept by a core reset alone, cleared by both resets
@@ -1596,6 +2010,19 @@
   set_registers(1'b1, 100, 0, 0, 0);
 endtask
 
+// SKIP_SATURATED kept by a core reset alone, cleared by both resets, each
+// at the minimum length in the stream
+task automatic skip_saturated_resets();
+  for (int i = 0; i < 2; i++)
+    skip_cases.push_back(skip_case("a core reset alone", 5, ACTION_CORE_RESET, FLAGS_MIX, 120, 0, 5));
+  for (int i = 0; i < 2; i++) begin
+    skip_cases.push_back(skip_case(i == 0 ? "both resets" : "both resets, AXI first", 7,
+                                   i == 0 ? ACTION_BOTH : ACTION_STAGGERED, FLAGS_MIX, 60));
+    skip_cases.push_back(skip_case("after both resets", -1, ACTION_NONE, FLAGS_MIX, 60, 0, 5));
+    skip_cases.push_back(skip_case("ENABLE alone after both resets", 1, ACTION_NONE, FLAGS_MIX, 80, 0, 10));
+  end
+endtask
+
 // ---- AXI -------------------------------------------------------------------
 
 task automatic check_pixels();
@@ -1625,7 +2052,7 @@
   in_valid_percent = 80;
 
   // Reads: registers, table windows, unmapped space
-  expect_register(REG_ID, 32'h4443_5502, "ID of revision 1.1");
+  expect_register(REG_ID, 32'h4443_5503, "ID of revision 2.2");
   check_register_defaults();
   axi_read(16'(REG_STATUS), data);
   foreach (windows[i])
