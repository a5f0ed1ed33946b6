#!/usr/bin/env python3
# ============================================================================
# generate_cases.py    Writes the testbench cases under tests/cases
# ============================================================================

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model import coding
from model import casefile
from model import whitney_model as wm

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

LEAD_IDLE_CYCLES = 4
LEAD_WORDS = 12
TRAIL_IDLE_CYCLES = 64
LEAD_IDLE_BLOCKS = 1000

# The RTL finds lock up to about 7 blocks per slip later than the model, so its
# 1024-header windows start later. Header errors start this far into a window
# of the model, so that they fall in one window of both.
WINDOW_MARGIN = 600
ODU4_WORDS = 956
ODU4_CYCLES = 1168
ROW_GAP = 16
CM_PATTERN = [188, 188, 189, 188, 188, 188, 189, 188]

# A frame shorter than this (in cycles) closes the slot of the frame before
# it early. A select of 1000 is more targets than any frame of a case has.
SHORT_FRAME = wm.SLOT_CLOSE_DELAY - wm.ENTRY_LOAD_DELAY
UNREACHED_SELECT = 1000


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

@dataclass
class CaseSpec:
    name: str
    seed: int
    frames: int
    valid: str = "every"
    cm: list = field(default_factory=lambda: list(CM_PATTERN))
    gaps: tuple = (1, 2, 3, 3, 4, 5, 8)
    short_frames: float = 0.4
    idle_runs: tuple = ()
    header_errors: tuple = ()
    marker_contexts: tuple = ()
    jc_errors: dict = field(default_factory=dict)
    drop_markers: tuple = ()
    lane_mismatch: tuple = ()
    frame_lengths: dict = field(default_factory=dict)
    inject: bool = False
    schedule_start: int = 0
    inject_classes: tuple = ("jc", "sh", "fcs")
    strategy: str = "skip"
    overrides: dict = field(default_factory=dict)
    description: str = ""


# ----------------------------------------------------------------------------
# Client block stream
# ----------------------------------------------------------------------------

def ethernet_frame(rng, spec):
    if rng.random() < spec.short_frames:
        length = rng.randint(64, 128)
    else:
        length = rng.randint(64, 1518)
    body = rng.randbytes(length - 4)
    return body + coding.fcs_bytes(body)


def frame_blocks(frame):
    blocks = [(coding.start_block(), "S")]
    whole = len(frame) // 8
    for index in range(whole):
        blocks.append((coding.data_block(frame[8 * index:8 * index + 8]), "D"))
    blocks.append((coding.terminate_block(frame[8 * whole:]), "T"))
    return blocks


def traffic_blocks(rng, spec, block_count):
    blocks = [(coding.idle_block(), "I")] * LEAD_IDLE_BLOCKS
    runs = list(spec.idle_runs)
    run_starts = []
    while len(blocks) < block_count:
        if runs and len(blocks) >= runs[0][0]:
            run_starts.append(len(blocks))
            blocks += [(coding.idle_block(), "I")] * runs.pop(0)[1]
        blocks += frame_blocks(ethernet_frame(rng, spec))
        blocks += [(coding.idle_block(), "I")] * rng.choice(spec.gaps)
    return blocks, run_starts


def insert_markers(rng, blocks, contexts):
    spacing = (len(blocks) - 500) // (len(contexts) + 1)
    inserted = []
    for number, (before, after) in enumerate(contexts):
        search = 500 + spacing * (number + 1)
        while not (blocks[search - 1][1] == before and blocks[search][1] == after):
            search += 1
        group = [(coding.marker_block(lane, rng.getrandbits(8)), "AM") for lane in range(20)]
        blocks[search:search] = group
        inserted.append(search)
    return inserted


def scramble_blocks(rng, blocks):
    state = rng.getrandbits(58) | 1
    coded = []
    for block, kind in blocks:
        if kind == "AM":
            coded.append(block)
            continue
        payload, state = coding.scramble(block & coding.MASK64, state)
        coded.append((block & ~coding.MASK64) | payload)
    return coded


def corrupt_headers(coded, anchor, errors):
    for offset, length in errors:
        start = anchor + offset
        for index in range(start, start + length):
            coded[index] = (coded[index] & coding.MASK64) | ((0b11 if index % 2 else 0b00) << 64)


def client_bytes(coded, offset_bits, length):
    text = "".join(format(block, "066b") for block in coded)
    bits = format(offset_bits[1], "0{}b".format(offset_bits[0])) if offset_bits[0] else ""
    bits = (bits + text)[:8 * length]
    return int(bits, 2).to_bytes(length, "big")


class ClientBits(wm.BitStream):
    def __init__(self, data):
        self.data = data
        self.length = 8 * len(data)

    def arrival(self, bit):
        return 0


def window_anchor(coded, offset_bits, length, run_start):
    counts = [0] * wm.NUM_EVENTS
    blocks = wm.block_lock(ClientBits(client_bytes(coded, offset_bits, length)), counts)
    gain = (blocks[0].start - offset_bits[0]) // 66
    assert (blocks[0].start - offset_bits[0]) % 66 == 0
    window = gain + 1
    while window < run_start:
        window += wm.LOCK_WINDOW
    return window + WINDOW_MARGIN


# ----------------------------------------------------------------------------
# ODU4 frames
# ----------------------------------------------------------------------------

def odu4_frame(rng, index, cm, jc, client, filler, length=wm.WORDS_PER_FRAME):
    words = []
    for row in range(wm.ROWS):
        overhead = bytearray(16)
        if row == 0:
            overhead[0:6] = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
            overhead[6] = index & 0xFF
        if row <= 2:
            overhead[15] = jc[row]
            overhead[14] = jc[3 + row]
        else:
            overhead[14] = index & 0xFF
        words.append(bytes(overhead))

        halves = []
        for half_index in range(row * wm.HALVES_PER_ROW, (row + 1) * wm.HALVES_PER_ROW):
            if half_position(half_index) >= length:
                halves.append(bytes(8))
            elif carries_client(half_index, cm):
                halves.append(rng.randbytes(8) if filler else client.read(8))
            else:
                halves.append(bytes(8))
        halves.append(bytes(8))
        for column in range(1, wm.WORDS_PER_ROW):
            words.append(halves[2 * column - 2] + halves[2 * column - 1])
    return words[:length]


# the sigma-delta rule: payload half `half_index` carries client data
def carries_client(half_index, cm):
    group = half_index // wm.HALVES_PER_GROUP + 1
    return (group * cm) % wm.GROUPS < cm


# frame position of the word that holds payload half `half_index`
def half_position(half_index):
    row, offset = divmod(half_index, wm.HALVES_PER_ROW)
    return row * wm.WORDS_PER_ROW + offset // 2 + 1


# client bytes carried by the first `length` words of a frame
def client_bytes_carried(cm, length):
    halves = 0
    for half_index in range(wm.ROWS * wm.HALVES_PER_ROW):
        if half_position(half_index) < length and carries_client(half_index, cm):
            halves += 1
    return 8 * halves


class Reader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def read(self, count):
        chunk = self.data[self.position:self.position + count]
        self.position += count
        assert len(chunk) == count
        return chunk


# ----------------------------------------------------------------------------
# Valid patterns
# ----------------------------------------------------------------------------

def valid_flags(kind, word_count, seed=0):
    rng = random.Random(seed)
    burst = 0
    flags = []
    accumulator = ODU4_CYCLES - ODU4_WORDS
    sent = 0
    while sent < word_count:
        if kind == "every":
            valid = True
        elif kind == "rate":
            accumulator += ODU4_WORDS
            valid = accumulator >= ODU4_CYCLES
            if valid:
                accumulator -= ODU4_CYCLES
        elif kind == "burst":
            if burst <= 0:
                burst = rng.randint(3, 30)
                flags += [False] * rng.randint(1, 6)
            burst -= 1
            valid = True
        else:
            valid = True
        flags.append(valid)
        if valid:
            sent += 1
            if kind == "rowgap" and sent % wm.WORDS_PER_ROW == 0:
                flags += [False] * ROW_GAP
    return flags


# ----------------------------------------------------------------------------
# Ingress stream
# ----------------------------------------------------------------------------

def build_ingress(spec):
    rng = random.Random(spec.seed)
    cm = list(spec.cm[:spec.frames])
    assert cm[0] == cm[1]
    lengths = [spec.frame_lengths.get(index, wm.WORDS_PER_FRAME) for index in range(spec.frames)]

    # A frame cut before its JC3 announces nothing, so Cm cannot change
    # across it. Cuts just after JC3 are left out, because parts before
    # revision 2 misread Cm there.
    jc3_position = 2 * wm.WORDS_PER_ROW
    assert lengths[0] == wm.WORDS_PER_FRAME, spec.name
    for index, length in enumerate(lengths[:-1]):
        assert length > jc3_position or cm[index + 1] == cm[index], spec.name
        assert not jc3_position < length <= jc3_position + 4, spec.name
    needed = sum(client_bytes_carried(cm[index], lengths[index]) for index in range(1, spec.frames))

    blocks, run_starts = traffic_blocks(rng, spec, needed * 8 // 66 + 600)
    markers = insert_markers(rng, blocks, spec.marker_contexts)
    assert not (markers and run_starts)
    coded = scramble_blocks(rng, blocks)
    offset = rng.randint(1, 65)
    offset_bits = (offset, rng.getrandbits(offset))
    anchor = None
    if spec.header_errors:
        anchor = window_anchor(coded, offset_bits, needed, run_starts[0])
        last = max(start + length for start, length in spec.header_errors)
        assert anchor + last + LEAD_IDLE_BLOCKS <= run_starts[0] + spec.idle_runs[0][1], spec.name
        corrupt_headers(coded, anchor, spec.header_errors)
    client = Reader(client_bytes(coded, offset_bits, needed))

    words = []
    for index in range(spec.frames):
        cm_following = cm[index + 1] if index + 1 < len(cm) else cm[index]
        d_field = (index * 37 + 11) % 80
        jc = coding.jc_for_transition(cm[index], cm_following, d_field, absolute=index == 0)
        for position, mask in spec.jc_errors.get(index, ()):
            jc[position] ^= mask
        words.append(odu4_frame(rng, index, cm[index], jc, client, filler=index == 0, length=lengths[index]))

    cycles = [wm.Cycle() for _ in range(LEAD_IDLE_CYCLES)]
    for _ in range(LEAD_WORDS):
        cycles.append(wm.Cycle(rng.getrandbits(64), rng.getrandbits(64), 1, 0, 1, 0))

    flat = [(index, position, word) for index, frame in enumerate(words) for position, word in enumerate(frame)]
    frame_word = 0
    for valid in valid_flags(spec.valid, len(flat), spec.seed):
        if not valid:
            cycles.append(wm.Cycle())
            continue
        frame_index, position, data = flat[frame_word]
        marker = int(position == 0 and frame_index not in spec.drop_markers)
        lane1_marker = marker | int((frame_index, position) in spec.lane_mismatch)
        cycles.append(wm.Cycle(int.from_bytes(data[:8], "big"), int.from_bytes(data[8:], "big"),
                               1, marker, 1, lane1_marker))
        frame_word += 1
    cycles += [wm.Cycle() for _ in range(TRAIL_IDLE_CYCLES)]
    return cycles, {"cm": cm, "offset": offset, "markers": markers, "anchor": anchor,
                    "kinds": [kind for _, kind in blocks], "client_bytes": needed, "lengths": lengths}


# ----------------------------------------------------------------------------
# Schedule planning
# ----------------------------------------------------------------------------

def beside_marker(candidate, record_index, record):
    position = record_index[candidate.block.start]
    before = record[position - 1][1] if position > 0 else None
    after = record[position + 1][1] if position + 1 < len(record) else None
    return before == "AM" or after == "AM"


def choose_select(rng, spec, listed, record_index, record, frame):
    eligible = [candidate for candidate in listed if candidate.eligible]
    if not eligible:
        return None
    if spec.strategy == "boundary":
        if frame % 2:
            for number, candidate in enumerate(eligible):
                if candidate.age == wm.MASK_DEADLINE:
                    return number
        count = 0
        for candidate in listed:
            if candidate.age == wm.MASK_DEADLINE + 1 and count < len(eligible):
                return count
            count += candidate.eligible
    if spec.strategy == "marker":
        for number, candidate in enumerate(eligible):
            if beside_marker(candidate, record_index, record):
                return number
    if spec.strategy in ("skip", "marker", "boundary"):
        count = 0
        for candidate in listed:
            if not candidate.eligible and count < len(eligible):
                return count
            if candidate.eligible:
                count += 1
    return rng.randrange(len(eligible))


# Selects of the frames around a frame shorter than SHORT_FRAME cycles. The
# frame before it takes the target decided in the cycle of its early close,
# or else the first one dropped after it. The frame after it takes its first
# target, which a dropped target of the frame two before must not take.
def close_select(rng, listed, frame, starts):
    eligible = [candidate for candidate in listed if candidate.eligible]
    close = wm.slot_close(frame, starts)
    if frame + 2 < len(starts) and starts[frame + 2] - starts[frame + 1] < SHORT_FRAME:
        for number, candidate in enumerate(eligible):
            if candidate.decision == close:
                return number
        if any(candidate.after_close and candidate.age <= wm.MASK_DEADLINE for candidate in listed):
            return len(eligible)
    if frame >= 2 and starts[frame] - starts[frame - 1] < SHORT_FRAME:
        return 0
    if not eligible:
        return 0 if rng.random() < 0.5 else None
    return rng.randrange(len(eligible))


def plan_schedule(spec, planning, record):
    rng = random.Random(spec.seed + 1)
    record_index = {block.start: index for index, (block, _) in enumerate(record)}
    schedule = [wm.make_entry(reserved=rng.getrandbits(64)) if rng.random() < 0.5 else 0
                for _ in range(wm.SCHEDULE_ENTRIES)]
    frame_count = len(planning.frames)
    starts = [info.start_merge for info in planning.frames]
    planned = {}
    for frame in range(0 if spec.strategy == "unreached" else 1, frame_count):
        selects = {}
        for kind in spec.inject_classes:
            listed = sorted((candidate for candidate in planning.candidates
                             if candidate.frame == frame and candidate.kind == kind),
                            key=lambda item: (item.decision, item.sequence))
            if kind == wm.CLASS_JC and spec.strategy in ("close", "unreached"):
                selects[kind] = rng.randrange(8) if listed or rng.random() < 0.5 else None
            elif kind == wm.CLASS_JC:
                selects[kind] = rng.randrange(8) if listed else None
            elif kind == wm.CLASS_SH and frame in planning.lock_frames:
                selects[kind] = None
            elif spec.strategy == "unreached":
                selects[kind] = UNREACHED_SELECT
            elif spec.strategy == "close":
                selects[kind] = close_select(rng, listed, frame, starts)
            else:
                selects[kind] = choose_select(rng, spec, listed, record_index, record, frame)
            if (frame, kind) in spec.overrides:
                selects[kind] = spec.overrides[(frame, kind)]
        index = (spec.schedule_start + frame) % wm.SCHEDULE_ENTRIES
        schedule[index] = wm.make_entry(selects.get("jc"), selects.get("sh"), selects.get("fcs"),
                                        reserved=rng.getrandbits(64))
        planned[frame] = selects
    first = spec.schedule_start % wm.SCHEDULE_ENTRIES
    if spec.strategy != "unreached":
        schedule[first] = wm.make_entry(reserved=schedule[first])
    return schedule, planned


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def expected_playback(base, injected):
    expected = list(base)
    expected[wm.EV_CRC8_ERROR] += injected[wm.EV_INJECTED_JC]
    expected[wm.EV_SH_ERROR] += injected[wm.EV_INJECTED_SH]
    expected[wm.EV_FCS_ERROR] += injected[wm.EV_INJECTED_FCS]
    expected[wm.EV_FRAME_GOOD] -= injected[wm.EV_INJECTED_FCS]
    for code in (wm.EV_INJECTED_JC, wm.EV_INJECTED_SH, wm.EV_INJECTED_FCS, wm.EV_INJECTION_MISSED):
        expected[code] = 0
    return expected


def describe_counts(counts):
    return ", ".join("{}={}".format(wm.EVENT_NAMES[code], counts[code])
                     for code in range(1, wm.NUM_EVENTS) if counts[code])


# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------

def build_case(spec):
    cycles, info = build_ingress(spec)
    record = []
    base = wm.run(cycles, record=record)
    schedule = [0] * wm.SCHEDULE_ENTRIES
    planned = {}
    if spec.inject:
        schedule, planned = plan_schedule(spec, base, record)
    final = wm.run(cycles, schedule, spec.schedule_start, spec.inject)
    playback = wm.run(final.egress)

    assert playback.counts == expected_playback(base.counts, final.counts), spec.name
    for code in range(wm.EV_INJECTED_JC):
        assert final.counts[code] == base.counts[code], (spec.name, code)
    assert base.counts[wm.EV_DECODE_ERROR] == 0, spec.name
    return {
        "spec": spec,
        "cycles": cycles,
        "info": info,
        "base": base,
        "final": final,
        "playback": playback,
        "schedule": schedule,
        "planned": planned,
    }


def write_case(case, directory):
    spec = case["spec"]
    final = case["final"]
    paths = casefile.case_paths(directory, spec.name)
    casefile.write_stream(paths["ingress"], spec.name, "ingress", case["cycles"])
    casefile.write_stream(paths["egress"], spec.name, "expected egress", final.egress)
    casefile.write_schedule(paths["schedule"], spec.name, case["schedule"])
    header = casefile.make_header(len(case["cycles"]), spec.inject, spec.schedule_start,
                                  len(final.flips), final.counts[wm.EV_FRAME_START],
                                  final.counts, case["playback"].counts)
    casefile.write_header(paths["header"], spec.name, header)
    return paths


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

CASES = [
    CaseSpec("c01_clean", 101, 4, "every",
             description="clean traffic, word in every cycle"),
    CaseSpec("c02_rate_inject", 202, 6, "rate", inject=True, strategy="random",
             overrides={(2, "fcs"): 1023},
             description="ODU4-rate valid, all classes injected, one FCS target out of range"),
    CaseSpec("c03_rowgap_inject", 303, 6, "rowgap", inject=True, schedule_start=250,
             gaps=(8, 12, 16, 24, 32), short_frames=0.7,
             description="16-cycle gaps at row ends, targets skipped past the row gaps"),
    CaseSpec("c04_overhead", 404, 7, "rate",
             jc_errors={1: ((2, 0x10),), 2: ((2, 0x01),), 3: ((2, 0x20), (5, 0x01)),
                        4: ((1, 0x04),)},
             drop_markers=(5,), lane_mismatch=((2, 300),),
             description="CRC-8 and CRC-5 errors, Cm steps under a bad CRC-8, Cm failure, "
                         "missing marker, lane mismatch"),
    CaseSpec("c05_lock", 505, 5, "every",
             idle_runs=((2000, 3000),),
             header_errors=((0, 1), (25, 1), (90, 1), (180, 70)),
             description="isolated header errors, loss and regain of block lock"),
    CaseSpec("c06_markers", 606, 5, "every", inject=True, strategy="marker", gaps=(0, 1, 2, 3, 4, 5),
             inject_classes=("sh", "fcs"),
             marker_contexts=(("I", "I"), ("T", "S"), ("S", "D"), ("D", "T"), ("T", "I"),
                              ("I", "S"), ("D", "D"), ("I", "I")),
             description="alignment-marker groups beside idle, start, data and terminate blocks"),
    CaseSpec("c07_two_frames", 707, 4, "every", inject=True, inject_classes=("fcs",),
             gaps=(0, 0, 0, 0, 0, 0, 3), short_frames=0.8,
             description="back-to-back frames, an end and a start in one word"),
    CaseSpec("c08_every_inject", 816, 5, "every", inject=True, gaps=(8, 12, 16, 24, 32),
             description="word in every cycle, targets skipped past the stuff groups"),
    CaseSpec("c09_burst_inject", 909, 5, "burst", inject=True, strategy="boundary",
             gaps=(3, 4, 6, 8, 12),
             description="random valid bursts, targets at ages 16 and 17 around the deadline"),
    CaseSpec("x01_short_frames", 1001, 25, "every", cm=[188] * 25, gaps=(3, 4, 5, 6, 8), short_frames=1.0,
             frame_lengths={2: 161, 3: 4, 4: 360, 5: 6, 6: 131, 7: 17, 8: 395, 9: 5, 10: 255, 11: 4, 12: 305,
                            13: 16, 14: 230, 16: 15, 17: 222, 18: 12, 19: 134, 20: 5, 21: 4, 22: 340, 23: 7},
             inject=True, strategy="close",
             description="frames of 4 to 17 words cut by early markers, targets at and after the early close"),
    CaseSpec("x02_short_unreached", 1002, 25, "every", cm=[188] * 25, gaps=(3, 4, 5, 6, 8), short_frames=1.0,
             frame_lengths={2: 240, 3: 5, 4: 8, 5: 310, 6: 4, 7: 190, 8: 11, 10: 6, 11: 4, 12: 275, 13: 14,
                            14: 150, 15: 9, 16: 16, 17: 330, 18: 4, 19: 17, 21: 13, 22: 210, 23: 6},
             inject=True, strategy="unreached",
             description="frames of 4 to 17 words, selects no frame reaches, one missed event a frame"),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", default=CASE_DIRECTORY)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for spec in CASES:
        if arguments.only and spec.name not in arguments.only:
            continue
        case = build_case(spec)
        write_case(case, arguments.output)
        final = case["final"]
        print("{:20s} cycles {:6d}  {}".format(spec.name, len(case["cycles"]), describe_counts(final.counts)))
        print("{:20s} playback     {}".format("", describe_counts(case["playback"].counts)))


if __name__ == "__main__":
    main()
