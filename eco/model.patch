diff --git a/model/tests/test_model.py b/model/tests/test_model.py
index 417d503..a206e77 100644
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -284,6 +284,40 @@ class InjectorTest(unittest.TestCase):
         self.assertEqual(flips, {})
         self.assertEqual(missed, [])
 
+    def test_loop_disabled_runs_modulo(self):
+        for schedule_end in (0, 0x0F5, 0xFF):
+            self.assertEqual(wm.schedule_indices(250, schedule_end, 9), [250, 251, 252, 253, 254, 255, 0, 1, 2])
+
+    def test_one_entry_loop(self):
+        self.assertEqual(wm.schedule_indices(100, wm.END_ENABLE | 100, 4), [100] * 4)
+
+    def test_loop_start_below_end(self):
+        self.assertEqual(wm.schedule_indices(60, wm.END_ENABLE | 62, 7), [60, 61, 62, 60, 61, 62, 60])
+
+    def test_loop_start_above_end_wraps(self):
+        self.assertEqual(wm.schedule_indices(254, wm.END_ENABLE | 1, 9), [254, 255, 0, 1, 254, 255, 0, 1, 254])
+
+    def test_loop_end_behind_start_entry_only(self):
+        # An end_entry that the walk from the start reaches only after 255
+        # still turns the schedule there, a whole lap later.
+        indices = wm.schedule_indices(10, wm.END_ENABLE | 9, 258)
+        self.assertEqual(indices[:3], [10, 11, 12])
+        self.assertEqual(indices[255:], [9, 10, 11])
+
+    def test_loop_selects_entries(self):
+        counts = [0] * wm.NUM_EVENTS
+        listed = [wm.Candidate(wm.CLASS_JC, 1000 * frame + 4, 1000 * frame, 120, frame, frame)
+                  for frame in range(6)]
+        schedule = [wm.make_entry(fcs=0)] * wm.SCHEDULE_ENTRIES
+        for index in (253, 254, 255, 0):
+            schedule[index] = wm.make_entry(jc=index % 8)
+        flips, applied, missed = wm.inject(listed, schedule, 254, True, 6, counts, wm.END_ENABLE | 0)
+        self.assertEqual([flips[1000 * frame] for frame in range(6)],
+                         [127 - 6, 127 - 7, 127 - 0, 127 - 6, 127 - 7, 127 - 0])
+        self.assertEqual(counts[wm.EV_INJECTED_JC], 6)
+        self.assertEqual(len(applied), 6)
+        self.assertEqual(missed, [])
+
     def test_entry_fields(self):
         entry = wm.make_entry(jc=5, sh=0x3FF, fcs=17, reserved=(1 << 64) - 1)
         self.assertEqual(wm.entry_fields(entry, wm.CLASS_JC), (1, 5))
diff --git a/model/whitney_model.py b/model/whitney_model.py
index db825d3..cdb3370 100644
--- a/model/whitney_model.py
+++ b/model/whitney_model.py
@@ -33,6 +33,10 @@ GROUPS = 190
 HALVES_PER_GROUP = 10
 SCHEDULE_ENTRIES = 256
 
+# SCHED_END fields
+END_ENTRY_MASK = 0xFF
+END_ENABLE = 1 << 8
+
 # ----------------------------------------------------------------------------
 # Block lock and decode
 # ----------------------------------------------------------------------------
@@ -522,7 +526,26 @@ def resolve_target(candidate, halves):
     candidate.frame = half.frame
 
 
-def inject(candidates, schedule, schedule_start, enable, frame_count, counts):
+# The fetch after the fetch of end_entry fetches the start entry when
+# end_enable is set. Every other fetch takes the next entry, modulo 256.
+def next_schedule_index(index, schedule_start, schedule_end):
+    if schedule_end & END_ENABLE and index == schedule_end & END_ENTRY_MASK:
+        return schedule_start % SCHEDULE_ENTRIES
+    return (index + 1) % SCHEDULE_ENTRIES
+
+
+def schedule_indices(schedule_start, schedule_end, count):
+    indices = []
+    index = schedule_start % SCHEDULE_ENTRIES
+    for _ in range(count):
+        indices.append(index)
+        index = next_schedule_index(index, schedule_start, schedule_end)
+    return indices
+
+
+def inject(candidates, schedule, schedule_start, enable, frame_count, counts, schedule_end=0):
+    frames = max([frame_count] + [candidate.frame + 1 for candidate in candidates])
+    indices = schedule_indices(schedule_start, schedule_end, frames)
     flips = {}
     eligible_seen = defaultdict(int)
     applied = set()
@@ -532,7 +555,7 @@ def inject(candidates, schedule, schedule_start, enable, frame_count, counts):
         candidate.eligible = candidate.age <= MASK_DEADLINE and candidate.target_merge not in flips
         if not candidate.eligible or not enable:
             continue
-        entry = schedule[(schedule_start + candidate.frame) % SCHEDULE_ENTRIES]
+        entry = schedule[indices[candidate.frame]]
         enabled, select = entry_fields(entry, candidate.kind)
         key = (candidate.frame, candidate.kind)
         if candidate.kind == CLASS_JC:
@@ -553,7 +576,7 @@ def inject(candidates, schedule, schedule_start, enable, frame_count, counts):
     missed = []
     if enable:
         for frame in range(max(0, frame_count - 1)):
-            entry = schedule[(schedule_start + frame) % SCHEDULE_ENTRIES]
+            entry = schedule[indices[frame]]
             kinds = [kind for kind in (CLASS_JC, CLASS_SH, CLASS_FCS)
                      if entry_fields(entry, kind)[0] and (frame, kind) not in applied]
             if kinds:
@@ -585,7 +608,7 @@ def apply_flips(cycles, flips):
 # Whole block
 # ----------------------------------------------------------------------------
 
-def run(cycles, schedule=None, schedule_start=0, inject_enable=False, record=None):
+def run(cycles, schedule=None, schedule_start=0, inject_enable=False, record=None, schedule_end=0):
     counts = [0] * NUM_EVENTS
     if schedule is None:
         schedule = [0] * SCHEDULE_ENTRIES
@@ -600,7 +623,7 @@ def run(cycles, schedule=None, schedule_start=0, inject_enable=False, record=Non
     candidates = jc_candidates + candidates
 
     flips, applied, missed = inject(candidates, schedule, schedule_start, inject_enable,
-                                    len(frame_starts), counts)
+                                    len(frame_starts), counts, schedule_end)
     egress = apply_flips(cycles, flips)
 
     # Frames in which block lock was gained
