# ============================================================================
# test_cases.py    Checks the committed cases against the model
# ============================================================================

import os
import unittest

from model import casefile
from model import generate_cases
from model import whitney_model as wm

CASE_DIRECTORY = generate_cases.CASE_DIRECTORY


def load(name):
    paths = casefile.case_paths(CASE_DIRECTORY, name)
    header = casefile.read_words(paths["header"])
    return {
        "ingress": casefile.read_stream(paths["ingress"]),
        "egress": casefile.read_stream(paths["egress"]),
        "schedule": casefile.read_words(paths["schedule"]),
        "header": header,
        "counts": header[casefile.HEADER_COUNTS:casefile.HEADER_COUNTS + wm.NUM_EVENTS],
        "playback": header[casefile.HEADER_PLAYBACK_COUNTS:casefile.HEADER_PLAYBACK_COUNTS + wm.NUM_EVENTS],
    }


def client_stream(cycles):
    counts = [0] * wm.NUM_EVENTS
    words, _ = wm.lane_merge(cycles, counts)
    halves, _, _ = wm.map_client(words, counts)
    return wm.BitStream(halves)


def differing_bits(first, second):
    difference = int.from_bytes(first, "big") ^ int.from_bytes(second, "big")
    length = 8 * len(first)
    positions = set()
    while difference:
        lowest = difference & -difference
        positions.add(length - lowest.bit_length())
        difference ^= lowest
    return positions


class CommittedCaseTest(unittest.TestCase):

    def setUp(self):
        present = [spec for spec in generate_cases.CASES
                   if os.path.exists(casefile.case_paths(CASE_DIRECTORY, spec.name)["header"])]
        if not present:
            self.skipTest("no cases generated")
        self.specs = present

    def test_files_match_model(self):
        for spec in self.specs:
            with self.subTest(case=spec.name):
                case = load(spec.name)
                header = case["header"]
                self.assertEqual(header[casefile.HEADER_CYCLES], len(case["ingress"]))
                self.assertEqual(header[casefile.HEADER_LATENCY], wm.LATENCY)
                self.assertEqual(len(case["schedule"]), wm.SCHEDULE_ENTRIES)
                result = wm.run(case["ingress"], case["schedule"], header[casefile.HEADER_SCHEDULE_START],
                                bool(header[casefile.HEADER_INJECT_ENABLE]))
                self.assertEqual(result.counts, case["counts"])
                self.assertEqual(result.egress, case["egress"])
                self.assertEqual(len(result.flips), header[casefile.HEADER_FLIPS])
                playback = wm.run(case["egress"])
                self.assertEqual(playback.counts, case["playback"])

    def test_playback_counts_each_injection_once(self):
        for spec in self.specs:
            with self.subTest(case=spec.name):
                case = load(spec.name)
                base = wm.run(case["ingress"]).counts
                expected = generate_cases.expected_playback(base, case["counts"])
                self.assertEqual(case["playback"], expected)
                for code in range(wm.EV_INJECTED_JC):
                    self.assertEqual(case["counts"][code], base[code])

    def test_no_sync_header_select_in_lock_frames(self):
        for spec in self.specs:
            if not spec.inject:
                continue
            with self.subTest(case=spec.name):
                case = load(spec.name)
                start = case["header"][casefile.HEADER_SCHEDULE_START]
                for frame in wm.run(case["ingress"]).lock_frames:
                    entry = case["schedule"][(start + frame) % wm.SCHEDULE_ENTRIES]
                    self.assertEqual(wm.entry_fields(entry, wm.CLASS_SH)[0], 0)

    def test_clean_case_has_no_errors(self):
        counts = load("c01_clean")["counts"]
        for code in (wm.EV_MARKER_ERROR, wm.EV_LANE_MISMATCH, wm.EV_CRC8_ERROR, wm.EV_CRC5_ERROR,
                     wm.EV_CM_FAIL, wm.EV_LOCK_LOST, wm.EV_SH_ERROR, wm.EV_DECODE_ERROR,
                     wm.EV_FCS_ERROR, wm.EV_INJECTION_MISSED):
            self.assertEqual(counts[code], 0, wm.EVENT_NAMES[code])
        self.assertEqual(counts[wm.EV_LOCK_GAINED], 1)
        self.assertGreater(counts[wm.EV_FRAME_GOOD], 50)

    def test_flipped_bits_hit_their_fields(self):
        for spec in self.specs:
            if not spec.inject:
                continue
            with self.subTest(case=spec.name):
                case = load(spec.name)
                header = case["header"]
                result = wm.run(case["ingress"], case["schedule"], header[casefile.HEADER_SCHEDULE_START], True)
                wanted = {candidate.block.start + (0 if candidate.kind == wm.CLASS_SH else 2)
                          for candidate in result.applied if candidate.kind != wm.CLASS_JC}
                sent = client_stream(case["ingress"])
                received = client_stream(case["egress"])
                self.assertEqual(differing_bits(sent.data, received.data), wanted)

                for candidate in result.applied:
                    if candidate.kind != wm.CLASS_JC:
                        continue
                    index = candidate.target_merge - wm.MERGE_DELAY
                    entry = case["schedule"][(header[casefile.HEADER_SCHEDULE_START] + candidate.frame) % 256]
                    self.assertEqual(case["ingress"][index].lane1 ^ case["egress"][index].lane1,
                                     1 << wm.entry_fields(entry, wm.CLASS_JC)[1])


class ShortFrameCaseTest(unittest.TestCase):

    def run_case(self, name):
        case = load(name)
        header = case["header"]
        result = wm.run(case["ingress"], case["schedule"], header[casefile.HEADER_SCHEDULE_START], True)
        starts = [frame.start_merge for frame in result.frames]
        lengths = [following - start for start, following in zip(starts, starts[1:])]
        return case, result, starts, lengths

    def test_short_frames_meet_the_early_close(self):
        case, result, starts, lengths = self.run_case("x01_short_frames")
        self.assertEqual(sorted(set(length for length in lengths if length < 18)), [4, 5, 6, 7, 12, 15, 16, 17])
        early = {frame for frame in range(len(lengths) - 1) if lengths[frame + 1] < 16}
        start = case["header"][casefile.HEADER_SCHEDULE_START]

        # applied in the cycle of the early close, of both classes
        at_close = {candidate.kind for candidate in result.applied
                    if candidate.frame in early and candidate.decision == wm.slot_close(candidate.frame, starts)}
        self.assertEqual(at_close, {wm.CLASS_SH, wm.CLASS_FCS})

        # dropped after the close where it was the k-th target, of both
        # classes, each leaving its class missed
        dropped = set()
        for candidate in result.candidates:
            if not candidate.after_close or candidate.age > wm.MASK_DEADLINE:
                continue
            self.assertIn(candidate.frame, early)
            self.assertFalse(candidate.applied)
            entry = case["schedule"][(start + candidate.frame) % wm.SCHEDULE_ENTRIES]
            enabled, select = wm.entry_fields(entry, candidate.kind)
            counted = [other for other in result.candidates
                       if other.frame == candidate.frame and other.kind == candidate.kind and other.eligible]
            if enabled and select == len(counted):
                self.assertIn((candidate.frame, candidate.kind), [(frame, kind) for frame, kinds in result.missed
                                                                  for kind in kinds])
                dropped.add(candidate.kind)
        self.assertEqual(dropped, {wm.CLASS_SH, wm.CLASS_FCS})

    def test_unreached_selects_miss_every_frame(self):
        case, result, starts, lengths = self.run_case("x02_short_unreached")
        self.assertEqual(min(lengths), 4)
        self.assertEqual(max(length for length in lengths if length < 18), 17)
        self.assertEqual(case["counts"][wm.EV_INJECTION_MISSED], len(starts) - 1)
        self.assertEqual([frame for frame, _ in result.missed], list(range(len(starts) - 1)))
        self.assertEqual({candidate.kind for candidate in result.applied}, {wm.CLASS_JC})


class GeneratorTest(unittest.TestCase):

    def test_frames_counted_match_frames_sent(self):
        for spec in generate_cases.CASES:
            with self.subTest(case=spec.name):
                cycles, info = generate_cases.build_ingress(spec)
                counts = wm.run(cycles).counts
                received = (8 * info["client_bytes"] - info["offset"]) // 66
                self.assertEqual(counts[wm.EV_FRAME_GOOD], info["kinds"][:received].count("T"))
                self.assertEqual(counts[wm.EV_FCS_ERROR], 0)
                self.assertEqual(counts[wm.EV_DECODE_ERROR], 0)
                self.assertEqual(counts[wm.EV_ALIGNMENT_MARKER], info["kinds"][:received].count("AM"))

    def test_generator_reproduces_committed_ingress(self):
        spec = generate_cases.CASES[0]
        path = casefile.case_paths(CASE_DIRECTORY, spec.name)["ingress"]
        if not os.path.exists(path):
            self.skipTest("no cases generated")
        cycles, _ = generate_cases.build_ingress(spec)
        self.assertEqual(casefile.read_stream(path), cycles)


if __name__ == "__main__":
    unittest.main()
