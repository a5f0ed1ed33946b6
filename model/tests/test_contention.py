# ============================================================================
# test_contention.py    Outcomes of requests that meet in one cycle
# ============================================================================

import unittest

from model import whitney_model as wm


def word(merge):
    return wm.Word(merge, merge.to_bytes(4, "big") + bytes(12), 0, merge % wm.WORDS_PER_FRAME)


def run_store(store, first, last, arms=(), triggers=(), gaps=()):
    for cycle in range(first, last):
        store.step(None if cycle in gaps else word(cycle), cycle in arms, cycle in triggers)


def entry_merge(store, entry):
    return store.entries[entry].merge


class CaptureArmTest(unittest.TestCase):

    def running_store(self):
        store = wm.CaptureStore()
        store.post_count = 5
        run_store(store, 0, 30, arms=(0,), triggers=(10,))
        self.assertTrue(store.frozen)
        self.assertEqual((store.trigger_entry, store.trigger_position), (8, 9))
        run_store(store, 30, 60, arms=(30,))
        self.assertTrue(store.armed)
        return store

    def test_rearm_meets_written_word(self):
        # the word merged in cycle 89 is written in the arm cycle 90
        store = self.running_store()
        run_store(store, 60, 91, arms=(90,))
        self.assertEqual(store.status(), 0b00100)
        self.assertEqual(store.capture_position(), (9 << 16) | 8)
        run_store(store, 91, 120, triggers=(100,))
        self.assertTrue(store.frozen)
        self.assertEqual(entry_merge(store, 0), 90)
        self.assertEqual(store.read(0, 0), 90)
        self.assertEqual(entry_merge(store, 58), 89)
        self.assertEqual(store.capture_position(), (1 << 31) | (99 << 16) | 9)

    def test_rearm_without_written_word(self):
        store = self.running_store()
        run_store(store, 60, 120, arms=(90,), triggers=(100,), gaps=(88, 89, 90))
        self.assertEqual(entry_merge(store, 0), 91)
        self.assertEqual(entry_merge(store, 56), 87)
        self.assertIsNone(store.entries[57])

    def test_arm_from_frozen_skips_merged_word(self):
        store = wm.CaptureStore()
        store.post_count = 3
        run_store(store, 0, 20, arms=(0,), triggers=(5,))
        run_store(store, 20, 40, arms=(20,), triggers=(30,))
        self.assertTrue(store.frozen)
        self.assertEqual(entry_merge(store, 0), 21)
        self.assertEqual(store.trigger_entry, 8)

    def test_arm_wins_over_freeze(self):
        store = wm.CaptureStore()
        store.post_count = 2
        run_store(store, 0, 6, arms=(0,), triggers=(4,))
        self.assertEqual(store.trigger_entry, 2)
        self.assertFalse(store.frozen)

        # the arm meets the last post-trigger word
        run_store(store, 6, 7, arms=(6,))
        self.assertEqual(store.status(), 0b00100)
        self.assertEqual(entry_merge(store, 4), 5)
        run_store(store, 7, 20, triggers=(12,))
        self.assertTrue(store.frozen)
        self.assertEqual(entry_merge(store, 0), 6)
        self.assertEqual(store.trigger_entry, 5)

    def test_trigger_in_arm_cycle_is_dropped(self):
        store = self.running_store()
        run_store(store, 60, 80, arms=(70,), triggers=(70,))
        self.assertFalse(store.triggered)
        self.assertEqual(store.capture_position() >> 31, 0)

    def test_trigger_waiting_is_dropped_by_arm(self):
        store = wm.CaptureStore()
        run_store(store, 0, 3, arms=(0,), triggers=(1,), gaps=(0, 1, 2))
        self.assertTrue(store.waiting)
        run_store(store, 3, 10, arms=(3,))
        self.assertFalse(store.triggered)

    def test_trigger_after_arm_makes_entry_0(self):
        for running, first in ((False, 41), (True, 40)):
            store = wm.CaptureStore()
            run_store(store, 0, 40, arms=(0,) if running else ())
            run_store(store, 40, 50, arms=(40,), triggers=range(41, 50))
            with self.subTest(running=running):
                self.assertTrue(store.frozen)
                self.assertEqual(store.trigger_entry, 0)
                self.assertEqual(entry_merge(store, 0), first)

    def test_post_count_taken_at_arm(self):
        store = wm.CaptureStore()
        store.post_count = 4
        run_store(store, 0, 5, arms=(0,))
        store.post_count = 100
        self.assertEqual(store.capture_register(), (100 << 16) | 1)
        run_store(store, 5, 20, triggers=(6,))
        self.assertTrue(store.frozen)
        self.assertEqual(store.trigger_entry, 4)
        self.assertIsNone(store.entries[9])
        self.assertEqual(entry_merge(store, 8), 9)

    def test_read_only_while_frozen(self):
        store = wm.CaptureStore()
        store.post_count = 0
        self.assertIsNone(store.read(0, 0))
        run_store(store, 0, 6, arms=(0,))
        self.assertIsNone(store.read(0, 0))
        run_store(store, 6, 10, triggers=(6,))
        self.assertEqual(store.read(store.trigger_entry, 0), 5)
        run_store(store, 10, 11, arms=(10,))
        self.assertIsNone(store.read(0, 0))


class FlipTableMeetTest(unittest.TestCase):

    def test_later_target_on_flipped_word_is_skipped(self):
        # The FCS flip takes word 100 first, so the sync-header candidate on
        # it is not counted and sh_k 1 lands on word 120.
        counts = [0] * wm.NUM_EVENTS
        listed = [wm.Candidate(wm.CLASS_FCS, 110, 100, 5, 0, 1),
                  wm.Candidate(wm.CLASS_SH, 111, 100, 9, 0, 2),
                  wm.Candidate(wm.CLASS_SH, 120, 110, 9, 0, 3),
                  wm.Candidate(wm.CLASS_SH, 130, 120, 9, 0, 4)]
        schedule = [wm.make_entry(sh=1, fcs=0)] + [0] * (wm.SCHEDULE_ENTRIES - 1)
        flips, applied, _ = wm.inject(listed, schedule, 0, True, 1, counts)
        self.assertEqual(flips, {100: 5, 120: 9})
        self.assertFalse(listed[1].eligible)
        self.assertEqual(counts[wm.EV_INJECTED_SH], 1)
        self.assertEqual(counts[wm.EV_INJECTED_FCS], 1)


class TriggerMeetTest(unittest.TestCase):

    def test_two_classes_in_one_cycle_give_one_trigger(self):
        counts = [0] * wm.NUM_EVENTS
        listed = [wm.Candidate(wm.CLASS_JC, 110, 100, 120, 0, 0),
                  wm.Candidate(wm.CLASS_FCS, 110, 104, 5, 0, 1)]
        schedule = [wm.make_entry(jc=3, fcs=0)] + [0] * (wm.SCHEDULE_ENTRIES - 1)
        _, applied, _ = wm.inject(listed, schedule, 0, True, 1, counts)
        self.assertEqual(len(applied), 2)
        self.assertEqual(wm.trigger_cycles(applied, wm.EV_ANY_INJECTION), [112])
        events = wm.injection_events(applied)[111]
        self.assertEqual(wm.counter_step(events, wm.EV_INJECTED_JC), 1)
        self.assertEqual(wm.counter_step(events, wm.EV_INJECTED_FCS), 1)


if __name__ == "__main__":
    unittest.main()
