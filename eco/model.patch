diff -ruN orig/model/dcu_model.py new/model/dcu_model.py
--- orig/model/dcu_model.py	2026-12-27 08:35:59.588577197 +0000
+++ new/model/dcu_model.py	2026-12-27 08:36:30.657150891 +0000
@@ -30,11 +30,12 @@
 LOG_BASE    = 0x020
 LOG_SCALE   = 0x024
 
-ID_VALUE        = 0x44435503
+ID_VALUE        = 0x44435504
 TEMP_WEIGHT_MAX = 256
+TABLE_LOCK      = 0x008
 
 FIELD_MASK = {
-    CONTROL:        0x007,
+    CONTROL:        0x00F,
     TEMP_WEIGHT[0]: 0x1FF,
     TEMP_WEIGHT[1]: 0x1FF,
     TEMP_WEIGHT[2]: 0x1FF,
@@ -278,24 +279,38 @@
 
     # Tables
 
+    # Each table write returns False when TABLE_LOCK refuses it, and the
+    # table is then left exactly as it was.
+    def table_locked(self):
+        return bool(self.registers[CONTROL] & TABLE_LOCK)
+
     def write_group_word(self, word, value):
+        if self.table_locked():
+            return False
         self.group_words[word] = value & ((1 << 64) - 1)
+        return True
 
     def write_knot_word(self, word, value):
+        if self.table_locked():
+            return False
         self.knot_words[word] = value & ((1 << (4 * self.knot_width)) - 1)
+        return True
 
     def set_group(self, sensor, tile, group):
         entry = group_entry(sensor, tile)
         shift = 2 * (entry & 31)
         word = self.group_words[entry >> 5]
-        self.group_words[entry >> 5] = (word & ~(3 << shift)) | (group << shift)
+        return self.write_group_word(entry >> 5,
+                                     (word & ~(3 << shift)) | (group << shift))
 
     def load_knots(self, knot_value):
         """Fill every word from knot_value(plane, cal_set, k, a), copies alike."""
+        written = 0
         for word in range(KNOT_WORDS):
             plane, cal_set, k, w = split_knot_word_address(word)
             knots = [knot_value(plane, cal_set, k, w + j) for j in range(4)]
-            self.write_knot_word(word, pack_knots(knots, self.knot_width))
+            written += self.write_knot_word(word, pack_knots(knots, self.knot_width))
+        return written == KNOT_WORDS
 
     def group(self, sensor, tile):
         if tile >= TILES:
diff -ruN orig/model/test_model.py new/model/test_model.py
--- orig/model/test_model.py	2026-12-27 08:35:59.588656626 +0000
+++ new/model/test_model.py	2026-12-27 08:37:27.180387349 +0000
@@ -462,15 +462,15 @@
     def test_control_strobe_and_reset(self):
         model = dcu.DcuModel()
         model.write_register(dcu.CONTROL, 0xFFFFFFFF)
-        self.assertEqual(model.read_register(dcu.CONTROL), 7)
+        self.assertEqual(model.read_register(dcu.CONTROL), 0xF)
         model.write_register(dcu.CONTROL, 0xFFFFFFFE)
-        self.assertEqual(model.read_register(dcu.CONTROL), 6)
+        self.assertEqual(model.read_register(dcu.CONTROL), 0xE)
 
-        # Only the strobe of byte 0 reaches the three bits
+        # Only the strobe of byte 0 reaches the four bits
         model.write_register(dcu.CONTROL, 0, strobe=0xE)
-        self.assertEqual(model.read_register(dcu.CONTROL), 6)
+        self.assertEqual(model.read_register(dcu.CONTROL), 0xE)
         model.write_register(dcu.CONTROL, 0, strobe=0x0)
-        self.assertEqual(model.read_register(dcu.CONTROL), 6)
+        self.assertEqual(model.read_register(dcu.CONTROL), 0xE)
         model.write_register(dcu.CONTROL, 0x101, strobe=0x1)
         self.assertEqual(model.read_register(dcu.CONTROL), 1)
         model.write_register(dcu.CONTROL, 0xFFFFFF05, strobe=0x1)
@@ -488,9 +488,9 @@
 
     def test_id(self):
         model = dcu.DcuModel()
-        self.assertEqual(model.read_register(dcu.ID), 0x44435503)
+        self.assertEqual(model.read_register(dcu.ID), 0x44435504)
         model.write_register(dcu.ID, 0)
-        self.assertEqual(model.read_register(dcu.ID), 0x44435503)
+        self.assertEqual(model.read_register(dcu.ID), 0x44435504)
 
     def test_group_lookup(self):
         model = dcu.DcuModel()
@@ -517,6 +517,153 @@
 
 
 # ----------------------------------------------------------------------------
+# Table lock
+# ----------------------------------------------------------------------------
+
+LOCK_GROUP_WORDS = (0, 255, 256, 511, 512, 555, 599)
+LOCK_KNOT_WORDS = (0, 3, 255, 1023, 1024, 1978, 2047)
+
+
+def lock_model():
+    """Model with random tables, ENABLE at 1 and TABLE_LOCK at 0."""
+    generator = random.Random(11)
+    model = dcu.DcuModel()
+    for word in range(dcu.GROUP_WORDS):
+        model.write_group_word(word, generator.getrandbits(64))
+    for word in range(dcu.KNOT_WORDS):
+        knots = [generator.randint(-2048, 2047) for j in range(4)]
+        model.write_knot_word(word, dcu.pack_knots(knots))
+    model.write_register(dcu.CONTROL, 1)
+    model.write_register(dcu.TEMP_WEIGHT[2], 100)
+    return model
+
+
+def lock_beats(count, seed):
+    generator = random.Random(seed)
+    return [dcu.pack_input(generator.randrange(65536),
+                           generator.randrange(65536),
+                           tile=generator.randrange(4832),
+                           freq=generator.randrange(2),
+                           sensor=generator.randrange(4),
+                           flags=generator.randrange(4096))
+            for index in range(count)]
+
+
+class TestTableLock(unittest.TestCase):
+
+    def check_written(self, model, group_value, knot_value):
+        for word in LOCK_GROUP_WORDS:
+            self.assertTrue(model.write_group_word(word, group_value))
+            self.assertEqual(model.group_words[word], group_value)
+        for word in LOCK_KNOT_WORDS:
+            self.assertTrue(model.write_knot_word(word, knot_value))
+            self.assertEqual(model.knot_words[word], knot_value)
+
+    def check_refused(self, model):
+        group_words = list(model.group_words)
+        knot_words = list(model.knot_words)
+        for word in LOCK_GROUP_WORDS:
+            self.assertFalse(model.write_group_word(word, group_words[word] ^ 1))
+        for word in LOCK_KNOT_WORDS:
+            self.assertFalse(model.write_knot_word(word, knot_words[word] ^ 1))
+        self.assertFalse(model.set_group(3, 4799, 3 - model.group(3, 4799)))
+        self.assertFalse(model.load_knots(lambda z, cal_set, k, a: 1))
+        self.assertEqual(model.group_words, group_words)
+        self.assertEqual(model.knot_words, knot_words)
+
+    def test_reset_value(self):
+        model = dcu.DcuModel()
+        self.assertEqual(model.read_register(dcu.CONTROL) & dcu.TABLE_LOCK, 0)
+        self.assertFalse(model.table_locked())
+        self.assertTrue(model.set_group(0, 0, 2))
+        self.assertTrue(model.load_knots(lambda z, cal_set, k, a: 5))
+        self.check_written(model, 0x0123456789ABCDEF, 0x0000FEDCBA987654)
+
+    def test_refused_words(self):
+        model = lock_model()
+        model.write_register(dcu.CONTROL, 9)
+        self.assertTrue(model.table_locked())
+        self.check_refused(model)
+
+    def test_read_back(self):
+        model = dcu.DcuModel()
+        for control in range(16):
+            model.write_register(dcu.CONTROL, 0xABCDE0 | control)
+            self.assertEqual(model.read_register(dcu.CONTROL), control)
+            self.assertEqual(model.table_locked(), control >= 8)
+
+    def test_strobe(self):
+        model = lock_model()
+
+        # Bytes 1 to 3 never reach the lock
+        model.write_register(dcu.CONTROL, 0x08080808, strobe=0xE)
+        self.assertFalse(model.table_locked())
+        model.write_register(dcu.CONTROL, 0x00000009, strobe=0x1)
+        self.assertTrue(model.table_locked())
+        model.write_register(dcu.CONTROL, 0x00000000, strobe=0xE)
+        model.write_register(dcu.CONTROL, 0x00000000, strobe=0x0)
+        self.assertEqual(model.read_register(dcu.CONTROL), 9)
+        self.check_refused(model)
+
+        # Byte 0 alone clears it
+        model.write_register(dcu.CONTROL, 0xFFFFFF01, strobe=0x1)
+        self.assertEqual(model.read_register(dcu.CONTROL), 1)
+        self.check_written(model, 0x5555AAAA5555AAAA, 0x00AA55AA55AA55)
+
+    def test_unlock(self):
+        model = lock_model()
+        model.write_register(dcu.CONTROL, 9)
+        self.check_refused(model)
+        model.write_register(dcu.CONTROL, 1)
+        self.assertFalse(model.table_locked())
+        self.check_written(model, 0xFFFF0000FFFF0000, 0x00123456789ABC)
+        self.assertTrue(model.set_group(3, 4799, 1))
+        self.assertEqual(model.group(3, 4799), 1)
+
+    def test_axi_reset(self):
+        model = lock_model()
+        model.write_register(dcu.CONTROL, 0xF)
+        group_words = list(model.group_words)
+        model.reset_registers()
+        self.assertEqual(model.read_register(dcu.CONTROL), 0)
+        self.assertEqual(model.group_words, group_words)
+        self.check_written(model, 0x1111222233334444, 0x00444433332222)
+
+    def test_pixels_unchanged(self):
+        model = lock_model()
+        beats = lock_beats(400, 12)
+        before = [model.correct(beat) for beat in beats]
+
+        # The lock alone changes no pixel
+        model.write_register(dcu.CONTROL, 9)
+        self.assertEqual([model.correct(beat) for beat in beats], before)
+
+        # Nor does a full load refused under it
+        generator = random.Random(13)
+        for word in range(dcu.GROUP_WORDS):
+            self.assertFalse(model.write_group_word(word, generator.getrandbits(64)))
+        for word in range(dcu.KNOT_WORDS):
+            self.assertFalse(model.write_knot_word(word, generator.getrandbits(56)))
+        self.assertEqual([model.correct(beat) for beat in beats], before)
+
+        # The same load after the unlock changes them
+        model.write_register(dcu.CONTROL, 1)
+        generator = random.Random(13)
+        for word in range(dcu.GROUP_WORDS):
+            self.assertTrue(model.write_group_word(word, generator.getrandbits(64)))
+        for word in range(dcu.KNOT_WORDS):
+            self.assertTrue(model.write_knot_word(word, generator.getrandbits(56)))
+        after = [model.correct(beat) for beat in beats]
+        self.assertGreater(sum(a != b for a, b in zip(after, before)), 300)
+
+    def test_pass_rule(self):
+        for control in range(8):
+            for flags in range(4):
+                self.assertEqual(dcu.passed(control | 8, flags),
+                                 dcu.passed(control, flags))
+
+
+# ----------------------------------------------------------------------------
 # Generated vectors
 # ----------------------------------------------------------------------------
 
