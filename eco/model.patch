diff -ruN orig/model/dcu_model.py new/model/dcu_model.py
--- orig/model/dcu_model.py	2026-12-26 11:50:11.361530606 +0000
+++ new/model/dcu_model.py	2026-12-26 11:52:04.726652113 +0000
@@ -30,11 +30,11 @@
 LOG_BASE    = 0x020
 LOG_SCALE   = 0x024
 
-ID_VALUE        = 0x44435502
+ID_VALUE        = 0x44435503
 TEMP_WEIGHT_MAX = 256
 
 FIELD_MASK = {
-    CONTROL:        0x003,
+    CONTROL:        0x007,
     TEMP_WEIGHT[0]: 0x1FF,
     TEMP_WEIGHT[1]: 0x1FF,
     TEMP_WEIGHT[2]: 0x1FF,
@@ -225,6 +225,19 @@
 
 
 # ----------------------------------------------------------------------------
+# Pass rule
+# ----------------------------------------------------------------------------
+
+def passed(control, flags):
+    enable = control & 1
+    skip_flagged = (control >> 1) & 1
+    skip_saturated = (control >> 2) & 1
+    if not enable:
+        return True
+    return bool((skip_flagged and flags & 1) or (skip_saturated and flags & 2))
+
+
+# ----------------------------------------------------------------------------
 # Block
 # ----------------------------------------------------------------------------
 
@@ -368,9 +381,7 @@
         pixel = unpack_input(beat)
         phase = pixel["phase"]
         clip = 0
-        enable = self.registers[CONTROL] & 1
-        skip = (self.registers[CONTROL] >> 1) & 1
-        if enable and not (skip and pixel["flags"] & 1):
+        if not passed(self.registers[CONTROL], pixel["flags"]):
             trace = self.trace(beat)
             phase = trace["out"]
             clip = trace["clip"]
diff -ruN orig/model/test_model.py new/model/test_model.py
--- orig/model/test_model.py	2026-12-26 11:50:11.361668625 +0000
+++ new/model/test_model.py	2026-12-26 11:52:29.706289837 +0000
@@ -403,6 +403,95 @@
             result = dcu.unpack_output(model.correct(beat))
             self.assertEqual((result["phase"], result["clip"]), (123, 0))
 
+    def test_skip_saturated(self):
+        model = dcu.DcuModel()
+        model.load_knots(lambda z, cal_set, k, a: 2047)
+        model.write_register(dcu.CONTROL, 5)
+        self.assertEqual(model.read_register(dcu.CONTROL), 5)
+
+        # Flags bit 1 set: passed as with ENABLE at 0, clip 0
+        saturated = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
+                                   flags=0xABE)
+        self.assertEqual(model.correct(saturated),
+                         dcu.pack_output(123, 4567, 1, 3, 0, 0xABE))
+
+        # Flags bit 0 alone: corrected, and this pixel clips
+        flagged = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
+                                 flags=0xABD)
+        result = dcu.unpack_output(model.correct(flagged))
+        self.assertEqual((result["phase"], result["clip"]), (0, 1))
+
+        # SKIP_SATURATED at 0 corrects the saturated pixel
+        model.write_register(dcu.CONTROL, 1)
+        result = dcu.unpack_output(model.correct(saturated))
+        self.assertEqual((result["phase"], result["clip"]), (0, 1))
+
+        # ENABLE at 0 with SKIP_SATURATED at 1 passes every pixel
+        model.write_register(dcu.CONTROL, 4)
+        for beat in (saturated, flagged):
+            result = dcu.unpack_output(model.correct(beat))
+            self.assertEqual((result["phase"], result["clip"]), (123, 0))
+
+    def test_both_skip_bits(self):
+        model = dcu.DcuModel()
+        model.load_knots(lambda z, cal_set, k, a: 2047)
+
+        # Flags bits 1:0 that are passed, by CONTROL
+        passed_flags = {
+            0: (0, 1, 2, 3),
+            1: (),
+            2: (0, 1, 2, 3),
+            3: (1, 3),
+            4: (0, 1, 2, 3),
+            5: (2, 3),
+            6: (0, 1, 2, 3),
+            7: (1, 2, 3),
+        }
+        for control, passed in passed_flags.items():
+            model.write_register(dcu.CONTROL, control)
+            for low in range(4):
+                flags = 0xABC | low
+                beat = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
+                                      flags=flags)
+                result = dcu.unpack_output(model.correct(beat))
+                expected = (123, 0) if low in passed else (0, 1)
+                self.assertEqual((result["phase"], result["clip"]), expected,
+                                 "CONTROL %d, flags 0x%03x" % (control, flags))
+                self.assertEqual(result["flags"], flags)
+
+    def test_control_strobe_and_reset(self):
+        model = dcu.DcuModel()
+        model.write_register(dcu.CONTROL, 0xFFFFFFFF)
+        self.assertEqual(model.read_register(dcu.CONTROL), 7)
+        model.write_register(dcu.CONTROL, 0xFFFFFFFE)
+        self.assertEqual(model.read_register(dcu.CONTROL), 6)
+
+        # Only the strobe of byte 0 reaches the three bits
+        model.write_register(dcu.CONTROL, 0, strobe=0xE)
+        self.assertEqual(model.read_register(dcu.CONTROL), 6)
+        model.write_register(dcu.CONTROL, 0, strobe=0x0)
+        self.assertEqual(model.read_register(dcu.CONTROL), 6)
+        model.write_register(dcu.CONTROL, 0x101, strobe=0x1)
+        self.assertEqual(model.read_register(dcu.CONTROL), 1)
+        model.write_register(dcu.CONTROL, 0xFFFFFF05, strobe=0x1)
+        self.assertEqual(model.read_register(dcu.CONTROL), 5)
+
+        # An AXI reset clears SKIP_SATURATED with the other bits
+        model.load_knots(lambda z, cal_set, k, a: 2047)
+        saturated = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
+                                   flags=0xABE)
+        model.reset_registers()
+        self.assertEqual(model.read_register(dcu.CONTROL), 0)
+        model.write_register(dcu.CONTROL, 1)
+        result = dcu.unpack_output(model.correct(saturated))
+        self.assertEqual((result["phase"], result["clip"]), (0, 1))
+
+    def test_id(self):
+        model = dcu.DcuModel()
+        self.assertEqual(model.read_register(dcu.ID), 0x44435503)
+        model.write_register(dcu.ID, 0)
+        self.assertEqual(model.read_register(dcu.ID), 0x44435503)
+
     def test_group_lookup(self):
         model = dcu.DcuModel()
         model.set_group(3, 4799, 2)
