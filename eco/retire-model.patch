--- a/model/cfm_model.py
+++ b/model/cfm_model.py
@@ -96,7 +96,9 @@
         self.cur = 0
         self.prev = 0
         self.parity = 0
+        self.sequence = 0
         self.table = [[[0] * BUCKETS for _ in range(self.ways)] for _ in range(2)]
+        self.written = [[[None] * BUCKETS for _ in range(self.ways)] for _ in range(2)]
         self.occupancy = [0] * BUCKETS
         self.grid = [[0] * CELLS for _ in range(2)]
         self.grid_valid = [[False] * CELLS for _ in range(2)]
@@ -109,6 +111,7 @@
     # BIST and its sweep leave frame state, counters and configuration alone
     def bist(self):
         self.table = [[[0] * BUCKETS for _ in range(self.ways)] for _ in range(2)]
+        self.written = [[[None] * BUCKETS for _ in range(self.ways)] for _ in range(2)]
         self.occupancy = [0] * BUCKETS
         self.grid = [[0] * CELLS for _ in range(2)]
         self.grid_valid = [[False] * CELLS for _ in range(2)]
@@ -133,6 +136,7 @@
         self.prev = self.cur
         self.cur = next_frame(self.cur)
         self.parity ^= 1
+        self.sequence += 1
 
         self.grid_current ^= 1
         self.grid_valid[self.grid_current] = [False] * CELLS
@@ -158,14 +162,18 @@
         predict_dx, predict_dy = (grid_dx, grid_dy) if grid_valid else (0, 0)
 
         # Probe the previous set
+        # Only an entry written in the previous frame is a candidate, however long the block runs, so
+        # each entry keeps the count of frame starts since reset at which it was written
         previous = self.table[1 - self.parity]
+        written = self.written[1 - self.parity]
         candidates = []
         motions = {}
         for way in range(self.ways):
             tag, entry_signature, entry_x, entry_y = split_entry(previous[way][bucket])
             dx = x - entry_x
             dy = y - entry_y
-            if (tag == self.prev and self.prev != 0 and entry_signature == signature
+            if (tag == self.prev and self.prev != 0 and written[way][bucket] == self.sequence - 1
+                    and entry_signature == signature
                     and abs(dx - predict_dx) <= limit_x and abs(dy - predict_dy) <= limit_y):
                 candidates.append(way)
                 motions[way] = (dx, dy)
@@ -174,6 +182,7 @@
         filled = self.occupancy[bucket]
         if filled < self.ways:
             self.table[self.parity][filled][bucket] = make_entry(self.cur, signature, x, y)
+            self.written[self.parity][filled][bucket] = self.sequence
             self.occupancy[bucket] = filled + 1
             way_written = filled
         else:
@@ -267,6 +276,16 @@
     expect("window of 48 after a core reset", model.outputs, [make_vector(2, 140, 200, 40, 0)])
     expect("limits of frames 0 to 2", model.frame_configs, [(48, 20, 3)] * 3)
 
+    # An entry that is never rewritten is not a candidate when the frame number and the set parity
+    # come round to it again, after 2 x (2^18 - 1) frames of one beat in another bucket
+    model = Matcher()
+    model.step(make_beat(0x000005, 500, 600, True))
+    for frame in range(2 * FRAME_MASK):
+        model.step(make_beat(0x000100 + (frame & 1), 40, 40, True))
+    expect("frame number and set come round", (model.cur, model.parity), (1, 1))
+    outcome = model.step(make_beat(0x000005, 500, 600, True))
+    expect("entry of 524,287 frames ago is no candidate", (outcome.kind, outcome.candidates), ("no_match", []))
+
     if failures:
         for line in failures:
             print("FAIL " + line)
