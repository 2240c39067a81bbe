--- a/model/kasai_model.py
+++ b/model/kasai_model.py
@@ -28,6 +28,7 @@
 REKEY_PENDING = 0x0010
 REKEY_ENABLE = 0x0014
 NEXT_MISSING = 0x0018
+NEXT_MISSING_ENABLE = 0x001C
 FRAMES_SENT = 0x0020
 DROP_EXHAUSTED = 0x0024
 DROP_INVALID = 0x0028
@@ -210,6 +211,7 @@
         self.rekey_pending = 0
         self.rekey_enable = 0
         self.next_missing = 0
+        self.next_missing_enable = 0
         self.frames_sent = 0
         self.drop_exhausted = 0
         self.drop_invalid = 0
@@ -218,7 +220,8 @@
 
     @property
     def irq(self):
-        return bool(self.rekey_pending & self.rekey_enable)
+        return bool(self.rekey_pending & self.rekey_enable
+                    or self.next_missing & self.next_missing_enable)
 
     # installs
 
@@ -330,6 +333,8 @@
             self.rekey_enable = data & 0xFFFF
         elif address == NEXT_MISSING:
             self.next_missing &= ~data & 0xFFFF
+        elif address == NEXT_MISSING_ENABLE:
+            self.next_missing_enable = data & 0xFFFF
         elif address == FRAMES_SENT:
             self.frames_sent = data
         elif address == DROP_EXHAUSTED:
@@ -399,6 +404,8 @@
             return self.rekey_enable
         if address == NEXT_MISSING:
             return self.next_missing
+        if address == NEXT_MISSING_ENABLE:
+            return self.next_missing_enable
         if address == FRAMES_SENT:
             return self.frames_sent
         if address == DROP_EXHAUSTED:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -267,6 +267,58 @@
     assert model.read(km.NEXT_MISSING) == 0
 
 
+def test_next_missing_enable_reads_back_its_16_bits():
+    model = km.KasaiModel()
+    assert model.read(km.NEXT_MISSING_ENABLE) == 0
+    model.write(km.NEXT_MISSING_ENABLE, 0xFFFF1234)
+    assert model.read(km.NEXT_MISSING_ENABLE) == 0x1234
+    model.write(km.REKEY_ENABLE, 0xFFFF)
+    model.write(km.NEXT_MISSING, 0xFFFF)
+    model.write(0x0C, 0xFFFF)
+    assert model.read(km.NEXT_MISSING_ENABLE) == 0x1234
+    assert model.read(km.REKEY_ENABLE) == 0xFFFF
+
+
+def test_enabled_next_missing_bit_drives_irq():
+    model = km.KasaiModel()
+    setup_stream(model, 6, installs=(0,), pns={0: 10}, threshold=10)
+    model.write(km.NEXT_MISSING_ENABLE, 1 << 6)
+    assert not model.irq
+    send(model, 6)
+    assert model.read(km.NEXT_MISSING) == 1 << 6
+    assert model.irq
+    model.write(km.NEXT_MISSING, 1 << 6)
+    assert not model.irq
+
+
+def test_masked_next_missing_bit_leaves_irq_low():
+    model = km.KasaiModel()
+    setup_stream(model, 6, installs=(0,), pns={0: 10}, threshold=10)
+    model.write(km.NEXT_MISSING_ENABLE, 0xFFFF & ~(1 << 6))
+    model.write(km.REKEY_ENABLE, 1 << 6)
+    send(model, 6)
+    assert model.read(km.NEXT_MISSING) == 1 << 6
+    assert not model.irq
+    model.write(km.NEXT_MISSING_ENABLE, 1 << 6)
+    assert model.irq
+
+
+def test_irq_from_rekey_and_next_missing_together():
+    model = km.KasaiModel()
+    setup_stream(model, 4, pns={0: 5, 1: 1}, threshold=5)
+    setup_stream(model, 6, installs=(0,), pns={0: 10}, threshold=10)
+    model.write(km.REKEY_ENABLE, 1 << 4)
+    model.write(km.NEXT_MISSING_ENABLE, 1 << 6)
+    send(model, 4)
+    send(model, 6)
+    assert (model.read(km.REKEY_PENDING), model.read(km.NEXT_MISSING)) == (1 << 4, 1 << 6)
+    assert model.irq
+    model.write(km.NEXT_MISSING, 1 << 6)
+    assert model.irq
+    model.write(km.REKEY_PENDING, 1 << 4)
+    assert not model.irq
+
+
 def test_exhaustion_at_last_pn():
     model = km.KasaiModel()
     setup_stream(model, 7, installs=(0,), pns={0: 2**64 - 2})
@@ -495,6 +547,18 @@
     assert send(model, 3).pn == 78
 
 
+def test_core_reset_clears_next_missing_enable():
+    model = km.KasaiModel()
+    setup_stream(model, 6, installs=(0,), pns={0: 10}, threshold=10)
+    model.write(km.NEXT_MISSING_ENABLE, 0xFFFF)
+    send(model, 6)
+    assert model.irq
+    model.reset_core()
+    assert model.read(km.NEXT_MISSING_ENABLE) == 0
+    assert model.read(km.NEXT_MISSING) == 0
+    assert not model.irq
+
+
 # generated vectors
 
 def test_cases_within_size_budget():
