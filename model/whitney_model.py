# ============================================================================
# whitney_model.py    Reference model of the monitor and injector
# ============================================================================

from collections import defaultdict
from dataclasses import dataclass, field

from . import coding

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

LATENCY = 22
MERGE_DELAY = 2
MASK_DEADLINE = 16

# Cycles from the lane merge of the last word a decision needs to the cycle in
# which the injector asserts the flip-table write.  These must equal the RTL.
JC_DECISION_DELAY = 2
SH_DECISION_DELAY = 10
FCS_DECISION_DELAY = 10

# A frame's entry is loaded into its slot this many cycles after its start.
# The slot closes SLOT_CLOSE_DELAY cycles after the next frame start, or
# earlier, in the cycle in which the frame after next loads its entry.
ENTRY_LOAD_DELAY = 2
SLOT_CLOSE_DELAY = 18

# ----------------------------------------------------------------------------
# Frame and mapping sizes
# ----------------------------------------------------------------------------

ROWS = 4
WORDS_PER_ROW = 239
WORDS_PER_FRAME = ROWS * WORDS_PER_ROW
HALVES_PER_ROW = 475
GROUPS = 190
HALVES_PER_GROUP = 10
SCHEDULE_ENTRIES = 256

# SCHED_END fields
END_ENTRY_MASK = 0xFF
END_ENABLE = 1 << 8

# ----------------------------------------------------------------------------
# Block lock and decode
# ----------------------------------------------------------------------------

LOCK_GOOD_HEADERS = 64
LOCK_WINDOW = 1024
LOCK_INVALID_LIMIT = 65

# After each lock gain the first non-marker block only loads the descrambler,
# because its own payload is descrambled with stale state.
DESCRAMBLER_SEED_BLOCKS = 1

# ----------------------------------------------------------------------------
# Event codes
# ----------------------------------------------------------------------------

EV_NONE = 0
EV_VALID_WORD = 1
EV_FRAME_START = 2
EV_MARKER_ERROR = 3
EV_LANE_MISMATCH = 4
EV_CRC8_ERROR = 5
EV_CRC5_ERROR = 6
EV_CM_CHANGE = 7
EV_CM_FAIL = 8
EV_CLIENT_WORD = 9
EV_LOCK_GAINED = 10
EV_LOCK_LOST = 11
EV_SH_ERROR = 12
EV_ALIGNMENT_MARKER = 13
EV_DECODE_ERROR = 14
EV_FRAME_GOOD = 15
EV_FCS_ERROR = 16
EV_INJECTED_JC = 17
EV_INJECTED_SH = 18
EV_INJECTED_FCS = 19
EV_INJECTION_MISSED = 20
EV_TRIG_IN = 21
EV_DELAY_CHECK_ERROR = 22
NUM_EVENTS = 23

# Release 1.3: code 63 at a trigger select fires on any applied injection.
# A counter with select 63 still counts nothing.
EV_ANY_INJECTION = 63

EVENT_NAMES = [
    "none", "valid_word", "frame_start", "marker_error", "lane_mismatch",
    "crc8_error", "crc5_error", "cm_change", "cm_fail", "client_word",
    "lock_gained", "lock_lost", "sh_error", "alignment_marker", "decode_error",
    "frame_good", "fcs_error", "injected_jc", "injected_sh", "injected_fcs",
    "injection_missed", "trig_in", "delay_check_error",
]

CLASS_JC = "jc"
CLASS_SH = "sh"
CLASS_FCS = "fcs"
CLASS_ORDER = {CLASS_JC: 0, CLASS_SH: 1, CLASS_FCS: 2}
INJECTED_EVENT = {CLASS_JC: EV_INJECTED_JC, CLASS_SH: EV_INJECTED_SH, CLASS_FCS: EV_INJECTED_FCS}

# ----------------------------------------------------------------------------
# PARAM
# ----------------------------------------------------------------------------

# Revision field PARAM[19:16]: 0 up to release 1.2.1, 1 from release 1.3,
# 2 in release 2.3, 3 with the injector mends
REVISION = 3


def param_value(n_counters, revision=REVISION):
    return (revision << 16) | (LATENCY << 8) | n_counters


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Cycle:
    lane0: int = 0
    lane1: int = 0
    valid0: int = 0
    frame0: int = 0
    valid1: int = 0
    frame1: int = 0


@dataclass
class Word:
    merge: int
    data: bytes
    frame: int
    position: int


@dataclass
class Half:
    merge: int
    lane: int
    frame: int
    data: bytes


@dataclass
class Block:
    start: int
    bits: int
    period: int
    arrival: int


@dataclass
class Candidate:
    kind: str
    decision: int
    target_merge: int
    target_bit: int
    frame: int
    sequence: int
    block: object = None
    eligible: bool = False
    applied: bool = False
    after_close: bool = False

    @property
    def age(self):
        return self.decision - self.target_merge


@dataclass
class FrameInfo:
    start_merge: int
    cm: int
    cm_next: int = 0
    jc: list = field(default_factory=list)


@dataclass
class Result:
    counts: list
    egress: list
    flips: dict
    candidates: list
    frames: list
    blocks: list
    client_bits: int
    applied: list
    missed: list
    lock_frames: list


# ----------------------------------------------------------------------------
# Schedule entry fields
# ----------------------------------------------------------------------------

def entry_fields(entry, kind):
    if kind == CLASS_JC:
        return (entry >> 15) & 1, entry & 0x7
    if kind == CLASS_SH:
        return (entry >> 31) & 1, (entry >> 16) & 0x3FF
    return (entry >> 47) & 1, (entry >> 32) & 0x3FF


def make_entry(jc=None, sh=None, fcs=None, reserved=0):
    entry = reserved & ~((1 << 15) | 0x7 | (1 << 31) | (0x3FF << 16) | (1 << 47) | (0x3FF << 32))
    entry &= (1 << 64) - 1
    if jc is not None:
        entry |= (1 << 15) | (jc & 0x7)
    if sh is not None:
        entry |= (1 << 31) | ((sh & 0x3FF) << 16)
    if fcs is not None:
        entry |= (1 << 47) | ((fcs & 0x3FF) << 32)
    return entry


# ----------------------------------------------------------------------------
# Ingress and frame position
# ----------------------------------------------------------------------------

def lane_merge(cycles, counts):
    words = []
    frame_starts = []
    in_frame = False
    position = 0
    frame = -1
    for index, cycle in enumerate(cycles):
        merge = index + MERGE_DELAY
        both_valid = cycle.valid0 and cycle.valid1
        if cycle.valid0 != cycle.valid1 or (both_valid and cycle.frame0 != cycle.frame1):
            counts[EV_LANE_MISMATCH] += 1
        if not both_valid:
            continue
        counts[EV_VALID_WORD] += 1

        following = (position + 1) % WORDS_PER_FRAME
        if cycle.frame0:
            if in_frame and following != 0:
                counts[EV_MARKER_ERROR] += 1
            position = 0
            in_frame = True
        elif in_frame:
            position = following
            if position == 0:
                counts[EV_MARKER_ERROR] += 1
        else:
            continue

        if position == 0:
            frame += 1
            counts[EV_FRAME_START] += 1
            frame_starts.append(merge)
        data = cycle.lane0.to_bytes(8, "big") + cycle.lane1.to_bytes(8, "big")
        words.append(Word(merge, data, frame, position))
    return words, frame_starts


# ----------------------------------------------------------------------------
# Justification overhead and client positions
# ----------------------------------------------------------------------------

def decode_jc(jc, last, acquired, counts):
    jc1, jc2, jc3, jc4, jc5, jc6 = jc
    c_field = (jc1 << 6) | (jc2 >> 2)
    increment = (jc2 >> 1) & 1
    decrement = jc2 & 1

    if coding.crc5_jc(((jc4 & 0x1F) << 5) | (jc5 & 0x1F)) != (jc6 & 0x1F):
        counts[EV_CRC5_ERROR] += 1

    if coding.crc8_jc(jc1, jc2) == jc3:
        if increment == decrement:
            value = c_field
            acquired = True
        elif not acquired:
            value = last
            counts[EV_CM_FAIL] += 1
        elif increment:
            value = last + 1
        else:
            value = last - 1
    else:
        counts[EV_CRC8_ERROR] += 1
        if increment and c_field == last ^ coding.I_BITS:
            value = last + 1
        elif decrement and c_field == last ^ coding.D_BITS:
            value = last - 1
        elif not increment and not decrement and c_field == last:
            value = last
        else:
            value = last
            counts[EV_CM_FAIL] += 1

    value &= 0x3FFF
    if value != last:
        counts[EV_CM_CHANGE] += 1
    return value, acquired


def jc_recoverable(jc, last, acquired):
    """A JC3 target only where a corrupted CRC-8 still leaves Cm decodable."""
    jc1, jc2, jc3 = jc[0], jc[1], jc[2]
    c_field = (jc1 << 6) | (jc2 >> 2)
    increment = (jc2 >> 1) & 1
    decrement = jc2 & 1
    if not acquired or coding.crc8_jc(jc1, jc2) != jc3:
        return False
    if increment and not decrement:
        return c_field == last ^ coding.I_BITS
    if decrement and not increment:
        return c_field == last ^ coding.D_BITS
    if not increment and not decrement:
        return c_field == last
    return False


def map_client(words, counts):
    halves = []
    frames = []
    jc_candidates = []
    cm_next = 0
    cm = 0
    acquired = False
    jc_bytes = {}
    for word in words:
        row, column = divmod(word.position, WORDS_PER_ROW)
        if word.position == 0:
            cm = min(cm_next, GROUPS)
            jc_bytes = {}
            frames.append(FrameInfo(word.merge, cm))

        if column == 0:
            if row <= 2:
                jc_bytes[row] = (word.data[15], word.data[14])
            if row == 2 and len(jc_bytes) == 3:
                jc = [jc_bytes[0][0], jc_bytes[1][0], jc_bytes[2][0],
                      jc_bytes[0][1], jc_bytes[1][1], jc_bytes[2][1]]
                recoverable = jc_recoverable(jc, cm_next, acquired)
                cm_next, acquired = decode_jc(jc, cm_next, acquired, counts)
                frames[-1].cm_next = cm_next
                frames[-1].jc = jc
                if recoverable:
                    jc_candidates.append(Candidate(CLASS_JC, word.merge + JC_DECISION_DELAY,
                                                   word.merge, 120, word.frame, word.frame))
            continue

        for lane in (0, 1):
            if column == WORDS_PER_ROW - 1 and lane == 1:
                continue
            half_index = row * HALVES_PER_ROW + 2 * (column - 1) + lane
            group = half_index // HALVES_PER_GROUP + 1
            if (group * cm) % GROUPS < cm:
                halves.append(Half(word.merge, lane, word.frame, word.data[8 * lane:8 * lane + 8]))

    counts[EV_CLIENT_WORD] += len(halves) // 2
    return halves, frames, jc_candidates


# ----------------------------------------------------------------------------
# Block lock
# ----------------------------------------------------------------------------

class BitStream:
    def __init__(self, halves):
        self.word_count = len(halves) // 2
        self.data = b"".join(half.data for half in halves[:2 * self.word_count])
        self.length = 8 * len(self.data)
        self.ready = [halves[2 * index + 1].merge for index in range(self.word_count)]

    def take(self, start, width):
        first = start >> 3
        last = (start + width + 7) >> 3
        value = int.from_bytes(self.data[first:last], "big")
        return (value >> (8 * last - start - width)) & ((1 << width) - 1)

    def arrival(self, bit):
        return self.ready[bit // 128]


def lock_step(locked, header_count, invalid_count, valid):
    header_count += 1
    invalid_count += not valid
    slip = False
    if valid:
        if not locked and header_count == LOCK_GOOD_HEADERS:
            locked = True
            header_count = 0
            invalid_count = 0
        elif header_count == LOCK_WINDOW:
            header_count = 0
            invalid_count = 0
    elif invalid_count == LOCK_INVALID_LIMIT or not locked:
        locked = False
        slip = True
        header_count = 0
        invalid_count = 0
    elif header_count == LOCK_WINDOW:
        header_count = 0
        invalid_count = 0
    return locked, header_count, invalid_count, slip


def block_lock(stream, counts):
    blocks = []
    position = 0
    locked = False
    period = 0
    header_count = 0
    invalid_count = 0
    while position + 66 <= stream.length:
        bits = stream.take(position, 66)
        valid = coding.header_valid(bits)
        if locked and not valid:
            counts[EV_SH_ERROR] += 1

        was_locked = locked
        locked, header_count, invalid_count, slip = lock_step(locked, header_count, invalid_count, valid)
        if locked and not was_locked:
            period += 1
            counts[EV_LOCK_GAINED] += 1
        if was_locked and not locked:
            counts[EV_LOCK_LOST] += 1

        # Passed on while locked after its own header
        if locked:
            blocks.append(Block(position, bits, period, stream.arrival(position + 65)))
        position += 67 if slip else 66
    return blocks


# ----------------------------------------------------------------------------
# Descrambler, decoder and FCS check
# ----------------------------------------------------------------------------

def classify(header, octets):
    if header == coding.HEADER_DATA:
        return "D"
    if header != coding.HEADER_CONTROL:
        return "bad_header"
    block_type = octets[0]
    if block_type == coding.TYPE_IDLE:
        return "I" if not any(octets[1:]) else "C"
    if block_type == coding.TYPE_ORDERED_SET:
        return "C"
    if block_type == coding.TYPE_START:
        return "S"
    if block_type in coding.TERMINATE_BYTES:
        return "T"
    return "bad_type"


def decode(blocks, counts, record=None):
    candidates = []
    state = 0
    period = 0
    seed = 0
    in_frame = False
    frame_bytes = bytearray()
    previous = None
    pending_idle = None
    sequence = 0

    for block in blocks:
        if block.period != period:
            period = block.period
            seed = DESCRAMBLER_SEED_BLOCKS
            in_frame = False
            previous = None
            pending_idle = None

        if coding.is_marker(block.bits):
            counts[EV_ALIGNMENT_MARKER] += 1
            if record is not None:
                record.append((block, "AM"))
            continue

        header = coding.block_header(block.bits)
        clear, state = coding.descramble(block.bits & coding.MASK64, state)
        if seed:
            seed -= 1
            if record is not None:
                record.append((block, "seed"))
            continue

        octets = coding.octets_from_payload(clear)
        kind = classify(header, octets)
        if record is not None:
            record.append((block, kind))

        # Injection candidates
        if pending_idle is not None:
            if kind != "S":
                sequence += 1
                candidates.append(Candidate(CLASS_SH, block.arrival + SH_DECISION_DELAY,
                                            0, 0, 0, sequence, pending_idle))
            pending_idle = None
        if kind == "I" and previous is not None and previous != "T":
            pending_idle = block
        if kind == "D" and previous == "S":
            sequence += 1
            candidates.append(Candidate(CLASS_FCS, block.arrival + FCS_DECISION_DELAY,
                                        0, 2, 0, sequence, block))

        # Frame sequence
        if kind == "S":
            if in_frame:
                counts[EV_DECODE_ERROR] += 1
            in_frame = True
            frame_bytes = bytearray()
        elif kind == "D":
            if in_frame:
                frame_bytes += octets
            else:
                counts[EV_DECODE_ERROR] += 1
        elif kind == "T":
            if in_frame:
                frame_bytes += octets[1:1 + coding.TERMINATE_BYTES[octets[0]]]
                if coding.fcs_good(frame_bytes):
                    counts[EV_FRAME_GOOD] += 1
                else:
                    counts[EV_FCS_ERROR] += 1
                in_frame = False
            else:
                counts[EV_DECODE_ERROR] += 1
        elif kind == "bad_header":
            in_frame = False
        else:
            if kind == "bad_type" or in_frame:
                counts[EV_DECODE_ERROR] += 1
            in_frame = False
        previous = kind
    return candidates


# ----------------------------------------------------------------------------
# Injector
# ----------------------------------------------------------------------------

def resolve_target(candidate, halves):
    if candidate.kind == CLASS_JC:
        return
    bit = candidate.block.start + candidate.target_bit
    half = halves[bit // 64]
    candidate.target_merge = half.merge
    candidate.target_bit = 64 * half.lane + bit % 64
    candidate.frame = half.frame


# The fetch after the fetch of end_entry fetches the start entry when
# end_enable is set. Every other fetch takes the next entry, modulo 256.
def next_schedule_index(index, schedule_start, schedule_end):
    if schedule_end & END_ENABLE and index == schedule_end & END_ENTRY_MASK:
        return schedule_start % SCHEDULE_ENTRIES
    return (index + 1) % SCHEDULE_ENTRIES


def schedule_indices(schedule_start, schedule_end, count):
    indices = []
    index = schedule_start % SCHEDULE_ENTRIES
    for _ in range(count):
        indices.append(index)
        index = next_schedule_index(index, schedule_start, schedule_end)
    return indices


# Last cycle in which a target of `frame` still meets its own entry, or None
# while the slot is still open at the end of the stream
def slot_close(frame, frame_starts):
    closes = []
    if frame + 1 < len(frame_starts):
        closes.append(frame_starts[frame + 1] + SLOT_CLOSE_DELAY)
    if frame + 2 < len(frame_starts):
        closes.append(frame_starts[frame + 2] + ENTRY_LOAD_DELAY)
    return min(closes) if closes else None


def inject(candidates, schedule, schedule_start, enable, frame_count, counts, schedule_end=0, frame_starts=()):
    frames = max([frame_count] + [candidate.frame + 1 for candidate in candidates])
    indices = schedule_indices(schedule_start, schedule_end, frames)
    flips = {}
    eligible_seen = defaultdict(int)
    applied = set()
    applied_list = []
    ordered = sorted(candidates, key=lambda item: (item.decision, CLASS_ORDER[item.kind], item.sequence))
    for candidate in ordered:
        close = slot_close(candidate.frame, frame_starts)
        candidate.after_close = close is not None and candidate.decision > close
        candidate.eligible = (candidate.age <= MASK_DEADLINE and not candidate.after_close
                              and candidate.target_merge not in flips)
        if not candidate.eligible or not enable:
            continue
        entry = schedule[indices[candidate.frame]]
        enabled, select = entry_fields(entry, candidate.kind)
        key = (candidate.frame, candidate.kind)
        if candidate.kind == CLASS_JC:
            take = enabled and key not in applied
            bit = 127 - select
        else:
            take = enabled and eligible_seen[key] == select and key not in applied
            eligible_seen[key] += 1
            bit = candidate.target_bit
        if take:
            flips[candidate.target_merge] = bit
            applied.add(key)
            candidate.applied = True
            counts[INJECTED_EVENT[candidate.kind]] += 1
            applied_list.append(candidate)

    # One missed event per frame when its slot closes, which needs a next
    # frame start. An early close counts as any other.
    missed = []
    if enable:
        for frame in range(max(0, frame_count - 1)):
            entry = schedule[indices[frame]]
            kinds = [kind for kind in (CLASS_JC, CLASS_SH, CLASS_FCS)
                     if entry_fields(entry, kind)[0] and (frame, kind) not in applied]
            if kinds:
                counts[EV_INJECTION_MISSED] += 1
                missed.append((frame, kinds))
    return flips, applied_list, missed


# ----------------------------------------------------------------------------
# Counter and trigger selects
# ----------------------------------------------------------------------------

def counter_step(counts, select):
    return counts[select] if 0 < select < NUM_EVENTS else 0


# Event 18 counts up to 2 in a cycle, so the whole count is read, never bit 0.
def trigger_fires(counts, select):
    if select == EV_ANY_INJECTION:
        return any(counts[INJECTED_EVENT[kind]] for kind in CLASS_ORDER)
    return counter_step(counts, select) != 0


# Events 17 to 19 by cycle, each counted in the cycle after its flip-table write
def injection_events(applied):
    events = defaultdict(lambda: [0] * NUM_EVENTS)
    for candidate in applied:
        events[candidate.decision + 1][INJECTED_EVENT[candidate.kind]] += 1
    return events


# trig_out is high in the cycle after each cycle of its event. Only the
# injection events are timed, so the select must be 17, 18, 19 or 63.
def trigger_cycles(applied, select):
    if select not in (EV_ANY_INJECTION, *INJECTED_EVENT.values()):
        raise ValueError("select {} is not timed by the model".format(select))
    events = injection_events(applied)
    return sorted(cycle + 1 for cycle, counts in events.items() if trigger_fires(counts, select))


# ----------------------------------------------------------------------------
# Capture store
# ----------------------------------------------------------------------------

CAPTURE_ENTRIES = 1024
NO_POSITION = 1023


# Stepped once per core cycle with the word in the lane-merge register, the
# arm and the trigger as each reaches the store. A word is written in the
# cycle after its merge, and only if the store is armed in both cycles.
class CaptureStore:
    def __init__(self):
        self.entries = [None] * CAPTURE_ENTRIES
        self.post_count = 0
        self.armed = False
        self.triggered = False
        self.frozen = False
        self.trigger_entry = 0
        self.trigger_position = 0
        self.pointer = 0
        self.remaining = 0
        self.waiting = False
        self.staged = None

    def step(self, word=None, arm=False, trigger=False):
        written = self.staged if self.armed else None
        self.staged = word if self.armed else None

        # The word written in the arm cycle goes to the old capture's entry
        if written is not None:
            self.entries[self.pointer] = written
        if arm:
            self.armed = True
            self.triggered = False
            self.frozen = False
            self.waiting = False
            self.pointer = 0
            self.remaining = self.post_count
            return

        if written is None:
            self.waiting |= self.armed and not self.triggered and trigger
            return

        if not self.triggered and (trigger or self.waiting):
            self.triggered = True
            self.waiting = False
            self.trigger_entry = self.pointer
            self.trigger_position = NO_POSITION if written.position is None else written.position
            freeze = self.remaining == 0
        elif self.triggered:
            freeze = self.remaining == 1
            self.remaining -= 1
        else:
            freeze = False
        self.pointer = (self.pointer + 1) % CAPTURE_ENTRIES
        if freeze:
            self.armed = False
            self.frozen = True

    def status(self):
        return (self.frozen << 4) | (self.triggered << 3) | (self.armed << 2)

    def capture_register(self):
        return (self.post_count << 16) | self.armed

    def capture_position(self):
        return (self.triggered << 31) | (self.trigger_position << 16) | self.trigger_entry

    # None stands for SLVERR. Word 0 holds bytes 0 to 3.
    def read(self, entry, index):
        if not self.frozen:
            return None
        return int.from_bytes(self.entries[entry].data[4 * index:4 * index + 4], "big")


# ----------------------------------------------------------------------------
# Egress
# ----------------------------------------------------------------------------

def apply_flips(cycles, flips):
    egress = []
    for index, cycle in enumerate(cycles):
        lane0 = cycle.lane0
        lane1 = cycle.lane1
        bit = flips.get(index + MERGE_DELAY)
        if bit is not None:
            if bit < 64:
                lane0 ^= 1 << (63 - bit)
            else:
                lane1 ^= 1 << (127 - bit)
        egress.append(Cycle(lane0, lane1, cycle.valid0, cycle.frame0, cycle.valid1, cycle.frame1))
    return egress


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

def run(cycles, schedule=None, schedule_start=0, inject_enable=False, record=None, schedule_end=0):
    counts = [0] * NUM_EVENTS
    if schedule is None:
        schedule = [0] * SCHEDULE_ENTRIES

    words, frame_starts = lane_merge(cycles, counts)
    halves, frames, jc_candidates = map_client(words, counts)
    stream = BitStream(halves)
    blocks = block_lock(stream, counts)
    candidates = decode(blocks, counts, record)
    for candidate in candidates:
        resolve_target(candidate, halves)
    candidates = jc_candidates + candidates

    flips, applied, missed = inject(candidates, schedule, schedule_start, inject_enable,
                                    len(frame_starts), counts, schedule_end, frame_starts)
    egress = apply_flips(cycles, flips)

    # Frames in which block lock was gained
    lock_frames = []
    period = 0
    for block in blocks:
        if block.period != period:
            period = block.period
            lock_frames.append(halves[block.start // 64].frame)
    return Result(counts, egress, flips, candidates, frames, blocks, stream.length, applied, missed,
                  lock_frames)
