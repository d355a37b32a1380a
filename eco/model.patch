--- a/model/test_model.py
+++ b/model/test_model.py
@@ -338,6 +338,63 @@
 def test_answers():
     check_answers(lambda: wto.WtoModel(8))
 
+
+# double errors and CTRL.DED_STOP
+
+def check_ded_stop(model):
+    assert model.read(wto.ADDRESS_ID) == 0x57544F02
+    good = wto.secded_encode(wto.pack_samples(1000, 1000, 1000))
+    for n in range(3):
+        model.write(wto.ADDRESS_TABLE_DATA0 + 4 * n, 1000)
+    for word in range(128):
+        model.write(wto.ADDRESS_TABLE_WRITE, wto.table_word_index(0, 1, word))
+    model.write(wto.ADDRESS_TABLE_DATA0, (good ^ 0x6) & wto.MASK32)
+    model.write(wto.ADDRESS_TABLE_DATA1, good >> 32)
+    for word in range(128):
+        model.write(wto.ADDRESS_TABLE_WRITE, (1 << 31) | wto.table_word_index(0, 0, word))
+    model.write(wto.ADDRESS_TABLE_VALID, 1)
+    for word, value in enumerate(wto.pack_parameters(increment=0x10000, bus=2, gain=0x8000)):
+        model.write(wto.voice_address(0, word), value)
+    model.write(wto.ADDRESS_COMMIT, 0)
+
+    # double errors with DED_STOP clear
+    model.write(wto.ADDRESS_CTRL, 0xFFFFFFFC)
+    assert model.read(wto.ADDRESS_CTRL) == 0
+    model.request(1)
+    assert model.ded_count == 16
+    assert model.read(wto.ADDRESS_CTRL) == 0
+
+    # with DED_STOP set, the frame finishes and the next one is refused
+    model.write(wto.ADDRESS_CTRL, 2)
+    assert model.read(wto.ADDRESS_CTRL) == 2
+    model.request(1)
+    assert model.ded_count == 32
+    assert model.read(wto.ADDRESS_CTRL) == 3
+    assert model.read(wto.ADDRESS_FRAME_COUNT) == 2
+    try:
+        model.request(1)
+    except RuntimeError:
+        pass
+    else:
+        raise AssertionError("a frame started with STOP set")
+    model.write(wto.ADDRESS_CTRL, 0)
+    assert model.read(wto.ADDRESS_CTRL) == 0
+    model.request(1)
+    assert model.read(wto.ADDRESS_FRAME_COUNT) == 3
+
+
+def test_ded_stop():
+    check_ded_stop(wto.WtoModel(8))
+
+    class StopIgnored(wto.WtoModel):
+        def read_table_word(self, sram, address):
+            stop = self.stop
+            result = super().read_table_word(sram, address)
+            self.stop = stop
+            return result
+
+    must_fail(check_ded_stop, StopIgnored(8))
+
     class OneRequestEarly(wto.WtoModel):
         def request(self, count=1):
             answers = []
--- a/model/wto_model.py
+++ b/model/wto_model.py
@@ -6,7 +6,7 @@
 SAMPLE_BITS = 19
 MASK32 = 0xFFFFFFFF
 
-ID_VALUE = 0x57544F01
+ID_VALUE = 0x57544F02
 
 ADDRESS_ID = 0x0000
 ADDRESS_FABRIC_STATUS = 0x0004
@@ -223,6 +223,7 @@
         self.committed = [0] * VOICES
         self.wrap_flag = [0] * VOICES
         self.stop = 0
+        self.ded_stop = 0
         self.table_valid = 0
         self.sec_count = 0
         self.ded_count = 0
@@ -246,6 +247,7 @@
             raise AccessError("write to 0x%04x" % address)
         if address == ADDRESS_CTRL:
             self.stop = data & 1
+            self.ded_stop = (data >> 1) & 1
         elif address == ADDRESS_COMMIT:
             self.commit()
         elif address == ADDRESS_TABLE_VALID:
@@ -285,7 +287,7 @@
         if address == ADDRESS_FABRIC_STATUS:
             return 0
         if address == ADDRESS_CTRL:
-            return self.stop
+            return (self.ded_stop << 1) | self.stop
         if address == ADDRESS_STATUS:
             return 0
         if address in (ADDRESS_COMMIT, ADDRESS_TABLE_WRITE):
@@ -409,6 +411,7 @@
         elif outcome == "double":
             self.ded_count = min(self.ded_count + 1, 0xFFFF)
             self.ded_address = (1 << 31) | (sram << 10) | address
+            self.stop |= self.ded_stop
         return data, outcome
 
     def voice_tick(self, voice, wrap_before):
@@ -491,11 +494,14 @@
             frame.append(outputs[bus][0])
         return frame
 
+    # a double error in the last 13 voices of a frame may or may not stop the
+    # next frame, depending on when its request was queued, so every frame
+    # start with STOP set is refused here
     def request(self, count=1):
-        if self.stop:
-            raise RuntimeError("requests with CTRL.STOP set are not modelled")
         answers = []
         for _ in range(count):
+            if self.stop:
+                raise RuntimeError("requests with CTRL.STOP set are not modelled")
             number = self.requests
             self.requests += 1
             self.results.append(self.run_frame())
