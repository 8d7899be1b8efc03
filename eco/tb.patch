diff -ruN orig/tb/dcu_tb.sv new/tb/dcu_tb.sv
--- orig/tb/dcu_tb.sv	2026-12-27 08:51:01.247566033 +0000
+++ new/tb/dcu_tb.sv	2026-12-27 08:54:45.034896036 +0000
@@ -308,6 +308,8 @@
   bit          write_presented;
   longint      write_presented_edge;
   longint      write_commits;
+  longint      write_refusals;
+  longint      write_lock_refusals;
 
   // Outstanding read
   bit          read_open;
@@ -763,7 +765,7 @@
           change_drop(write_change);
         end
       end
-      if (write_table_high)
+      if (write_table_high && write_change >= 0)
         table_slot_grace = k + 1;
     end else if (axi_edge) begin
       if (previous_bvalid && !previous_bready && axi_bresp !== previous_bresp)
@@ -912,6 +914,11 @@
         if (kind == CHANGE_GROUP && word >= GROUP_WORDS) begin
           write_codes = 1 << RESP_DECERR;
           gather_state = GATHER_NONE;
+        end else if (table_locked()) begin
+          write_codes = 1 << RESP_SLVERR;
+          gather_state = GATHER_NONE;
+          if (address[2])
+            write_lock_refusals++;
         end else if (axi_wstrb != 4'hF) begin
           write_codes = 1 << RESP_SLVERR;
           gather_state = GATHER_NONE;
@@ -931,6 +938,8 @@
           write_codes = 1 << RESP_SLVERR;
           gather_state = GATHER_NONE;
         end
+        if (address[2] && write_change < 0)
+          write_refusals++;
       end else begin
         write_codes = 1 << RESP_DECERR;
         if (gather_state == GATHER_VALID)
@@ -1136,7 +1145,7 @@
     room = in_flight <= 2 || k - out_ready_high_since >= 24;
     if (!room)
       return;
-    slot_due = (write_open && write_table_high && !write_presented) ||
+    slot_due = (write_open && write_table_high && write_change >= 0 && !write_presented) ||
                k <= table_slot_grace || orphan_change >= 0;
     if (!slot_due) begin
       fail("pix_in_ready low with room in the queue and no table word due (section 3.2)");
@@ -1165,6 +1174,8 @@
       fail(reason);
     $display("beats in %0d, out %0d, dropped by core resets %0d, forced slots %0d, table words %0d, compared with the model %0d",
              beats_in, beats_out, beats_dropped, forced_slots, write_commits, model_checked);
+    $display("table words: %0d committed, %0d refused, %0d of them by TABLE_LOCK", write_commits,
+             write_refusals, write_lock_refusals);
     if (fail_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1324,6 +1335,8 @@
     write_presented = 1'b0;
     write_presented_edge = 0;
     write_commits = 0;
+    write_refusals = 0;
+    write_lock_refusals = 0;
     read_open = 1'b0;
     read_accepted = 0;
     read_address = '0;
diff -ruN orig/tb/dcu_tb_model.svh new/tb/dcu_tb_model.svh
--- orig/tb/dcu_tb_model.svh	2026-12-27 08:51:01.247648378 +0000
+++ new/tb/dcu_tb_model.svh	2026-12-27 08:54:45.034082500 +0000
@@ -6,7 +6,7 @@
 // Registers
 // ----------------------------------------------------------------------------
 
-localparam logic [31:0] ID_VALUE = 32'h4443_5503;
+localparam logic [31:0] ID_VALUE = 32'h4443_5504;
 
 localparam int REG_ID          = 'h000;
 localparam int REG_CONTROL     = 'h004;
@@ -23,13 +23,15 @@
   logic            enable;
   logic            skip_flagged;
   logic            skip_saturated;
+  logic            table_lock;
   logic [3:0][8:0] temp_weight;
   logic [11:0]     log_base;
   logic [11:0]     log_scale;
 } settings_t;
 
 localparam settings_t SETTINGS_RESET = '{enable: 1'b0, skip_flagged: 1'b0, skip_saturated: 1'b0,
-                                         temp_weight: '0, log_base: 12'h000, log_scale: 12'h040};
+                                         table_lock: 1'b0, temp_weight: '0, log_base: 12'h000,
+                                         log_scale: 12'h040};
 
 function automatic bit register_writable(int offset);
   return offset == REG_CONTROL || offset == REG_LOG_BASE || offset == REG_LOG_SCALE ||
@@ -43,7 +45,8 @@
 function automatic logic [31:0] register_value(settings_t settings, int offset);
   case (offset)
     REG_ID:              return ID_VALUE;
-    REG_CONTROL:         return {29'd0, settings.skip_saturated, settings.skip_flagged, settings.enable};
+    REG_CONTROL:         return {28'd0, settings.table_lock, settings.skip_saturated, settings.skip_flagged,
+                                 settings.enable};
     REG_TEMP_WEIGHT:     return {23'd0, settings.temp_weight[0]};
     REG_TEMP_WEIGHT + 4: return {23'd0, settings.temp_weight[1]};
     REG_TEMP_WEIGHT + 8: return {23'd0, settings.temp_weight[2]};
@@ -67,6 +70,7 @@
       settings.enable = value[0];
       settings.skip_flagged = value[1];
       settings.skip_saturated = value[2];
+      settings.table_lock = value[3];
     end
     REG_LOG_BASE:  settings.log_base = value[11:0];
     REG_LOG_SCALE: settings.log_scale = value[11:0];
@@ -199,6 +203,19 @@
   return settings_under(-1);
 endfunction
 
+// TABLE_LOCK as a table half meets it. An AXI reset in its window clears
+// the lock only once the domain is in reset, and the slave accepts no
+// write between then and the fold of the reset.
+function automatic bit table_locked();
+  settings_t settings;
+  settings = base_settings;
+  foreach (pending[i])
+    if (change_kind[pending[i]] == CHANGE_REGISTER)
+      settings = register_write(settings, change_index[pending[i]], change_data[pending[i]][31:0],
+                                change_data[pending[i]][35:32]);
+  return settings.table_lock;
+endfunction
+
 function automatic logic [63:0] table_word(int kind, int index, int mask, output bit known);
   for (int i = pending.size() - 1; i >= 0; i--)
     if (mask[i] && change_kind[pending[i]] == kind && change_index[pending[i]] == index) begin
diff -ruN orig/tb/dcu_tb_tests.svh new/tb/dcu_tb_tests.svh
--- orig/tb/dcu_tb_tests.svh	2026-12-27 08:51:01.247710835 +0000
+++ new/tb/dcu_tb_tests.svh	2026-12-27 10:03:48.775757793 +0000
@@ -822,6 +822,7 @@
   // one call because the simulator build inlines every task at each call,
   // and its build time grows with the copies.
   run_skip_cases();
+  run_lock_steps();
 endtask
 
 // ---- workload --------------------------------------------------------------
@@ -1682,16 +1683,19 @@
   int lone_from [4] = '{1, 5, 3, 7};
   int lone_to [4] = '{5, 1, 7, 3};
   int order [$];
+  logic [31:0] data;
 
   in_valid_percent = 100;
   out_ready_percent = 100;
   start_observing();
   push_skip(400, FLAGS_MIX);
 
-  // Every value, written with random upper bits, read back
+  // Every value, written with random upper bits, read back. Bit 3 of the
+  // word is TABLE_LOCK, so the value read is the model's.
   for (int value = 0; value < 8; value++) begin
-    axi_write(16'(REG_CONTROL), (random32() & 32'hFFFF_FFF8) | 32'(value), 4'hF, RESP_OKAY);
-    expect_register(REG_CONTROL, 32'(value), "CONTROL read-back");
+    data = (random32() & 32'hFFFF_FFF8) | 32'(value);
+    axi_write(16'(REG_CONTROL), data, 4'hF, RESP_OKAY);
+    expect_register(REG_CONTROL, register_value(latest_settings(), REG_CONTROL), "CONTROL read-back");
   end
 
   // Byte strobes: bit 2 lies in byte 0 with the other two
@@ -2052,7 +2056,7 @@
   in_valid_percent = 80;
 
   // Reads: registers, table windows, unmapped space
-  expect_register(REG_ID, 32'h4443_5503, "ID of revision 2.2");
+  expect_register(REG_ID, 32'h4443_5504, "ID of revision 4.2");
   check_register_defaults();
   axi_read(16'(REG_STATUS), data);
   foreach (windows[i])
@@ -2359,3 +2363,381 @@
   if (model_checked != MAP_PIXELS)
     fail($sformatf("%0d of %0d bank map pixels compared with the model", model_checked, MAP_PIXELS));
 endtask
+
+// ----------------------------------------------------------------------------
+// Table lock
+// ----------------------------------------------------------------------------
+// Checks of revision 4.1 that CONTROL[3] and ID 0x04 change:
+//   skip_saturated_settings, "CONTROL read-back": each value is written
+//     with random upper bits, so the value read is the model's, bit 3
+//     included, where it was the value alone
+//   test_axi, "ID of revision 4.2": 0x44435504 in place of 0x44435503
+//   CONTROL reads judged by the scoreboard, among them the read-back of
+//     FFFF_FFFE in test_settings, and CONTROL after the resets of
+//     run_skip_cases: bit 3 from the extended register model
+// The steps below run after the queued cases of the runs that end in
+// them, so that every earlier step keeps its stimulus.
+
+localparam logic [31:0] CONTROL_LOCK = 32'h0000_0008;
+
+task automatic run_lock_steps();
+  case (test_name)
+    "tables":   lock_load();
+    "settings": lock_settings();
+    "resets":   lock_resets();
+    "axi":      lock_axi();
+    default:    ;
+  endcase
+endtask
+
+// ENABLE, sensor 0 on both planes, the reset log mapping, and group word 0
+// at zero, so that tiles 0 to 31 of sensor 0 take set 0
+task automatic lock_setup();
+  wait_delivered();
+  set_registers(1'b1, 128, 0, 0, 0);
+  axi_write(16'(REG_LOG_BASE), 32'd0, 4'hF, RESP_OKAY);
+  axi_write(16'(REG_LOG_SCALE), 32'h40, 4'hF, RESP_OKAY);
+  write_table_word(CHANGE_GROUP, 0, 64'd0);
+  in_valid_percent = 100;
+  out_ready_percent = 100;
+endtask
+
+// Beats of sensor 0 on tiles 0 to 31 in window 1. Segments k - 1 and k
+// give knot k a phase weight of at least a sixth, so a change of the knot
+// word shows at the output.
+task automatic push_reading(int index, int count);
+  int k;
+  k = (index / 4) % 8;
+  set_pools('b0001, 'b01, 'b0010);
+  tile_pool.delete();
+  add_tiles(0, 31);
+  for (int i = 0; i < count; i++)
+    push_beat(random_beat(8192 * ((k + 7 + random_range(0, 1)) % 8) + random_range(0, 8191)));
+endtask
+
+function automatic string spacing(bit back_to_back);
+  if (back_to_back)
+    return "back to back";
+  return "with gaps";
+endfunction
+
+function automatic int answer_code(byte answer);
+  case (answer)
+    "O":     return RESP_OKAY;
+    "S":     return RESP_SLVERR;
+    default: return RESP_DECERR;
+  endcase
+endfunction
+
+// A sequence of writes, one a letter: S and C set and clear TABLE_LOCK,
+// l and h are the halves of a table word and m and n those of a second
+// word of the same table, u writes an unmapped address and g the high
+// half of a group word from 600. Each write must answer as its letter in
+// answers (O, S or D). Back to back, each write is presented while the
+// one before waits for its response, so that the slave accepts it as early
+// as it can. Beats that read both words follow, and the scoreboard holds
+// them to the words that were committed.
+task automatic lock_sequence(int kind, int index, int second, string steps, string answers,
+                             bit back_to_back, string name);
+  logic [63:0] words [2];
+  logic [31:0] control;
+  logic [31:0] data;
+  logic [15:0] address;
+  logic [3:0]  strobe;
+  logic [15:0] unmapped [9] = '{16'h000C, 16'h0028, 16'h0FFC, 16'h1000, 16'h3000, 16'h6000,
+                                16'h7FF8, 16'hC000, 16'hFFFC};
+  int tags [$];
+  int tag;
+  int response;
+  byte step;
+
+  for (int i = 0; i < 2; i++)
+    words[i] = kind == CHANGE_GROUP ? random_group_word('b1110) : random_knot_word();
+  control = register_value(latest_settings(), REG_CONTROL) & ~CONTROL_LOCK;
+  for (int i = 0; i < steps.len(); i++) begin
+    step = steps[i];
+    strobe = 4'hF;
+    case (step)
+      "S", "C": begin
+        address = 16'(REG_CONTROL);
+        data = (random32() & 32'hFFFF_FFF0) | control | (step == "S" ? CONTROL_LOCK : 32'd0);
+        strobe = 4'(random32()) | 4'b0001;
+      end
+      "l", "h", "m", "n": begin
+        address = table_address(kind, (step == "l" || step == "h") ? index : second);
+        if (step == "h" || step == "n")
+          address += 16'd4;
+        data = (step == "l" || step == "h") ? words[0][32 * (step == "h") +: 32]
+                                            : words[1][32 * (step == "n") +: 32];
+      end
+      "u": begin
+        address = unmapped[random_range(0, 8)];
+        data = random32();
+      end
+      default: begin
+        address = table_address(CHANGE_GROUP, random_range(600, 1023)) + 16'd4;
+        data = random32();
+      end
+    endcase
+    post_write(address, data, strobe, back_to_back ? 0 : random_range(0, 3), 0,
+               back_to_back ? 0 : random_range(0, 4), back_to_back, tag);
+    tags.push_back(tag);
+  end
+
+  foreach (tags[i]) begin
+    wait_write(tags[i], response);
+    if (response != answer_code(answers[i]))
+      fail($sformatf("%s: write %0d of %s (%s) answered %0d, %0d expected", name, i + 1, steps,
+                     spacing(back_to_back), response, answer_code(answers[i])));
+  end
+  push_reading(index, 24);
+  push_reading(second, 24);
+  wait_delivered();
+  $display("%s: %s answered %s, %s", name, steps, answers, spacing(back_to_back));
+endtask
+
+// ---- halves, strobes and DECERR (axi) --------------------------------------
+
+task automatic lock_axi();
+  string steps [$] = '{"lShCh", "SlCh", "lSmCh", "lSmCn", "SClh", "lhSlhC", "lSCh", "lSuhCh",
+                       "lSghCh", "SuglhC", "lShClh"};
+  string answers [$] = '{"OOSOS", "OSOS", "OOSOS", "OOSOS", "OOOO", "OOOSSO", "OOOO", "OODSOS",
+                         "OODSOS", "ODDSSO", "OOSOOO"};
+  string names [$] = '{"low half before the lock, high half after",
+                       "lock before the low half, cleared before the high half",
+                       "a low half under the lock drops the gathered one",
+                       "a low half under the lock is not gathered",
+                       "lock cleared just before a word",
+                       "lock written right after a committed word's response",
+                       "lock set and cleared between the halves",
+                       "unmapped write between the halves under the lock",
+                       "group word 600 or above between the halves under the lock",
+                       "DECERR beside the lock",
+                       "a whole word after the lock is cleared"};
+  logic [15:0] decode_errors [12] = '{16'h000C, 16'h0028, 16'h0FF0, 16'h1000, 16'h2000, 16'h3FFC,
+                                      16'h52C0, 16'h52C4, 16'h5FF8, 16'h6000, 16'hC000, 16'hE000};
+  logic [15:0] reads [9] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h4000, 16'h52BC, 16'h52C0,
+                             16'h8000, 16'hBFFC};
+  int read_answers [9] = '{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_DECERR, RESP_SLVERR, RESP_SLVERR,
+                           RESP_DECERR, RESP_SLVERR, RESP_SLVERR};
+  logic [31:0] data;
+  string label;
+  int kind;
+  int tag;
+  int response;
+
+  lock_setup();
+
+  // Every sequence on a knot word of either plane, then the group word
+  // that the beats read, each with gaps and back to back
+  for (int pass = 0; pass < 4; pass++)
+    foreach (steps[i]) begin
+      kind = pass < 2 ? CHANGE_KNOT : CHANGE_GROUP;
+      if (kind == CHANGE_GROUP && (i == 2 || i == 3))
+        continue;
+      if (kind == CHANGE_KNOT)
+        label = {names[i], ", knot word"};
+      else
+        label = {names[i], ", group word"};
+      lock_sequence(kind, kind == CHANGE_KNOT ? knot_word_of(i % 2, 0, random_range(0, 7), 1) : 0,
+                    kind == CHANGE_KNOT ? knot_word_of(1 - i % 2, 0, random_range(0, 7), 1) : 1,
+                    steps[i], answers[i], pass % 2, label);
+      if (kind == CHANGE_GROUP)
+        write_table_word(CHANGE_GROUP, 0, 64'd0);
+    end
+
+  // Under the lock: decode errors keep DECERR, registers answer as
+  // before, table reads SLVERR, ID reads revision 4.2
+  axi_write(16'(REG_CONTROL), 32'h0000_0009, 4'hF, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'h0000_0009, "CONTROL with TABLE_LOCK");
+  expect_register(REG_ID, 32'h4443_5504, "ID under TABLE_LOCK");
+  foreach (decode_errors[i])
+    axi_write(decode_errors[i], random32(), 4'(random32()), RESP_DECERR);
+  foreach (reads[i]) begin
+    post_read(reads[i], 0, 0, 1'b0, tag);
+    wait_read(tag, response, data);
+    if (response != read_answers[i])
+      fail($sformatf("read of %04h under TABLE_LOCK answered %0d, %0d expected", reads[i], response,
+                     read_answers[i]));
+  end
+  axi_write(16'(REG_ID), 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+  axi_write(16'(REG_STATUS), 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+  axi_write(16'(REG_TEMP_WEIGHT), 32'd96, 4'hF, RESP_OKAY);
+  axi_write(table_address(CHANGE_KNOT, knot_word_of(0, 0, 3, 1)), random32(), 4'b0111, RESP_SLVERR);
+  axi_write(table_address(CHANGE_GROUP, 0) + 16'd4, random32(), 4'b0000, RESP_SLVERR);
+  push_reading(knot_word_of(0, 0, 3, 1), 48);
+  wait_delivered();
+  axi_write(16'(REG_CONTROL), 32'h0000_0001, 4'b0001, RESP_OKAY);
+  expect_register(REG_CONTROL, 32'h0000_0001, "CONTROL with TABLE_LOCK cleared");
+endtask
+
+// ---- strobes and the pixel stream (settings) -------------------------------
+
+// TABLE_LOCK lies in byte 0 with the other CONTROL bits, so axi_wstrb[0]
+// alone decides whether a write changes it. After each write a table word
+// is written and read by beats.
+task automatic lock_settings();
+  logic [31:0] strobe_data [10] = '{32'h0000_0009, 32'h0000_0000, 32'hFFFF_FFF1, 32'h0000_0000,
+                                    32'hFFFF_FF01, 32'hFFFF_FFF9, 32'h0000_0009, 32'h0000_0001,
+                                    32'h0000_000B, 32'h0000_0001};
+  logic [3:0]  strobes [10]     = '{4'b1111, 4'b1110, 4'b1110, 4'b0000, 4'b0001, 4'b1110, 4'b0001,
+                                    4'b0101, 4'b1001, 4'b0011};
+  logic [31:0] strobe_reads [10] = '{9, 9, 9, 9, 1, 1, 9, 1, 11, 1};
+  int skipped;
+  int corrected;
+
+  lock_setup();
+  foreach (strobes[i]) begin
+    axi_write(16'(REG_CONTROL), strobe_data[i], strobes[i], RESP_OKAY);
+    expect_register(REG_CONTROL, strobe_reads[i],
+                    $sformatf("CONTROL after %08h with wstrb %04b", strobe_data[i], strobes[i]));
+    lock_sequence(CHANGE_KNOT, knot_word_of(i % 2, 0, random_range(0, 7), 1),
+                  knot_word_of(1 - i % 2, 0, random_range(0, 7), 1), "lhmn",
+                  strobe_reads[i][3] ? "SSSS" : "OOOO", i % 2,
+                  $sformatf("table words after CONTROL %08h with wstrb %04b", strobe_data[i], strobes[i]));
+  end
+
+  // The lock set and cleared in a stream of one beat a cycle changes no
+  // pixel: every beat is corrected as with ENABLE alone.
+  axi_write(16'(REG_CONTROL), 32'h0000_0001, 4'hF, RESP_OKAY);
+  start_observing();
+  push_reading(knot_word_of(0, 0, random_range(0, 7), 1), 200);
+  for (int i = 0; i < 6; i++) begin
+    wait_cycles(random_range(5, 25));
+    axi_write(16'(REG_CONTROL), (random32() & 32'hFFFF_FFF0) | 32'h1 | (i % 2 == 0 ? CONTROL_LOCK : 32'd0),
+              4'hF, RESP_OKAY);
+  end
+  wait_delivered();
+  check_flag_rule(1, "TABLE_LOCK written in the stream", skipped, corrected);
+endtask
+
+// ---- resets (resets) -------------------------------------------------------
+
+// The lock set before a reset at the minimum length in the stream: an AXI
+// reset alone or both resets clear it, a core reset alone keeps it. A word
+// posted during the reset is presented as soon as the slave takes writes
+// again, and the first word after the reset is written or refused as the
+// lock then stands.
+task automatic lock_resets();
+  string names [3] = '{"an AXI reset alone", "a core reset alone", "both resets"};
+  int index;
+  int low_tag;
+  int high_tag;
+  int response;
+  bit kept;
+  longint core_count;
+  longint axi_count;
+
+  lock_setup();
+  for (int i = 0; i < 6; i++) begin
+    kept = i % 3 == 1;
+    index = knot_word_of(i % 2, 0, random_range(0, 7), 1);
+    axi_write(16'(REG_CONTROL), 32'h0000_0009, 4'hF, RESP_OKAY);
+    keep_streaming();
+    wait_cycles(random_range(10, 30));
+    core_count = core_reset_count;
+    axi_count = axi_reset_count;
+    reset_pulse_background(i % 3 != 0, i % 3 != 1, 4, random_fraction());
+    while (core_reset_count == core_count && axi_reset_count == axi_count)
+      @(posedge clk_core);
+    post_write(table_address(CHANGE_KNOT, index), random32(), 4'hF, 0, 0, 0, 1'b0, low_tag);
+    post_write(table_address(CHANGE_KNOT, index) + 16'd4, random32(), 4'hF, 0, 0, 0, 1'b1, high_tag);
+    keep_streaming();
+    wait_pulses();
+    wait_out_of_reset();
+    wait_write(low_tag, response);
+    if (response != (kept ? RESP_SLVERR : RESP_OKAY))
+      fail($sformatf("low half posted during %s with TABLE_LOCK set answered %0d", names[i % 3], response));
+    wait_write(high_tag, response);
+    if (response != (kept ? RESP_SLVERR : RESP_OKAY))
+      fail($sformatf("high half posted during %s with TABLE_LOCK set answered %0d", names[i % 3], response));
+    expect_register(REG_CONTROL, kept ? 32'h0000_0009 : 32'h0000_0000,
+                    $sformatf("CONTROL after %s with TABLE_LOCK set", names[i % 3]));
+    if (!kept)
+      set_registers(1'b1, 128, 0, 0, 0);
+    lock_sequence(CHANGE_KNOT, index, knot_word_of(1 - i % 2, 0, random_range(0, 7), 1),
+                  kept ? "lhmnClh" : "lhmn", kept ? "SSSSOOO" : "OOOO", i > 2,
+                  $sformatf("table words after %s with TABLE_LOCK set", names[i % 3]));
+  end
+endtask
+
+// ---- locked load in the stream (tables) ------------------------------------
+
+// The beats of one list stream at one a cycle three times: alone, through
+// a table load under the lock, and through the same load without it. The
+// locked load is refused half by half, takes no pixel slot and leaves
+// every beat as it left alone. The open load takes one slot a word and
+// changes the beats that read its words.
+task automatic lock_load();
+  logic [63:0] beats [$];
+  logic [47:0] alone [$];
+  logic [63:0] load [$];
+  int indexes [$];
+  int tags [$];
+  int tag;
+  int response;
+  int changed;
+  longint first_edge;
+  longint first_beat;
+  longint idle;
+  string load_names [3] = '{"no load", "locked load", "open load"};
+
+  lock_setup();
+  push_reading(0, 0);
+  for (int i = 0; i < 500; i++)
+    beats.push_back(random_beat(random_range(0, 65535)));
+  for (int plane = 0; plane < 2; plane++)
+    for (int k = 0; k < 8; k++) begin
+      indexes.push_back(knot_word_of(plane, 0, k, 1));
+      load.push_back(random_knot_word());
+    end
+
+  for (int pass = 0; pass < 3; pass++) begin
+    axi_write(16'(REG_CONTROL), pass == 1 ? 32'h0000_0009 : 32'h0000_0001, 4'hF, RESP_OKAY);
+    start_observing();
+    foreach (beats[i])
+      push_beat(beats[i]);
+    wait_cycles(30);
+    first_edge = edge_index;
+    first_beat = beats_in;
+    tags.delete();
+    if (pass > 0)
+      foreach (indexes[i]) begin
+        post_write(table_address(CHANGE_KNOT, indexes[i]), load[i][31:0], 4'hF, 0, 0, 0, 1'b1, tag);
+        tags.push_back(tag);
+        post_write(table_address(CHANGE_KNOT, indexes[i]) + 16'd4, load[i][63:32], 4'hF, 0, 0, 0, 1'b1, tag);
+        tags.push_back(tag);
+      end
+    foreach (tags[i]) begin
+      wait_write(tags[i], response);
+      if (response != (pass == 1 ? RESP_SLVERR : RESP_OKAY))
+        fail($sformatf("%s in the stream: half %0d answered %0d", load_names[pass], i, response));
+    end
+
+    // Cycles without a beat accepted, up to a few cycles after the last
+    // response, while the list still streams
+    wait_cycles(8);
+    idle = (edge_index - first_edge) - (beats_in - first_beat);
+    if (pixel_queue.size() == 0)
+      fail("testbench: the list of beats ran out during the table load");
+    wait_delivered();
+    observing = 1'b0;
+    if (observed_log.size() != beats.size())
+      fail($sformatf("%s in the stream: %0d of %0d beats logged", load_names[pass], observed_log.size(),
+                     beats.size()));
+    changed = 0;
+    foreach (observed_log[i])
+      if (pass == 0)
+        alone.push_back(observed_log[i].observed);
+      else if (i < alone.size() && observed_log[i].observed !== alone[i])
+        changed++;
+    if (pass < 2 && (changed != 0 || idle != 0))
+      fail($sformatf("%s in the stream: %0d beats changed, %0d cycles without a beat accepted",
+                     load_names[pass], changed, idle));
+    if (pass == 2 && (changed == 0 || idle != indexes.size()))
+      fail($sformatf("open load in the stream: %0d beats changed, %0d cycles without a beat accepted, %0d expected",
+                     changed, idle, indexes.size()));
+    $display("%s in the stream: %0d halves, %0d beats changed, %0d cycles without a beat accepted",
+             load_names[pass], tags.size(), changed, idle);
+  end
+endtask
