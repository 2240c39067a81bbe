--- a/model/kasai_model.py
+++ b/model/kasai_model.py
@@ -15,6 +15,7 @@ MAX_LENGTH = 9600
 SECTAG_BYTES = 16
 ADDRESS_BYTES = 12
 ICV_BYTES = 16
+ICV_ERROR_MASK = 0x01
 BEAT_BYTES = 16
 ETHERTYPE_MACSEC = b"\x88\xe5"
 TCI_BASE = 0x2C
@@ -121,12 +122,15 @@ def sectag(an, secure_bytes, pn, sci):
             + sci.to_bytes(8, "big"))
 
 
-def build_frame(*, template, header_length, length, prbs, seed, an, pn, sci, key, salt, ssci):
+def build_frame(*, template, header_length, length, prbs, seed, an, pn, sci, key, salt, ssci,
+                icv_error=False):
     secure_bytes = length - ADDRESS_BYTES
     plaintext = (bytes(template[ADDRESS_BYTES:header_length])
                  + payload(prbs, seed, length - header_length))
     aad = bytes(template[:ADDRESS_BYTES]) + sectag(an, secure_bytes, pn, sci)
     ciphertext, icv = xpn_protect(key, salt, ssci, pn, aad, plaintext)
+    if icv_error:
+        icv = icv[:-1] + bytes([icv[-1] ^ ICV_ERROR_MASK])
     return aad + ciphertext + icv
 
 
@@ -150,6 +154,7 @@ class Frame:
     prbs: bool
     header_length: int
     data: bytes
+    icv_error: bool = False
 
     def beats(self):
         return beats(self.data)
@@ -159,6 +164,7 @@ class Frame:
 class StreamEntry:
     enable: bool = False
     prbs: bool = False
+    icv_error: bool = False
     header_length: int = 0
     current_an: int = 0
     next_ready: bool = False
@@ -319,9 +325,10 @@ class KasaiModel:
             template=self.templates[stream], header_length=entry.header_length,
             length=length, prbs=entry.prbs, seed=seed, an=an, pn=pn,
             sci=self.sci[stream], key=association.key, salt=association.salt,
-            ssci=association.ssci)
+            ssci=association.ssci, icv_error=entry.icv_error)
         self.frames_sent = (self.frames_sent + 1) & MASK32
-        return Frame(stream, an, pn, length, seed, entry.prbs, entry.header_length, data)
+        return Frame(stream, an, pn, length, seed, entry.prbs, entry.header_length, data,
+                     entry.icv_error)
 
     # register map
 
@@ -369,6 +376,7 @@ class KasaiModel:
                     entry.next_ready = False
             entry.enable = enable
             entry.prbs = bool(data & 2)
+            entry.icv_error = bool(data & 4)
             entry.header_length = (data >> 8) & 0xFF
         elif offset in (THRESHOLD_LO, SCI_LO) or (offset >= PN_LO and offset % 8 == 0):
             self.low_hold = data
@@ -426,7 +434,7 @@ class KasaiModel:
     def read_stream(self, stream, offset):
         entry = self.streams[stream]
         if offset == CTRL:
-            return (int(entry.enable) | int(entry.prbs) << 1
+            return (int(entry.enable) | int(entry.prbs) << 1 | int(entry.icv_error) << 2
                     | entry.header_length << 8 | entry.current_an << 16)
         if offset == STATE:
             return entry.current_an | int(entry.next_ready) << 4
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -180,8 +180,8 @@ def stream_state(model, stream):
 
 
 def setup_stream(model, stream, current_an=0, installs=(0, 1), pns=None, threshold=2**64 - 1,
-                 header_length=14, prbs=False, enable=True):
-    control = header_length << 8 | current_an << 16 | int(prbs) << 1
+                 header_length=14, prbs=False, enable=True, icv_error=False):
+    control = header_length << 8 | current_an << 16 | int(prbs) << 1 | int(icv_error) << 2
     model.write(km.stream_register(stream, km.CTRL), control)
     write64(model, km.stream_register(stream, km.THRESHOLD_LO),
             km.stream_register(stream, km.THRESHOLD_HI), threshold)
@@ -465,6 +465,104 @@ def test_frame_during_own_install_is_undefined():
         send(model, 0)
 
 
+# ICV_ERROR
+
+def flipped_bits(first, second):
+    assert len(first) == len(second)
+    return [(index, bit) for index, (a, b) in enumerate(zip(first, second))
+            for bit in range(8) if (a ^ b) >> bit & 1]
+
+
+@pytest.mark.parametrize("length, header_length, prbs", [
+    (14, 14, False), (14, 14, True), (29, 14, False), (255, 255, True),
+    (9600, 14, True), (9600, 255, False),
+])
+def test_icv_error_inverts_bit_0_of_the_last_octet(length, header_length, prbs):
+    fields = random_frame_fields(random.Random(length * 7 + header_length), header_length, length, prbs)
+    clean = km.build_frame(**fields)
+    marked = km.build_frame(**fields, icv_error=True)
+    assert clean == expected_frame(**fields)
+    assert flipped_bits(clean, marked) == [(length + 31, 0)]
+    assert km.beats(marked)[-1][0] ^ km.beats(clean)[-1][0] == 1 << 8 * ((length + 31) % 16)
+
+
+def test_icv_error_read_back_beside_the_other_fields():
+    model = km.KasaiModel()
+    ctrl = km.stream_register(5, km.CTRL)
+    assert model.read(ctrl) == 0
+    for value in (0x4, 0x2, 0x0000FF07, 0x00020E04, 0xFFFFFFFF, 0xFFFFFFFB, 0x00030E00):
+        model.write(ctrl, value & ~1)
+        assert model.read(ctrl) == value & 0x0003FF06
+    model.write(ctrl, 0x0000FF07)
+    assert model.read(ctrl) == 0x0003FF07
+    assert model.read(km.stream_register(4, km.CTRL)) == 0
+    assert model.read(km.stream_register(6, km.CTRL)) == 0
+
+
+def test_icv_error_marks_only_its_own_stream():
+    model = km.KasaiModel()
+    setup_stream(model, 1, icv_error=True, pns={0: 9, 1: 1})
+    setup_stream(model, 2, pns={0: 9, 1: 1})
+    for _ in range(3):
+        for stream, marked in ((1, True), (2, False)):
+            frame = send(model, stream, length=14, seed=stream)
+            clean = km.build_frame(
+                template=model.templates[stream], header_length=14, length=14, prbs=False,
+                seed=stream, an=0, pn=frame.pn, sci=model.sci[stream], key=KEY, salt=SALT,
+                ssci=SSCI_BYTES)
+            assert frame.icv_error == marked
+            assert flipped_bits(clean, frame.data) == ([(45, 0)] if marked else [])
+    assert model.read(km.FRAMES_SENT) == 6
+    assert (read_pn(model, 1, 0), read_pn(model, 2, 0)) == (12, 12)
+
+
+def test_icv_error_taken_per_descriptor():
+    model = km.KasaiModel()
+    setup_stream(model, 3, pns={0: 1, 1: 1})
+    ctrl = km.stream_register(3, km.CTRL)
+    marks = []
+    for value in (0, 1, 1, 0, 1):
+        model.write(ctrl, 14 << 8 | value << 2 | 1)
+        marks.append(send(model, 3, seed=7).icv_error)
+    assert marks == [False, True, True, False, True]
+    model.write(ctrl, 14 << 8 | 4 | 2 | 1)
+    frame = send(model, 3, seed=7)
+    assert frame.prbs and frame.icv_error
+
+
+def test_icv_error_leaves_switchover_counters_and_drops():
+    models = {}
+    frames = {}
+    for icv_error in (False, True):
+        model = km.KasaiModel()
+        setup_stream(model, 4, pns={0: 100, 1: 7}, threshold=101, icv_error=icv_error)
+        model.write(km.REKEY_ENABLE, 1 << 4)
+        frames[icv_error] = [send(model, 4, seed=k) for k in range(4)]
+        assert send(model, 4, length=13) is None
+        assert send(model, 9) is None
+        models[icv_error] = model
+    assert [(f.an, f.pn) for f in frames[True]] == [(0, 100), (0, 101), (1, 7), (1, 8)]
+    for clean, marked in zip(frames[False], frames[True]):
+        assert (clean.an, clean.pn) == (marked.an, marked.pn)
+        assert flipped_bits(clean.data, marked.data) == [(len(clean.data) - 1, 0)]
+    for register in (km.FRAMES_SENT, km.DROP_INVALID, km.DROP_EXHAUSTED, km.REKEY_PENDING,
+                     km.NEXT_MISSING, km.stream_register(4, km.STATE)):
+        assert models[False].read(register) == models[True].read(register)
+    assert read_pn(models[False], 4, 1) == read_pn(models[True], 4, 1) == 9
+
+
+def test_icv_error_cleared_by_core_reset():
+    model = km.KasaiModel()
+    setup_stream(model, 6, icv_error=True)
+    assert model.read(km.stream_register(6, km.CTRL)) & 4
+    model.reset_core()
+    assert model.read(km.stream_register(6, km.CTRL)) == 0
+    model.write(km.stream_register(6, km.CTRL), 14 << 8 | 1)
+    write64(model, km.stream_register(6, km.THRESHOLD_LO),
+            km.stream_register(6, km.THRESHOLD_HI), 2**64 - 1)
+    assert not send(model, 6).icv_error
+
+
 # register map
 
 def test_register_identity_and_config():
