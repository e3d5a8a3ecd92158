ECO 1 model: full-scale power flag in STATUS[7] and report beat 0 bit 36, with its self-test

--- a/model/ssb_model.py
+++ b/model/ssb_model.py
@@ -61,6 +61,7 @@
 STATUS_MAP_CLEAR = 1 << 0
 STATUS_IDLE = 1 << 4
 STATUS_FRESH = (1 << 5, 1 << 6)
+STATUS_FULL = 1 << 7
 
 # Writable registers: reset value and implemented bits
 WRITABLE = {
@@ -338,8 +339,9 @@
 
 
 def pack_report(updates, missed, serving, loops_updated, skipped,
-                dfe_freq, dfe_rate, dfe_timing, best, lists):
-    flags = (serving & 1) | (int(loops_updated) << 1) | (int(skipped[0]) << 2) | (int(skipped[1]) << 3)
+                dfe_freq, dfe_rate, dfe_timing, best, lists, full=False):
+    flags = ((serving & 1) | (int(loops_updated) << 1) | (int(skipped[0]) << 2) | (int(skipped[1]) << 3)
+             | (int(full) << 4))
     beats = [
         (updates & MASK16) | ((missed & MASK16) << 16) | (flags << 32) | (PACKET_TAG << 56),
         to_unsigned(dfe_freq, 32) | (to_unsigned(dfe_rate, 32) << 32),
@@ -418,6 +420,7 @@
         self.best_entry = EMPTY_ENTRY
         self.lists = [[EMPTY_ENTRY] * 4 for _ in range(CELLS)]
         self.fresh_flags = [False] * CELLS
+        self.full_flag = False
         self.map = [0] * MAP_BINS
 
     # Register port
@@ -470,6 +473,8 @@
         for cell in range(CELLS):
             if self.fresh_flags[cell]:
                 value |= STATUS_FRESH[cell]
+        if self.full_flag:
+            value |= STATUS_FULL
         return value
 
     def _follow_load_bits(self):
@@ -511,14 +516,16 @@
         ran = [not snapshot.skipped(cell) for cell in range(CELLS)]
         self.best_entry = EMPTY_ENTRY
         streams = None
+        full = False
         if any(ran):
             streams = self._derotate_hypotheses(capture, snapshot)
         for cell in range(CELLS):
             if ran[cell]:
-                self._update_cell(cell, streams, snapshot)
+                full |= self._update_cell(cell, streams, snapshot)
             else:
                 self.lists[cell] = [EMPTY_ENTRY] * 4
         self.updates = (self.updates + 1) & MASK16
+        self.full_flag = full
         for cell in range(CELLS):
             if ran[cell]:
                 self.fresh_flags[cell] = False
@@ -540,7 +547,7 @@
         if snapshot.ctrl & CTRL_REPORT:
             report = pack_report(self.updates, self.missed, serving, loops_updated,
                                  [not flag for flag in ran], self.dfe_freq, self.dfe_rate,
-                                 self.dfe_timing, self.best_entry, self.lists)
+                                 self.dfe_timing, self.best_entry, self.lists, self.full_flag)
         dump = dump_beats(self.map) if snapshot.ctrl & CTRL_DUMP else None
 
         passes = sum(ran) * HYPOTHESES * (OFFSETS // self.lanes)
@@ -572,8 +579,10 @@
         serving = cell == snapshot.serving
         entries = [EMPTY_ENTRY] * 4
         best = self.best_entry
+        full = False
         for h in range(HYPOTHESES):
             powers = power_array(correlate_offsets(streams[h], u, v), snapshot.pshift).tolist()
+            full |= MASK16 in powers
             for offset in range(OFFSETS):
                 p = powers[offset]
                 index = map_index(cell, h, offset)
@@ -585,6 +594,7 @@
                     best = strongest_update(best, p, offset, h)
         self.lists[cell] = entries
         self.best_entry = best
+        return full
 
     # Inspection
 
@@ -603,3 +613,6 @@
 
     def fresh(self, cell):
         return self.fresh_flags[cell]
+
+    def full(self):
+        return self.full_flag
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -549,6 +549,51 @@
     assert result.dfe_valid and result.report is None and result.dump is None
 
 
+def test_full_flag_follows_the_last_update():
+    tracker, samples = tracking_setup(32)
+    result = tracker.window(samples)
+    assert max(tracker.map) < 0xFFFF >> 4
+    assert not tracker.full() and tracker.read(STATUS) == 0x10
+    assert result.report[0] >> 36 & 1 == 0
+
+    # Saturate the target cell alone: the strongest power of serving cell 1 stays below full scale
+    tracker.write(PSHIFT, 24)
+    tracker.write(CTRL, RUN_ALL | CTRL_SERVING)
+    result = tracker.window(samples)
+    assert tracker.best()[0] < 0xFFFF
+    assert tracker.full() and tracker.read(STATUS) == 0x90
+    assert result.report[0] == 0x5B00_0013_0000_0002
+
+    # Drop it after an update without a saturated power
+    tracker.write(PSHIFT, 28)
+    result = tracker.window(samples)
+    assert not tracker.full() and tracker.read(STATUS) == 0x10
+    assert result.report[0] >> 36 & 1 == 0
+
+    # Drop it after an update that skips both cells
+    tracker.write(PSHIFT, 24)
+    tracker.window(samples)
+    assert tracker.full()
+    tracker.write(CTRL, RUN_ALL | CTRL_LOAD[0] | CTRL_LOAD[1])
+    result = tracker.window(samples)
+    assert not tracker.full() and tracker.read(STATUS) == 0x70
+    assert result.report[0] >> 32 & 0x1F == 0b01100
+
+    # Clear it at a core reset
+    tracker.write(CTRL, RUN_ALL)
+    tracker.window(samples)
+    assert tracker.full()
+    tracker.core_reset()
+    assert not tracker.full() and tracker.read(STATUS) == 0x10
+
+
+def test_report_full_bit():
+    lists = [[EMPTY_ENTRY] * 4, [EMPTY_ENTRY] * 4]
+    beats = pack_report(7, 0, 0, True, [False, False], 0, 0, 0, (0xFFFF, 0, 0), lists, full=True)
+    assert beats[0] == 0x5B00_0012_0000_0007
+    assert pack_report(7, 0, 0, True, [False, False], 0, 0, 0, (0xFFFF, 0, 0), lists)[0] == 0x5B00_0002_0000_0007
+
+
 if __name__ == "__main__":
     tests = [(name, function) for name, function in globals().items()
              if name.startswith("test_") and callable(function)]
