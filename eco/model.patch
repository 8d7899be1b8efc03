diff -ruN orig/model/dcu_model.py new/model/dcu_model.py
--- orig/model/dcu_model.py	2026-12-26 01:18:09.000000000 +0000
+++ new/model/dcu_model.py	2026-12-26 01:18:41.871370507 +0000
@@ -30,11 +30,11 @@
 LOG_BASE    = 0x020
 LOG_SCALE   = 0x024
 
-ID_VALUE        = 0x44435501
+ID_VALUE        = 0x44435502
 TEMP_WEIGHT_MAX = 256
 
 FIELD_MASK = {
-    CONTROL:        0x001,
+    CONTROL:        0x003,
     TEMP_WEIGHT[0]: 0x1FF,
     TEMP_WEIGHT[1]: 0x1FF,
     TEMP_WEIGHT[2]: 0x1FF,
@@ -368,7 +368,9 @@
         pixel = unpack_input(beat)
         phase = pixel["phase"]
         clip = 0
-        if self.registers[CONTROL] & 1:
+        enable = self.registers[CONTROL] & 1
+        skip = (self.registers[CONTROL] >> 1) & 1
+        if enable and not (skip and pixel["flags"] & 1):
             trace = self.trace(beat)
             phase = trace["out"]
             clip = trace["clip"]
diff -ruN orig/model/test_model.py new/model/test_model.py
--- orig/model/test_model.py	2026-12-26 01:18:09.000000000 +0000
+++ new/model/test_model.py	2026-12-26 01:18:41.871626136 +0000
@@ -374,6 +374,35 @@
         self.assertEqual((result["amplitude"], result["freq"], result["sensor"],
                           result["flags"]), (4567, 1, 3, 0xABC))
 
+    def test_skip_flagged(self):
+        model = dcu.DcuModel()
+        model.load_knots(lambda z, cal_set, k, a: 2047)
+        model.write_register(dcu.CONTROL, 3)
+        self.assertEqual(model.read_register(dcu.CONTROL), 3)
+
+        # Flags bit 0 set: passed as with ENABLE at 0, clip 0
+        flagged = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
+                                 flags=0xABD)
+        self.assertEqual(model.correct(flagged),
+                         dcu.pack_output(123, 4567, 1, 3, 0, 0xABD))
+
+        # Other flag bits alone: corrected, and this pixel clips
+        other = dcu.pack_input(123, 4567, tile=77, freq=1, sensor=3,
+                               flags=0xABC)
+        result = dcu.unpack_output(model.correct(other))
+        self.assertEqual((result["phase"], result["clip"]), (0, 1))
+
+        # SKIP_FLAGGED at 0 corrects the flagged pixel
+        model.write_register(dcu.CONTROL, 1)
+        result = dcu.unpack_output(model.correct(flagged))
+        self.assertEqual((result["phase"], result["clip"]), (0, 1))
+
+        # ENABLE at 0 with SKIP_FLAGGED at 1 passes every pixel
+        model.write_register(dcu.CONTROL, 2)
+        for beat in (flagged, other):
+            result = dcu.unpack_output(model.correct(beat))
+            self.assertEqual((result["phase"], result["clip"]), (123, 0))
+
     def test_group_lookup(self):
         model = dcu.DcuModel()
         model.set_group(3, 4799, 2)
