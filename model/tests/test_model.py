# ============================================================================
# test_model.py    Unit checks of the reference model stages
# ============================================================================

import random
import unittest

from model import coding
from model import whitney_model as wm


def word_cycle(marker=0, lane0=0, lane1=0):
    return wm.Cycle(lane0, lane1, 1, marker, 1, marker)


def frame_cycles(frames, drop=(), extra_marker=None):
    cycles = []
    for frame in range(frames):
        for position in range(wm.WORDS_PER_FRAME):
            marker = int(position == 0 and frame not in drop)
            if extra_marker == (frame, position):
                marker = 1
            cycles.append(word_cycle(marker))
    return cycles


class LaneMergeTest(unittest.TestCase):

    def test_clean_frames(self):
        counts = [0] * wm.NUM_EVENTS
        cycles = [word_cycle()] * 5 + frame_cycles(3)
        words, starts = wm.lane_merge(cycles, counts)
        self.assertEqual(counts[wm.EV_FRAME_START], 3)
        self.assertEqual(counts[wm.EV_MARKER_ERROR], 0)
        self.assertEqual(counts[wm.EV_VALID_WORD], 5 + 3 * wm.WORDS_PER_FRAME)
        self.assertEqual(len(words), 3 * wm.WORDS_PER_FRAME)
        self.assertEqual(starts[0], 5 + wm.MERGE_DELAY)

    def test_missing_marker_freewheels(self):
        counts = [0] * wm.NUM_EVENTS
        words, starts = wm.lane_merge(frame_cycles(3, drop=(1,)), counts)
        self.assertEqual(counts[wm.EV_MARKER_ERROR], 1)
        self.assertEqual(counts[wm.EV_FRAME_START], 3)
        self.assertEqual(words[wm.WORDS_PER_FRAME].position, 0)

    def test_early_marker_restarts(self):
        counts = [0] * wm.NUM_EVENTS
        words, _ = wm.lane_merge(frame_cycles(2, extra_marker=(0, 100)), counts)
        self.assertEqual(counts[wm.EV_MARKER_ERROR], 2)
        self.assertEqual(counts[wm.EV_FRAME_START], 3)
        self.assertEqual(words[100].position, 0)

    def test_lane_mismatch_and_gaps(self):
        counts = [0] * wm.NUM_EVENTS
        cycles = [wm.Cycle(0, 0, 1, 0, 0, 0), wm.Cycle(), wm.Cycle(0, 0, 1, 0, 1, 1)]
        wm.lane_merge(cycles, counts)
        self.assertEqual(counts[wm.EV_LANE_MISMATCH], 2)
        self.assertEqual(counts[wm.EV_VALID_WORD], 1)


class JustificationDecodeTest(unittest.TestCase):

    def decode(self, jc, last, acquired=True):
        counts = [0] * wm.NUM_EVENTS
        value, _ = wm.decode_jc(jc, last, acquired, counts)
        return value, counts

    def test_good_crc(self):
        value, counts = self.decode(coding.jc_encode(189, False, False, 3), 188)
        self.assertEqual(value, 189)
        self.assertEqual(counts[wm.EV_CM_CHANGE], 1)
        value, counts = self.decode(coding.jc_for_transition(188, 189, 3), 188)
        self.assertEqual(value, 189)
        value, counts = self.decode(coding.jc_for_transition(189, 188, 3), 189)
        self.assertEqual(value, 188)
        self.assertEqual(sum(counts), 1)

    def test_bad_crc_recovery(self):
        for last, following in ((188, 189), (189, 188), (188, 188)):
            jc = coding.jc_for_transition(last, following, 5)
            jc[2] ^= 0x40
            value, counts = self.decode(jc, last)
            self.assertEqual(value, following)
            self.assertEqual(counts[wm.EV_CRC8_ERROR], 1)
            self.assertEqual(counts[wm.EV_CM_FAIL], 0)
            self.assertEqual(counts[wm.EV_CM_CHANGE], int(last != following))

    def test_bad_crc_failure_keeps_last(self):
        jc = coding.jc_for_transition(188, 188, 5)
        jc[1] ^= 0x04
        value, counts = self.decode(jc, 188)
        self.assertEqual(value, 188)
        self.assertEqual(counts[wm.EV_CM_FAIL], 1)
        self.assertEqual(counts[wm.EV_CRC8_ERROR], 1)

    def test_step_before_acquisition_fails(self):
        value, counts = self.decode(coding.jc_for_transition(188, 189, 3), 0, acquired=False)
        self.assertEqual(value, 0)
        self.assertEqual(counts[wm.EV_CM_FAIL], 1)
        counts = [0] * wm.NUM_EVENTS
        value, acquired = wm.decode_jc(coding.jc_encode(188, False, False, 3), 0, False, counts)
        self.assertEqual((value, acquired), (188, True))
        self.assertEqual(counts[wm.EV_CM_CHANGE], 1)

    def test_crc5(self):
        jc = coding.jc_encode(188, False, False, 100)
        jc[5] ^= 0x02
        value, counts = self.decode(jc, 188)
        self.assertEqual(counts[wm.EV_CRC5_ERROR], 1)
        self.assertEqual(counts[wm.EV_CRC8_ERROR], 0)
        jc[5] ^= 0x60
        value, counts = self.decode(jc, 188)
        self.assertEqual(counts[wm.EV_CRC5_ERROR], 1)


class SigmaDeltaTest(unittest.TestCase):

    def test_data_group_count(self):
        for cm in (188, 189, 190, 1):
            groups = [group for group in range(1, wm.GROUPS + 1) if (group * cm) % wm.GROUPS < cm]
            self.assertEqual(len(groups), cm)

    def test_stuff_groups(self):
        self.assertFalse((1 * 188) % 190 < 188)
        self.assertFalse((96 * 188) % 190 < 188)
        self.assertTrue((96 * 189) % 190 < 189)

    def test_frame_halves(self):
        counts = [0] * wm.NUM_EVENTS
        cycles = frame_cycles(2)
        jc = coding.jc_encode(189, False, False, 0)
        for frame in range(2):
            for row in range(3):
                cycles[frame * wm.WORDS_PER_FRAME + row * wm.WORDS_PER_ROW] = wm.Cycle(
                    0, (jc[3 + row] << 8) | jc[row], 1, int(row == 0), 1, int(row == 0))
        words, _ = wm.lane_merge(cycles, counts)
        halves, frames, jc_candidates = wm.map_client(words, counts)
        self.assertEqual(frames[0].cm, 0)
        self.assertEqual(frames[1].cm, 189)
        self.assertEqual(len(halves), 189 * wm.HALVES_PER_GROUP)
        self.assertEqual(counts[wm.EV_CLIENT_WORD], 189 * 5)
        # frame 0 acquires Cm, so only frame 1 offers its JC3
        self.assertEqual(len(jc_candidates), 1)
        self.assertEqual(jc_candidates[0].target_merge,
                         words[wm.WORDS_PER_FRAME + 2 * wm.WORDS_PER_ROW].merge)


    def test_early_marker_takes_decoded_cm(self):
        # The marker comes 3 words after JC3, so the frame that it starts
        # takes the Cm decoded from JC1 to JC3 of the frame cut short.
        counts = [0] * wm.NUM_EVENTS
        cycles = frame_cycles(2)
        jc = coding.jc_encode(189, False, False, 0)
        for row in range(3):
            cycles[row * wm.WORDS_PER_ROW] = wm.Cycle(
                0, (jc[3 + row] << 8) | jc[row], 1, int(row == 0), 1, int(row == 0))
        cut = 2 * wm.WORDS_PER_ROW + 3
        cycles = cycles[:cut] + cycles[wm.WORDS_PER_FRAME:]
        words, _ = wm.lane_merge(cycles, counts)
        halves, frames, _ = wm.map_client(words, counts)
        self.assertEqual([frame.cm for frame in frames], [0, 189])
        self.assertEqual(len(halves), 189 * wm.HALVES_PER_GROUP)


class FakeStream:
    def __init__(self, bits):
        self.bits = bits
        self.length = len(bits)

    def take(self, start, width):
        return int(self.bits[start:start + width], 2)

    def arrival(self, bit):
        return bit // 128


def block_text(count, rng, invalid=()):
    text = ""
    for index in range(count):
        header = "00" if index in invalid else rng.choice(["01", "10"])
        text += header + format(rng.getrandbits(64), "064b")
    return text


class BlockLockTest(unittest.TestCase):

    def test_lock_after_64_headers(self):
        rng = random.Random(1)
        counts = [0] * wm.NUM_EVENTS
        blocks = wm.block_lock(FakeStream(block_text(100, rng)), counts)
        self.assertEqual(counts[wm.EV_LOCK_GAINED], 1)
        self.assertEqual(len(blocks), 37)
        self.assertEqual(blocks[0].start, 63 * 66)

    def test_hunt_from_offset(self):
        rng = random.Random(2)
        counts = [0] * wm.NUM_EVENTS
        text = "1" * 13 + block_text(400, rng)
        blocks = wm.block_lock(FakeStream(text), counts)
        self.assertEqual(counts[wm.EV_LOCK_GAINED], 1)
        self.assertTrue(all((block.start - 13) % 66 == 0 for block in blocks))

    def test_loss_needs_65_in_window(self):
        rng = random.Random(3)
        counts = [0] * wm.NUM_EVENTS
        blocks = wm.block_lock(FakeStream(block_text(300, rng, invalid=range(70, 134))), counts)
        self.assertEqual(counts[wm.EV_LOCK_LOST], 0)
        self.assertEqual(counts[wm.EV_SH_ERROR], 64)
        self.assertEqual(len(blocks), 300 - 63)
        counts = [0] * wm.NUM_EVENTS
        blocks = wm.block_lock(FakeStream(block_text(300, rng, invalid=range(70, 135))), counts)
        self.assertEqual(counts[wm.EV_LOCK_LOST], 1)
        self.assertEqual(counts[wm.EV_SH_ERROR], 65)
        self.assertEqual(blocks[-1].start, 133 * 66)

    def test_single_errors_share_the_window(self):
        rng = random.Random(5)
        counts = [0] * wm.NUM_EVENTS
        invalid = [100, 200, 300] + list(range(400, 470))
        wm.block_lock(FakeStream(block_text(1200, rng, invalid=invalid)), counts)
        self.assertEqual(counts[wm.EV_LOCK_LOST], 1)
        self.assertEqual(counts[wm.EV_SH_ERROR], 65)
        self.assertEqual(counts[wm.EV_LOCK_GAINED], 2)

    def test_window_restarts_the_count(self):
        rng = random.Random(4)
        counts = [0] * wm.NUM_EVENTS
        invalid = list(range(64 + 1024 - 40, 64 + 1024 + 40))
        wm.block_lock(FakeStream(block_text(1300, rng, invalid=invalid)), counts)
        self.assertEqual(counts[wm.EV_LOCK_LOST], 0)
        self.assertEqual(counts[wm.EV_SH_ERROR], 80)

    def test_slip_after_loss(self):
        rng = random.Random(6)
        counts = [0] * wm.NUM_EVENTS
        blocks = wm.block_lock(FakeStream(block_text(2000, rng, invalid=range(100, 170))), counts)
        self.assertEqual(counts[wm.EV_LOCK_GAINED], 2)
        relocked = [block for block in blocks if block.period == 2]
        self.assertEqual(relocked[0].start % 66, 0)
        self.assertGreater(relocked[0].start, 170 * 66)


def candidate(kind, decision, target, frame, sequence):
    return wm.Candidate(kind, decision, target, 5, frame, sequence)


class InjectorTest(unittest.TestCase):

    def schedule(self, entry, frame=0):
        schedule = [0] * wm.SCHEDULE_ENTRIES
        schedule[frame] = entry
        return schedule

    def test_deadline_boundary(self):
        counts = [0] * wm.NUM_EVENTS
        listed = [candidate(wm.CLASS_SH, 117, 100, 0, 1), candidate(wm.CLASS_SH, 216, 200, 0, 2)]
        flips, applied, _ = wm.inject(listed, self.schedule(wm.make_entry(sh=0)), 0, True, 1, counts)
        self.assertFalse(listed[0].eligible)
        self.assertTrue(listed[1].eligible)
        self.assertEqual(flips, {200: 5})
        self.assertEqual(counts[wm.EV_INJECTED_SH], 1)

    def test_select_counts_eligible_only(self):
        counts = [0] * wm.NUM_EVENTS
        listed = [candidate(wm.CLASS_FCS, 112, 100, 0, 1), candidate(wm.CLASS_FCS, 150, 120, 0, 2),
                  candidate(wm.CLASS_FCS, 212, 200, 0, 3), candidate(wm.CLASS_FCS, 312, 300, 0, 4)]
        flips, _, _ = wm.inject(listed, self.schedule(wm.make_entry(fcs=1)), 0, True, 1, counts)
        self.assertEqual(flips, {200: 5})

    def test_one_flip_per_word(self):
        counts = [0] * wm.NUM_EVENTS
        listed = [candidate(wm.CLASS_SH, 110, 100, 0, 1), candidate(wm.CLASS_FCS, 111, 100, 0, 2),
                  candidate(wm.CLASS_FCS, 140, 130, 0, 3)]
        flips, _, _ = wm.inject(listed, self.schedule(wm.make_entry(sh=0, fcs=0)), 0, True, 1, counts)
        self.assertEqual(flips, {100: 5, 130: 5})
        self.assertFalse(listed[1].eligible)

    def test_jc_bit_and_missed(self):
        counts = [0] * wm.NUM_EVENTS
        listed = [wm.Candidate(wm.CLASS_JC, 104, 100, 120, 1, 1)]
        schedule = [0] * wm.SCHEDULE_ENTRIES
        schedule[3] = wm.make_entry(jc=2, sh=7)
        schedule[4] = wm.make_entry(fcs=0)
        flips, _, missed = wm.inject(listed, schedule, 2, True, 3, counts)
        self.assertEqual(flips, {100: 125})
        self.assertEqual(missed, [(1, [wm.CLASS_SH])])
        self.assertEqual(counts[wm.EV_INJECTION_MISSED], 1)

    def test_one_missed_per_frame(self):
        counts = [0] * wm.NUM_EVENTS
        schedule = [wm.make_entry(jc=1, sh=0, fcs=0)] * wm.SCHEDULE_ENTRIES
        _, _, missed = wm.inject([], schedule, 0, True, 4, counts)
        self.assertEqual(counts[wm.EV_INJECTION_MISSED], 3)
        self.assertEqual([frame for frame, _ in missed], [0, 1, 2])
        self.assertEqual(missed[0][1], [wm.CLASS_JC, wm.CLASS_SH, wm.CLASS_FCS])

    def test_slot_close_cycle(self):
        self.assertEqual(wm.slot_close(0, [100, 1056, 2012]), 1074)
        self.assertEqual(wm.slot_close(0, [100, 1056, 1072]), 1074)
        self.assertEqual(wm.slot_close(0, [100, 1056, 1071]), 1073)
        self.assertEqual(wm.slot_close(0, [100, 1056, 1060]), 1062)
        self.assertEqual(wm.slot_close(1, [100, 1056]), None)

    def test_early_close(self):
        # Frame 1 lasts 4 cycles, so frame 2 loads its entry into frame 0's
        # slot in cycle 1062. The target decided then still counts. The one
        # decided a cycle later is dropped and never meets frame 2's entry.
        starts = [100, 1056, 1060, 1500]
        schedule = [0] * wm.SCHEDULE_ENTRIES
        schedule[2] = wm.make_entry(sh=0)
        for select, flip, missed_frames in ((1, {1051: 5, 1200: 5}, []), (2, {1200: 5}, [(0, [wm.CLASS_SH])])):
            with self.subTest(select=select):
                counts = [0] * wm.NUM_EVENTS
                listed = [candidate(wm.CLASS_SH, 1061, 1050, 0, 1), candidate(wm.CLASS_SH, 1062, 1051, 0, 2),
                          candidate(wm.CLASS_SH, 1063, 1052, 0, 3), candidate(wm.CLASS_SH, 1210, 1200, 2, 4)]
                schedule[0] = wm.make_entry(sh=select)
                flips, _, missed = wm.inject(listed, schedule, 0, True, 4, counts, frame_starts=starts)
                self.assertEqual(flips, flip)
                self.assertEqual(missed, missed_frames)
                self.assertEqual(counts[wm.EV_INJECTION_MISSED], len(missed_frames))
                self.assertEqual(counts[wm.EV_INJECTED_SH], len(flip))
                self.assertEqual([item.after_close for item in listed], [False, False, True, False])
                self.assertFalse(listed[2].eligible)

    def test_disabled_injects_nothing(self):
        counts = [0] * wm.NUM_EVENTS
        listed = [candidate(wm.CLASS_SH, 110, 100, 0, 1)]
        flips, _, missed = wm.inject(listed, self.schedule(wm.make_entry(sh=0)), 0, False, 5, counts)
        self.assertEqual(flips, {})
        self.assertEqual(missed, [])

    def test_loop_disabled_runs_modulo(self):
        for schedule_end in (0, 0x0F5, 0xFF):
            self.assertEqual(wm.schedule_indices(250, schedule_end, 9), [250, 251, 252, 253, 254, 255, 0, 1, 2])

    def test_one_entry_loop(self):
        self.assertEqual(wm.schedule_indices(100, wm.END_ENABLE | 100, 4), [100] * 4)

    def test_loop_start_below_end(self):
        self.assertEqual(wm.schedule_indices(60, wm.END_ENABLE | 62, 7), [60, 61, 62, 60, 61, 62, 60])

    def test_loop_start_above_end_wraps(self):
        self.assertEqual(wm.schedule_indices(254, wm.END_ENABLE | 1, 9), [254, 255, 0, 1, 254, 255, 0, 1, 254])

    def test_loop_end_behind_start_entry_only(self):
        # An end_entry that the walk from the start reaches only after 255
        # still turns the schedule there, a whole lap later.
        indices = wm.schedule_indices(10, wm.END_ENABLE | 9, 258)
        self.assertEqual(indices[:3], [10, 11, 12])
        self.assertEqual(indices[255:], [9, 10, 11])

    def test_loop_selects_entries(self):
        counts = [0] * wm.NUM_EVENTS
        listed = [wm.Candidate(wm.CLASS_JC, 1000 * frame + 4, 1000 * frame, 120, frame, frame)
                  for frame in range(6)]
        schedule = [wm.make_entry(fcs=0)] * wm.SCHEDULE_ENTRIES
        for index in (253, 254, 255, 0):
            schedule[index] = wm.make_entry(jc=index % 8)
        flips, applied, missed = wm.inject(listed, schedule, 254, True, 6, counts, wm.END_ENABLE | 0)
        self.assertEqual([flips[1000 * frame] for frame in range(6)],
                         [127 - 6, 127 - 7, 127 - 0, 127 - 6, 127 - 7, 127 - 0])
        self.assertEqual(counts[wm.EV_INJECTED_JC], 6)
        self.assertEqual(len(applied), 6)
        self.assertEqual(missed, [])

    def test_entry_fields(self):
        entry = wm.make_entry(jc=5, sh=0x3FF, fcs=17, reserved=(1 << 64) - 1)
        self.assertEqual(wm.entry_fields(entry, wm.CLASS_JC), (1, 5))
        self.assertEqual(wm.entry_fields(entry, wm.CLASS_SH), (1, 0x3FF))
        self.assertEqual(wm.entry_fields(entry, wm.CLASS_FCS), (1, 17))
        self.assertEqual(wm.entry_fields(wm.make_entry(reserved=(1 << 64) - 1), wm.CLASS_FCS), (0, 0))


class TriggerSelectTest(unittest.TestCase):

    def counts(self, **events):
        counts = [0] * wm.NUM_EVENTS
        for code, count in events.items():
            counts[int(code[1:])] = count
        return counts

    def test_any_injection_fires_on_each_class(self):
        for code in (wm.EV_INJECTED_JC, wm.EV_INJECTED_SH, wm.EV_INJECTED_FCS):
            self.assertTrue(wm.trigger_fires(self.counts(**{"e%d" % code: 1}), wm.EV_ANY_INJECTION))
        self.assertFalse(wm.trigger_fires(self.counts(e16=1, e20=1, e21=1), wm.EV_ANY_INJECTION))
        self.assertFalse(wm.trigger_fires(self.counts(e17=1, e18=2, e19=1), 62))

    def test_two_sync_headers_read_whole(self):
        counts = self.counts(e18=2)
        self.assertTrue(wm.trigger_fires(counts, wm.EV_ANY_INJECTION))
        self.assertTrue(wm.trigger_fires(counts, wm.EV_INJECTED_SH))

    def test_counter_at_63_counts_nothing(self):
        counts = [2] * wm.NUM_EVENTS
        self.assertEqual(wm.counter_step(counts, wm.EV_ANY_INJECTION), 0)
        self.assertEqual(wm.counter_step(counts, 0), 0)
        self.assertEqual(wm.counter_step(counts, wm.EV_INJECTED_SH), 2)

    def test_frame_boundary_gives_two_sync_headers(self):
        # the last target of frame 0 and the first of frame 1, decided together
        counts = [0] * wm.NUM_EVENTS
        listed = [candidate(wm.CLASS_SH, 110, 100, 0, 1), candidate(wm.CLASS_SH, 110, 104, 1, 2),
                  wm.Candidate(wm.CLASS_JC, 60, 58, 121, 0, 0), candidate(wm.CLASS_FCS, 150, 140, 1, 3)]
        schedule = [wm.make_entry(jc=6, sh=0, fcs=0)] * 2 + [0] * (wm.SCHEDULE_ENTRIES - 2)
        _, applied, _ = wm.inject(listed, schedule, 0, True, 2, counts)
        self.assertEqual(wm.injection_events(applied)[111][wm.EV_INJECTED_SH], 2)
        self.assertEqual(wm.trigger_cycles(applied, wm.EV_INJECTED_SH), [112])
        self.assertEqual(wm.trigger_cycles(applied, wm.EV_INJECTED_JC), [62])
        self.assertEqual(wm.trigger_cycles(applied, wm.EV_ANY_INJECTION), [62, 112, 152])
        with self.assertRaises(ValueError):
            wm.trigger_cycles(applied, wm.EV_FRAME_START)

    def test_param_revision(self):
        value = wm.param_value(48)
        self.assertEqual(value & 0xFF, 48)
        self.assertEqual((value >> 8) & 0xFF, wm.LATENCY)
        self.assertEqual((value >> 16) & 0xF, 3)
        self.assertEqual(value >> 20, 0)
        self.assertEqual(wm.param_value(48, revision=0), 0x1630)


def coded_blocks(kinds, seed=5):
    rng = random.Random(seed)
    state = rng.getrandbits(58)
    frame = rng.randbytes(60)
    frame += coding.fcs_bytes(frame)
    blocks = []
    for kind in kinds:
        if kind == "AM":
            blocks.append(coding.marker_block(len(blocks) % 20, 0x33))
            continue
        if kind == "I":
            block = coding.idle_block()
        elif kind == "S":
            block = coding.start_block()
        elif kind == "T":
            block = coding.terminate_block(frame[64:])
        elif kind == "X":
            block = coding.make_block(coding.HEADER_CONTROL, [0x2D] + [0] * 7)
        elif kind == "O":
            block = coding.make_block(coding.HEADER_CONTROL, [coding.TYPE_ORDERED_SET, 0x9C] + [0] * 6)
        else:
            index = int(kind[1:])
            block = coding.data_block(frame[8 * index:8 * index + 8])
        payload, state = coding.scramble(block & coding.MASK64, state)
        blocks.append((block & ~coding.MASK64) | payload)
    return [wm.Block(66 * index, bits, 1, index) for index, bits in enumerate(blocks)]


FRAME = ["S"] + ["D%d" % index for index in range(8)] + ["T"]


class DecoderTest(unittest.TestCase):

    def decode(self, kinds):
        counts = [0] * wm.NUM_EVENTS
        candidates = wm.decode(coded_blocks(["I"] + kinds), counts)
        return counts, candidates

    def test_good_frame_and_candidates(self):
        counts, candidates = self.decode(["I", "I"] + FRAME + ["I", "I", "I"])
        self.assertEqual(counts[wm.EV_FRAME_GOOD], 1)
        self.assertEqual(counts[wm.EV_DECODE_ERROR], 0)
        sh = [candidate.block.arrival for candidate in candidates if candidate.kind == wm.CLASS_SH]
        fcs = [candidate.block.arrival for candidate in candidates if candidate.kind == wm.CLASS_FCS]
        self.assertEqual(sh, [14])
        self.assertEqual(fcs, [4])

    def test_markers_are_transparent(self):
        kinds = ["I", "I", "AM", "AM"] + FRAME[:1] + ["AM"] + FRAME[1:] + ["AM", "I", "I"]
        counts, candidates = self.decode(kinds)
        self.assertEqual(counts[wm.EV_FRAME_GOOD], 1)
        self.assertEqual(counts[wm.EV_ALIGNMENT_MARKER], 4)
        self.assertEqual([candidate.kind for candidate in candidates], [wm.CLASS_FCS])
        self.assertEqual(candidates[0].block.arrival, 7)

    def test_sequence_errors(self):
        counts, _ = self.decode(["D1", "T", "S", "S"] + FRAME[1:])
        self.assertEqual(counts[wm.EV_DECODE_ERROR], 3)
        self.assertEqual(counts[wm.EV_FRAME_GOOD], 1)

    def test_control_in_frame_ends_it_unchecked(self):
        counts, _ = self.decode(FRAME[:4] + ["I"] + FRAME[4:])
        self.assertEqual(counts[wm.EV_FRAME_GOOD], 0)
        self.assertEqual(counts[wm.EV_FCS_ERROR], 0)
        self.assertEqual(counts[wm.EV_DECODE_ERROR], 7)

    def test_ordered_set_in_frame(self):
        counts, _ = self.decode(FRAME[:9] + ["O", "I"] + FRAME)
        self.assertEqual(counts[wm.EV_DECODE_ERROR], 1)
        self.assertEqual(counts[wm.EV_FRAME_GOOD], 1)
        self.assertEqual(counts[wm.EV_FCS_ERROR], 0)

    def test_invalid_type(self):
        counts, _ = self.decode(["I", "X", "I"])
        self.assertEqual(counts[wm.EV_DECODE_ERROR], 1)

    def test_bad_fcs(self):
        blocks = coded_blocks(["I"] + FRAME)
        blocks[3].bits ^= 1 << 10
        counts = [0] * wm.NUM_EVENTS
        wm.decode(blocks, counts)
        self.assertEqual(counts[wm.EV_FCS_ERROR], 1)
        self.assertEqual(counts[wm.EV_FRAME_GOOD], 0)


class EgressTest(unittest.TestCase):

    def test_flip_positions(self):
        cycles = [wm.Cycle(), wm.Cycle()]
        egress = wm.apply_flips(cycles, {wm.MERGE_DELAY: 0, wm.MERGE_DELAY + 1: 127})
        self.assertEqual(egress[0].lane0, 1 << 63)
        self.assertEqual(egress[1].lane1, 1)


if __name__ == "__main__":
    unittest.main()
