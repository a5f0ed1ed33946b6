diff --git a/model/tests/test_model.py b/model/tests/test_model.py
index a206e77..a4257b8 100644
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -326,6 +326,54 @@ class InjectorTest(unittest.TestCase):
         self.assertEqual(wm.entry_fields(wm.make_entry(reserved=(1 << 64) - 1), wm.CLASS_FCS), (0, 0))
 
 
+class TriggerSelectTest(unittest.TestCase):
+
+    def counts(self, **events):
+        counts = [0] * wm.NUM_EVENTS
+        for code, count in events.items():
+            counts[int(code[1:])] = count
+        return counts
+
+    def test_any_injection_fires_on_each_class(self):
+        for code in (wm.EV_INJECTED_JC, wm.EV_INJECTED_SH, wm.EV_INJECTED_FCS):
+            self.assertTrue(wm.trigger_fires(self.counts(**{"e%d" % code: 1}), wm.EV_ANY_INJECTION))
+        self.assertFalse(wm.trigger_fires(self.counts(e16=1, e20=1, e21=1), wm.EV_ANY_INJECTION))
+        self.assertFalse(wm.trigger_fires(self.counts(e17=1, e18=2, e19=1), 62))
+
+    def test_two_sync_headers_read_whole(self):
+        counts = self.counts(e18=2)
+        self.assertTrue(wm.trigger_fires(counts, wm.EV_ANY_INJECTION))
+        self.assertTrue(wm.trigger_fires(counts, wm.EV_INJECTED_SH))
+
+    def test_counter_at_63_counts_nothing(self):
+        counts = [2] * wm.NUM_EVENTS
+        self.assertEqual(wm.counter_step(counts, wm.EV_ANY_INJECTION), 0)
+        self.assertEqual(wm.counter_step(counts, 0), 0)
+        self.assertEqual(wm.counter_step(counts, wm.EV_INJECTED_SH), 2)
+
+    def test_frame_boundary_gives_two_sync_headers(self):
+        # the last target of frame 0 and the first of frame 1, decided together
+        counts = [0] * wm.NUM_EVENTS
+        listed = [candidate(wm.CLASS_SH, 110, 100, 0, 1), candidate(wm.CLASS_SH, 110, 104, 1, 2),
+                  wm.Candidate(wm.CLASS_JC, 60, 58, 121, 0, 0), candidate(wm.CLASS_FCS, 150, 140, 1, 3)]
+        schedule = [wm.make_entry(jc=6, sh=0, fcs=0)] * 2 + [0] * (wm.SCHEDULE_ENTRIES - 2)
+        _, applied, _ = wm.inject(listed, schedule, 0, True, 2, counts)
+        self.assertEqual(wm.injection_events(applied)[110][wm.EV_INJECTED_SH], 2)
+        self.assertEqual(wm.trigger_cycles(applied, wm.EV_INJECTED_SH), [111])
+        self.assertEqual(wm.trigger_cycles(applied, wm.EV_INJECTED_JC), [61])
+        self.assertEqual(wm.trigger_cycles(applied, wm.EV_ANY_INJECTION), [61, 111, 151])
+        with self.assertRaises(ValueError):
+            wm.trigger_cycles(applied, wm.EV_FRAME_START)
+
+    def test_param_revision(self):
+        value = wm.param_value(48)
+        self.assertEqual(value & 0xFF, 48)
+        self.assertEqual((value >> 8) & 0xFF, wm.LATENCY)
+        self.assertEqual((value >> 16) & 0xF, 1)
+        self.assertEqual(value >> 20, 0)
+        self.assertEqual(wm.param_value(48, revision=0), 0x1630)
+
+
 def coded_blocks(kinds, seed=5):
     rng = random.Random(seed)
     state = rng.getrandbits(58)
diff --git a/model/whitney_model.py b/model/whitney_model.py
index cdb3370..32b929f 100644
--- a/model/whitney_model.py
+++ b/model/whitney_model.py
@@ -78,6 +78,10 @@ EV_TRIG_IN = 21
 EV_DELAY_CHECK_ERROR = 22
 NUM_EVENTS = 23
 
+# Release 1.3: code 63 at a trigger select fires on any applied injection.
+# A counter with select 63 still counts nothing.
+EV_ANY_INJECTION = 63
+
 EVENT_NAMES = [
     "none", "valid_word", "frame_start", "marker_error", "lane_mismatch",
     "crc8_error", "crc5_error", "cm_change", "cm_fail", "client_word",
@@ -92,6 +96,17 @@ CLASS_FCS = "fcs"
 CLASS_ORDER = {CLASS_JC: 0, CLASS_SH: 1, CLASS_FCS: 2}
 INJECTED_EVENT = {CLASS_JC: EV_INJECTED_JC, CLASS_SH: EV_INJECTED_SH, CLASS_FCS: EV_INJECTED_FCS}
 
+# ----------------------------------------------------------------------------
+# PARAM
+# ----------------------------------------------------------------------------
+
+# Revision field PARAM[19:16]: 0 up to release 1.2.1, 1 from release 1.3
+REVISION = 1
+
+
+def param_value(n_counters, revision=REVISION):
+    return (revision << 16) | (LATENCY << 8) | n_counters
+
 
 # ----------------------------------------------------------------------------
 # Records
@@ -585,6 +600,38 @@ def inject(candidates, schedule, schedule_start, enable, frame_count, counts, sc
     return flips, applied_list, missed
 
 
+# ----------------------------------------------------------------------------
+# Counter and trigger selects
+# ----------------------------------------------------------------------------
+
+def counter_step(counts, select):
+    return counts[select] if 0 < select < NUM_EVENTS else 0
+
+
+# Event 18 counts up to 2 in a cycle, so the whole count is read, never bit 0.
+def trigger_fires(counts, select):
+    if select == EV_ANY_INJECTION:
+        return any(counts[INJECTED_EVENT[kind]] for kind in CLASS_ORDER)
+    return counter_step(counts, select) != 0
+
+
+# Events 17 to 19 by cycle, each counted in the cycle of its flip-table write
+def injection_events(applied):
+    events = defaultdict(lambda: [0] * NUM_EVENTS)
+    for candidate in applied:
+        events[candidate.decision][INJECTED_EVENT[candidate.kind]] += 1
+    return events
+
+
+# trig_out is high in the cycle after each cycle of its event. Only the
+# injection events are timed, so the select must be 17, 18, 19 or 63.
+def trigger_cycles(applied, select):
+    if select not in (EV_ANY_INJECTION, *INJECTED_EVENT.values()):
+        raise ValueError("select {} is not timed by the model".format(select))
+    events = injection_events(applied)
+    return sorted(cycle + 1 for cycle, counts in events.items() if trigger_fires(counts, select))
+
+
 # ----------------------------------------------------------------------------
 # Egress
 # ----------------------------------------------------------------------------
