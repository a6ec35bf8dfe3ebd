--- a/tb/cfm_tb.sv
+++ b/tb/cfm_tb.sv
@@ -162,7 +162,18 @@
   // Watchdog
   initial begin
     real limit_us;
+    real period;
+    string name;
     limit_us = 3000.0;
+
+    // The alias sequence takes about 3.2 million core cycles, so it gets 5 million at the run's
+    // period. The frames run goes on into it and keeps its own limit ahead of that.
+    period = 8.51;
+    void'($value$plusargs("period_ns=%f", period));
+    if ($value$plusargs("test=%s", name)) begin
+      if (name == "alias") limit_us = 5000.0 * period;
+      if (name == "frames") limit_us = 3000.0 + 5000.0 * period;
+    end
     void'($value$plusargs("watchdog_us=%f", limit_us));
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: the run did not finish within %0.0f us", limit_us));
@@ -274,6 +285,63 @@
     if (total == 0) fail($sformatf("%s holds no beat number", path));
   endtask
 
+  // Alias case: the driver makes the one-beat frames between the head and the tail of beats.hex
+  // from the two words of filler.hex, so the case files stay small.
+  logic [63:0] filler_beats [2];
+  int head_total;
+  int filler_total;
+  int filler_left = 0;
+  int filler_sent = 0;
+
+  task automatic load_alias_case();
+    string folder;
+    logic [31:0] sizes [5];
+    int beat;
+    folder = {case_root, "/alias"};
+    case_name = "alias";
+    foreach (sizes[index]) sizes[index] = '1;
+    require_file({folder, "/sizes.hex"});
+    require_file({folder, "/beats.hex"});
+    require_file({folder, "/filler.hex"});
+    require_file({folder, "/vectors.hex"});
+    require_file({folder, "/counters.hex"});
+    $readmemh({folder, "/sizes.hex"}, sizes);
+    if (sizes[4] == '1) fail($sformatf("%s/sizes.hex does not hold five numbers", folder));
+    head_total = sizes[0];
+    beat_total = sizes[1];
+    filler_total = sizes[2];
+    vector_total = sizes[3];
+    counter_total = sizes[4];
+    if (head_total > beat_total || beat_total > MAX_BEATS || vector_total > MAX_BEATS || counter_total > MAX_FRAMES) begin
+      fail("case alias is larger than the bench holds");
+    end
+    if (beat_total > 0) $readmemh({folder, "/beats.hex"}, beats, 0, beat_total - 1);
+    $readmemh({folder, "/filler.hex"}, filler_beats);
+    if (vector_total > 0) $readmemh({folder, "/vectors.hex"}, vectors, 0, vector_total - 1);
+    if (counter_total > 0) $readmemh({folder, "/counters.hex"}, counters, 0, 7 * counter_total - 1);
+    for (int index = 0; index < beat_total; index++) begin
+      if ($isunknown(beats[index])) fail($sformatf("case alias: beat %0d is unreadable", index));
+      makes_vector[index] = 1'b0;
+    end
+    foreach (filler_beats[index]) begin
+      if ($isunknown(filler_beats[index]) || !filler_beats[index][46]) fail("case alias: filler.hex needs two frame-start beats");
+    end
+
+    // Vectors come only from the tail, each from the latest beat at its position
+    beat = beat_total - 1;
+    for (int index = vector_total - 1; index >= 0; index--) begin
+      while (beat >= head_total && !(beats[beat][34:24] == vectors[index][10:0] && beats[beat][45:35] == vectors[index][21:11])) begin
+        beat--;
+      end
+      if (beat < head_total) fail($sformatf("case alias: vector %0d (%016h) has no beat in the tail", index, vectors[index]));
+      makes_vector[beat] = 1'b1;
+      beat--;
+    end
+    accepted_beat_index = -1;
+    $display("note: case alias holds %0d beats with %0d one-beat frames after beat %0d, %0d vectors", beat_total,
+             filler_total, head_total, vector_total);
+  endtask
+
   //--------------------------------------------------------------------------
   // Feature input driver, on falling edges
 
@@ -324,6 +392,14 @@
       offer_item = send_queue.pop_front();
       offer_loaded = 1;
       offer_gap = offer_item.gap;
+    end else if (!offer_loaded && filler_left > 0) begin
+      offer_item.data = filler_beats[filler_sent & 1];
+      offer_item.gap = 0;
+      offer_item.index = -1;
+      offer_loaded = 1;
+      offer_gap = 0;
+      filler_left--;
+      filler_sent++;
     end
     if (offer_loaded && !offer_live) begin
       if (offer_gap > 0) begin
@@ -1401,6 +1477,74 @@
     poller_stop();
   endtask
 
+  // The snapshot of one closed frame, read as soon as FRAME shows its number
+  task automatic check_alias_snapshot(input int line);
+    logic [31:0] data;
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      apb_read(FRAME_ADDR, data);
+      polls++;
+      if (polls > 50) fail($sformatf("the snapshot of frame %0d never arrived, FRAME reads %0d", counters[7 * line], data));
+    end while (data != counters[7 * line]);
+    for (int index = 0; index < 6; index++) begin
+      apb_read(SIGNATURES_ADDR + 12'(4 * index), value);
+      if (value !== {8'h0, counters[7 * line + 1 + index][23:0]}) begin
+        fail($sformatf("frame %0d counter %0d: expected %06h, got %08h", data, index, counters[7 * line + 1 + index], value));
+      end
+    end
+    snapshots_checked++;
+  endtask
+
+  // Entries of frames 1 and 2 that no later frame rewrites, probed once the frame number and the
+  // set parity have come round. The one-beat frames go at full rate with no snapshot reads. Each tail
+  // beat waits 60 cycles, so every frame of the tail outlasts a snapshot handshake. The core must
+  // come straight from a reset, with the default limits and no snapshot poller.
+  task automatic send_alias_case();
+    int line;
+    int start_cycle;
+
+    // Counts of this sequence alone, as it may follow another case in the same run
+    vectors_received = 0;
+    snapshots_checked = 0;
+    filler_left = 0;
+    filler_sent = 0;
+    out_ready_percent = 100;
+    out_low_left = 0;
+
+    load_alias_case();
+    expect_vectors(0, vector_total);
+    for (int index = 0; index < head_total; index++) queue_beat(index, 0);
+    wait_beat_accepted(head_total - 1);
+    start_cycle = core_cycle;
+    filler_left = filler_total;
+    wait (filler_left == 0);
+    while (offer_loaded) @(negedge core_clk);
+    $display("note: %0d one-beat frames in %0d core cycles", filler_sent, core_cycle - start_cycle);
+
+    line = 0;
+    for (int index = head_total; index < beat_total; index++) begin
+      repeat (60) @(negedge core_clk);
+      queue_beat(index, 0);
+      wait_beat_accepted(index);
+      if (beats[index][46] && line < counter_total) begin
+        check_alias_snapshot(line);
+        line++;
+      end
+    end
+    drain();
+    if (line != counter_total) fail($sformatf("%0d of %0d snapshots of case alias compared", line, counter_total));
+    if (vectors_received != vector_total) fail($sformatf("%0d vectors received, %0d expected", vectors_received, vector_total));
+    $display("note: %0d snapshots compared, %0d vectors received, run ends at core cycle %0d", snapshots_checked,
+             vectors_received, core_cycle);
+  endtask
+
+  task automatic run_alias();
+    start_up();
+    send_alias_case();
+  endtask
+
   function automatic bit name_holds(input string name, input string part);
     for (int start = 0; start + part.len() <= name.len(); start++) begin
       if (name.substr(start, start + part.len() - 1) == part) return 1;
@@ -1474,7 +1618,8 @@
   endtask
 
   // Short frames and back-to-back frame starts: at full rate, with the output
-  // stalled until the intake stops, and with random gaps and stalls
+  // stalled until the intake stops, and with random gaps and stalls. The alias
+  // sequence follows in the same run, because sign-off takes no more than twelve.
   task automatic run_frames();
     start_up();
     load_case("frames");
@@ -1495,6 +1640,12 @@
     out_ready_percent = 100;
     check_last_snapshot(1'b0);
     poller_stop();
+    $display("note: frames case done at core cycle %0d, %0d snapshots compared", core_cycle, snapshots_checked);
+
+    // Alias sequence on a fresh core
+    restart_core();
+    program_config(LIMIT_X_DEFAULT, LIMIT_Y_DEFAULT, AGREE_DEFAULT);
+    send_alias_case();
   endtask
 
   task automatic run_hazards();
@@ -1965,7 +2116,7 @@
     if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     if (!(test_name inside {"workload", "bist", "bist_fault", "backpressure", "frames", "hazards", "config", "apb", "tap",
-                            "resets", "resume"})) begin
+                            "resets", "resume", "alias"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     test_chosen = 1;
@@ -2058,5 +2209,13 @@
       pass();
     end
   end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "alias") begin
+      run_alias();
+      pass();
+    end
+  end
 
 endmodule
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@
 import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
-from cfm_model import (BUCKETS, DEFAULT_CONFIG, Matcher, bucket_of, cell_of, make_beat, split_beat,  # noqa: E402
-                       split_vector, to_signed12)
+from cfm_model import (BUCKETS, DEFAULT_CONFIG, FRAME_MASK, Matcher, bucket_of, cell_of, make_beat,  # noqa: E402
+                       split_beat, split_entry, split_vector, to_signed12)
 
 HEADER = "// generated by model/gen_cases.py from the reference model; do not edit"
 DEFAULT_WAYS = 5
@@ -110,16 +110,20 @@
         valid = model.grid_valid[model.grid_current][cell]
         return (to_signed12(word), to_signed12(word >> 12)) if valid else (0, 0)
 
-    def write(self, root):
+    def writer(self, root):
         folder = os.path.join(root, self.name)
         os.makedirs(folder, exist_ok=True)
-        model = self.model
 
         def put(file_name, lines):
             with open(os.path.join(folder, file_name), "w", newline="\n") as handle:
                 handle.write(HEADER + "\n")
                 for line in lines:
                     handle.write(line + "\n")
+        return put
+
+    def write(self, root):
+        put = self.writer(root)
+        model = self.model
 
         put("beats.hex", [f"{beat:016x}" for beat in self.beats])
         put("config.hex", [f"{lx:03x} {ly:03x} {agree:03x}" for lx, ly, agree in model.frame_configs])
@@ -143,6 +147,43 @@
         return text
 
 
+class AliasCase(Case):
+    """Beats before and after a run of one-beat frames, which the testbench makes from two words."""
+
+    def __init__(self, name, ways, seed):
+        super().__init__(name, ways, seed)
+        self.head = 0
+        self.filler = []
+        self.filler_frames = 0
+        self.checked = []
+
+    def fill(self, words, frames):
+        self.head = len(self.beats)
+        self.filler = list(words)
+        self.filler_frames = frames
+        for frame in range(frames):
+            self.model.step(self.filler[frame & 1])
+
+    def check_last_snapshot(self):
+        self.checked.append(self.model.snapshots[-1])
+
+    def write(self, root):
+        put = self.writer(root)
+        model = self.model
+        put("beats.hex", [f"{beat:016x}" for beat in self.beats])
+        put("filler.hex", [f"{beat:016x}" for beat in self.filler])
+        put("vectors.hex", [f"{word:016x}" for word in model.outputs])
+        put("counters.hex", [f"{line[0]:05x} " + " ".join(f"{value:06x}" for value in line[1:])
+                             for line in self.checked])
+        sizes = (self.head, len(self.beats), self.filler_frames, len(model.outputs), len(self.checked))
+        put("sizes.hex", [" ".join(f"{value:08x}" for value in sizes)])
+
+    def summary(self):
+        return (f"{self.name:9s} beats {len(self.beats):5d}  one-beat frames {self.filler_frames} after beat {self.head}  "
+                f"vectors {len(self.model.outputs):5d}  counters of frames "
+                + ", ".join(str(line[0]) for line in self.checked))
+
+
 # Hazards on the default configuration: LIMIT 32, AGREE 8
 def hazards(ways, seed):
     case = Case("hazards", ways, seed)
@@ -738,7 +779,93 @@
     return case
 
 
-BUILDERS = (workload, hazards, frames, config, resets, bist, resume, reconfig)
+# Entries of frames 1 and 2 that no later frame rewrites, probed once the frame number and the set
+# parity have both come round, after 2 x (2^18 - 1) frames. Release 1.0 took them as last frame's
+# entries, which gave a vector for a lone entry and turned a real match into a conflict.
+def alias(ways, seed):
+    case = AliasCase("alias", ways, seed)
+    model = case.model
+    kept = 0x000005
+    kept_at = (500, 600)
+    other_set = 0x000009
+    other_set_at = (900, 700)
+    fillers = (0x000100, 0x000101)
+    filler_at = (40, 40)
+    for signature in (kept, other_set) + fillers:
+        case.used_signatures.add(signature)
+        case.used_buckets.add(bucket_of(signature))
+
+    # Candidates of the previous set as release 1.0 chose them, on the tag alone
+    def tag_candidates(signature, at, outcome):
+        limit_x, limit_y, _ = model.active
+        previous = model.table[1 - model.parity]
+        found = []
+        for way in range(ways):
+            tag, entry_signature, entry_x, entry_y = split_entry(previous[way][outcome.bucket])
+            dx = at[0] - entry_x - outcome.prediction[0]
+            dy = at[1] - entry_y - outcome.prediction[1]
+            if tag == model.prev and entry_signature == signature and abs(dx) <= limit_x and abs(dy) <= limit_y:
+                found.append(way)
+        return found
+
+    # Frame 1: one entry alone in way 0, and one in way 1 behind another signature
+    case.new_frame()
+    case.expect(case.send(kept, kept_at), "no_match", way=0, what="kept entry")
+    shared = case.fresh_bucket()
+    neighbour = case.signature(shared)
+    twin = case.signature(shared)
+    twin_at = spot(20, 8)
+    case.send(neighbour, spot(21, 8))
+    case.expect(case.send(twin, twin_at), "no_match", way=1, what="twin entry")
+
+    # Frame 2: a lone entry in the other set
+    case.new_frame()
+    case.expect(case.send(other_set, other_set_at), "no_match", way=0, what="entry in the other set")
+
+    # One-beat frames in other buckets until the frame number and the parity come round
+    case.fill([make_beat(signature, *filler_at, True) for signature in fillers], 2 * FRAME_MASK - 2)
+    if (model.cur, model.parity) != (FRAME_MASK, 0):
+        raise AssertionError(f"alias: frame {model.cur}, parity {model.parity} after the one-beat frames")
+
+    # Frame 1 again: a real entry of the twin, in way 0 of the same set
+    case.new_frame()
+    case.expect(case.send(fillers[0], filler_at), "no_match", what="last one-beat frame")
+    case.check_last_snapshot()
+    if (model.cur, model.parity) != (1, 1):
+        raise AssertionError("alias: the frame number and the parity did not come round together")
+    twin_moved_at = plus(twin_at, (-9, 6))
+    case.expect(case.send(twin, twin_moved_at), "no_match", way=0, what="real twin entry")
+
+    # Frame 2: the probes
+    case.new_frame()
+    outcome = case.send(kept, kept_at)
+    case.check_last_snapshot()
+    case.expect(outcome, "no_match", what="kept entry of 524,287 frames ago")
+    if tag_candidates(kept, kept_at, outcome) != [0] or outcome.grid_valid:
+        raise AssertionError("alias: the kept entry would not give a vector on its tag alone")
+    motion = (5, -3)
+    twin_probe_at = plus(twin_moved_at, motion)
+    outcome = case.send(twin, twin_probe_at)
+    case.expect(outcome, "vector", motion, what="twin beside its old entry")
+    if tag_candidates(twin, twin_probe_at, outcome) != [0, 1]:
+        raise AssertionError("alias: the old twin entry would not make a conflict on its tag alone")
+
+    # Frame 3: the entry of frame 2
+    case.new_frame()
+    outcome = case.send(other_set, other_set_at)
+    case.check_last_snapshot()
+    case.expect(outcome, "no_match", what="entry of frame 2 in the other set")
+    if tag_candidates(other_set, other_set_at, outcome) != [0] or outcome.grid_valid:
+        raise AssertionError("alias: the entry of frame 2 would not give a vector on its tag alone")
+
+    # Frame 4 closes frame 3
+    case.new_frame()
+    case.send(case.signature(), spot(3, 1))
+    case.check_last_snapshot()
+    return case
+
+
+BUILDERS = (workload, hazards, frames, config, resets, bist, resume, reconfig, alias)
 
 
 def main():
