#!/usr/bin/env python3
# ============================================================================
# change_list.py    Spare-gate change list of the Cm mend
# ============================================================================
#
# Usage: change_list.py [--chain-weight W] [--weak-reach NM] [--weak-penalty P]
#                       NETLIST.v LAYOUT.def LIB_DIR VARIANT OUT.tcl
#
# Reads a released layout's netlist and DEF, finds the nets that the mend
# of eco/rtl.patch joins, maps its gates onto the nearest free spares and
# writes the change list that eco/change.tcl applies. The netlists of 2.0
# and B differ, so the nets are found by their function, which is simulated
# from the cells' Liberty functions.

import collections
import glob
import gzip
import math
import random
import re
import sys

# ----------------------------------------------------------------------------
# Netlist and layout
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    sys.exit("change_list: " + message)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\").strip()] = (master, {pin: net.strip() for pin, net in pins.items()})
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def read_places(path):
    places = {}
    section = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def read_walls(def_path, lef_dir):
    """Macros as rectangles, those that abut merged: the new wiring keeps to
    M1 to M4, which the macros block, so it must go round them."""
    sizes = {}
    for path in glob.glob(lef_dir + "/*.lef"):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and (name.startswith(("fakeram", "fakeregfile"))):
                sizes[name] = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
    boxes = []
    section = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) in sizes:
                w, h = sizes[match.group(1)]
                x, y = int(match.group(2)), int(match.group(3))
                boxes.append([x, y, x + w, y + h])
    merged = True
    while merged:
        merged = False
        for a in boxes:
            for b in boxes:
                if a is not b and (a[0], a[2]) == (b[0], b[2]) and (a[3] == b[1] or b[3] == a[1]):
                    a[1], a[3] = min(a[1], b[1]), max(a[3], b[3])
                    boxes.remove(b)
                    merged = True
                    break
            if merged:
                break
    return [tuple(b) for b in boxes]


def detour(walls, p, q):
    """Length of wire from p to q on M1 to M4 beyond their Manhattan distance."""
    extra = 0
    for x1, y1, x2, y2 in walls:
        if min(p[0], q[0]) < x1 and max(p[0], q[0]) > x2 and y1 < p[1] < y2 and y1 < q[1] < y2:
            extra = max(extra, min(abs(p[1] - y2) + abs(q[1] - y2), abs(p[1] - y1) + abs(q[1] - y1))
                        - abs(p[1] - q[1]))
        if min(p[1], q[1]) < y1 and max(p[1], q[1]) > y2 and x1 < p[0] < x2 and x1 < q[0] < x2:
            extra = max(extra, min(abs(p[0] - x2) + abs(q[0] - x2), abs(p[0] - x1) + abs(q[0] - x1))
                        - abs(p[0] - q[0]))
    return extra


def read_functions(lib_dir):
    functions = {}
    for path in glob.glob(lib_dir + "/asap7sc7p5t_*_SS_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell:
                    functions[(cell, pin)] = match.group(1)
    return functions


# ----------------------------------------------------------------------------
# Simulation by bit vectors, one bit a sample
# ----------------------------------------------------------------------------

SAMPLES = 4096
# Clusters offered to each layout, nearest first: the counts whose change
# list met the changed registers' timing at 909 ps with room at the change
# stage (10 to 12 were tried on each layout).
CLUSTERS = {"base": 10, "b": 11}
# Weight of the longest chain of wire against the nets' weighted lengths
# Options of the annealing, which 2.3's lists were written without (0):
# --chain-weight W counts the longest chain of wire from a register through
# the spares to a register W times against the nets' weighted lengths, and
# --weak-penalty P makes each nanometre of a register output's half
# perimeter past --weak-reach R cost P more.
CHAIN_WEIGHT = 0
WEAK_REACH = 40000
WEAK_PENALTY = 0
# --detour 1 adds to each distance the way round the macros, which block M1
# to M4; --detour 2 also offers only clusters that need no such way round
DETOUR = 0
# --buffer-reach NM puts a spare BUFx4 on each run longer than NM (0: none)
BUFFER_REACH = 0
# --reach-penalty P makes each nanometre of a net past its driver's reach
# (DRIVER_REACH by strength) cost P more
REACH_PENALTY = 0
DRIVER_KIND = {"INV": "x2", "XOR2": "x2", "BUF": "x4"}
DRIVER_REACH = {"x1": 45000, "x2": 65000, "x4": 120000}
# --temperature T starts the annealing at T (cost units: nanometres times
# the nets' weights); 2.3's lists were written at 200
START_TEMPERATURE = 200.0
# --no-copies 1 feeds the acc multiplexers from cm_current's outputs, with
# no XOR2 copy (one in each cluster only)
NO_COPIES = 0
# --clusters N offers the N nearest clusters in place of CLUSTERS (0: CLUSTERS)
CLUSTER_COUNT = 0
MASK = (1 << SAMPLES) - 1


class Simulator:
    def __init__(self, cells, drivers, functions):
        self.cells, self.drivers, self.functions = cells, drivers, functions
        self.values = {}
        self.compiled = {}

    def set(self, net, vector):
        self.values[net] = vector

    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if depth > 60 or net not in self.drivers:
            raise KeyError(net)
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if master.startswith(("SDF", "DFF", "ICG", "fake")):
            raise KeyError(net)
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                fail("no function of %s/%s" % key)
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(expression, key[0], "eval")
        inputs = {p: self.value(n, depth + 1) for p, n in pins.items() if p not in OUTPUT_PINS}
        self.values[net] = eval(self.compiled[key], {}, inputs) & MASK
        return self.values[net]


# ----------------------------------------------------------------------------
# Nets of the mend
# ----------------------------------------------------------------------------

def flop(cells, pattern):
    found = [name for name in cells if re.fullmatch(pattern, name) and cells[name][0].startswith("SDF")]
    if len(found) != 1:
        fail("%d flops match %s" % (len(found), pattern))
    return found[0]


def main():
    global CHAIN_WEIGHT, WEAK_REACH, WEAK_PENALTY, DETOUR, BUFFER_REACH, CLUSTER_COUNT, REACH_PENALTY, NO_COPIES, START_TEMPERATURE
    args = sys.argv[1:]
    options = {"--chain-weight": 0, "--weak-reach": WEAK_REACH, "--weak-penalty": 0, "--detour": 0, "--buffer-reach": 0, "--clusters": 0, "--reach-penalty": 0, "--no-copies": 0, "--temperature": 200}
    while args and args[0] in options:
        if len(args) < 2:
            fail("option %s needs a value" % args[0])
        options[args[0]] = int(args[1])
        args = args[2:]
    if len(args) != 5:
        fail("usage: change_list.py [--chain-weight W] [--weak-reach NM] [--weak-penalty P] "
             "NETLIST.v LAYOUT.def LIB_DIR VARIANT OUT.tcl")
    CHAIN_WEIGHT = options["--chain-weight"]
    WEAK_REACH = options["--weak-reach"]
    WEAK_PENALTY = options["--weak-penalty"]
    DETOUR = options["--detour"]
    BUFFER_REACH = options["--buffer-reach"]
    CLUSTER_COUNT = options["--clusters"]
    REACH_PENALTY = options["--reach-penalty"]
    NO_COPIES = options["--no-copies"]
    START_TEMPERATURE = float(options["--temperature"])
    netlist, def_path, lib_dir, variant, out_path = args
    cells, drivers, loads = read_netlist(netlist)
    places = read_places(def_path)
    walls = read_walls(def_path, lib_dir + "/../../lef") if DETOUR else []
    functions = read_functions(lib_dir)

    def qn(pattern):
        return cells[flop(cells, pattern)][1]["QN"]

    def d_net(pattern):
        return cells[flop(cells, pattern)][1]["D"]

    sources = {}
    for bit in range(14):
        sources["cm_n%d" % bit] = qn(r"u_gmp_overhead\.cm_next\[%d\]\$.*" % bit)
        sources["cm_d%d" % bit] = d_net(r"u_gmp_overhead\.cm_next\[%d\]\$.*" % bit)
        sources["frame_cm_n%d" % bit] = qn(r"u_gmp_positions\.cm_current\[%d\]\$.*" % bit)
    for bit in range(8):
        sources["word_n%d" % bit] = qn(r"u_ingress\.m_word\[%d\]\$.*" % bit)
    for bit in range(2):
        sources["row_n%d" % bit] = qn(r"u_ingress\.m_row\[%d\]\$.*" % bit)
    sources["valid_n"] = qn(r"u_ingress\.m_valid\$.*")
    sources["frame_n"] = qn(r"u_ingress\.m_in_frame\$.*")
    reset_n = qn(r"u_core_reset_sync\.second_stage\$.*")
    register_n = [qn(r"u_core_registers\.register_q\[%d\]\$.*" % bit) for bit in range(5)]

    # Random register states, half of them with a frame start: the frame
    # start and reset functions of every select net are told apart there.
    simulator = Simulator(cells, drivers, functions)
    rng = random.Random(1)
    leaves = [sources[k] for k in sources if not k.startswith("cm_d")] + [reset_n] + register_n
    start_samples = rng.getrandbits(SAMPLES)
    for net in leaves:
        simulator.set(net, rng.getrandbits(SAMPLES))
    # A frame start needs valid, in frame, word 0 and row 0 (QN low or high)
    for key, level in [("valid_n", 0), ("frame_n", 0)] + [("word_n%d" % b, 1) for b in range(8)] + \
                      [("row_n0", 1), ("row_n1", 1)]:
        vector = simulator.values[sources[key]]
        simulator.set(sources[key], (vector | start_samples) if level else (vector & ~start_samples & MASK))
    value = {key: simulator.values[sources[key]] for key in sources if not key.startswith("cm_d")}
    frame_start = (~value["valid_n"] & ~value["frame_n"] & value["row_n0"] & value["row_n1"]) & MASK
    for bit in range(8):
        frame_start &= value["word_n%d" % bit]
    reset = simulator.values[reset_n] ^ MASK
    if reset == MASK or reset == 0:
        fail("reset has one value in every sample")
    known = {
        "start":           frame_start,
        "start_run":       frame_start & ~reset & MASK,
        "start_or_reset":  frame_start | reset,
        "run":             ~(frame_start | reset) & MASK,
        "start_run_n":     ~(frame_start & ~reset) & MASK,
        "reset":           reset,
    }
    row0 = value["row_n0"] & value["row_n1"]
    valid_frame = ~value["valid_n"] & ~value["frame_n"] & MASK
    word74_zero = value["word_n4"] & value["word_n5"] & value["word_n6"] & value["word_n7"]
    parts = {"row0": row0, "valid_frame_n": ~valid_frame & MASK, "word74_zero": word74_zero}
    # PARAM is register code 2 of the read-back decode (core_registers).
    register_values = [simulator.values[net] ^ MASK for net in register_n]
    param_selected = ~register_values[0] & register_values[1] & ~register_values[2] & \
        ~register_values[3] & ~register_values[4] & MASK
    parts["param_selected"] = param_selected
    parts["param_selected_n"] = ~param_selected & MASK

    def function_of(net):
        try:
            vector = simulator.value(net)
        except KeyError:
            return None
        for name, known_vector in known.items():
            if vector == known_vector:
                return name
        return None

    # ------------------------------------------------------------------------
    # Changed registers and their pins
    # ------------------------------------------------------------------------

    moved = []        # (cell, pin, signal)

    def d_gate(register):
        net = cells[register][1]["D"]
        name, pin = drivers[net]
        master = cells[name][0]
        if master.startswith("INV") or master.startswith("BUF"):
            name, pin = drivers[cells[name][1]["A"]]
        return name

    # cm_current loads cm_next_d. A pin that reads cm_next's QN takes the
    # complement of cm_next_d from a spare inverter; pins behind an inverter
    # of that QN take cm_next's D net itself.
    inverted_bits = []
    for bit in range(14):
        register = flop(cells, r"u_gmp_positions\.cm_current\[%d\]\$.*" % bit)
        gate = d_gate(register)
        source = sources["cm_n%d" % bit]
        hits = 0
        for pin, net in sorted(cells[gate][1].items()):
            if pin in OUTPUT_PINS:
                continue
            if net == source:
                moved.append((gate, pin, "cm_d_n%d" % bit))
                inverted_bits.append(bit)
                hits += 1
            elif net in drivers and cells[drivers[net][0]][0].startswith("INV") and \
                    cells[drivers[net][0]][1]["A"] == source:
                moved.append((gate, pin, "cm_d%d" % bit))
                hits += 1
        if hits == 0:
            fail("cm_current[%d]: %s does not read cm_next" % (bit, gate))

    # cm_frame and cm_offset load during row 0: each select pin moves to the
    # same function of the window.
    window_signal = {"start": "window", "start_run": "window_run", "start_or_reset": "window_or_reset",
                     "run": "window_idle", "start_run_n": "window_run_n"}
    used_window = set()
    for pattern in [r"u_gmp_positions\.cm_frame\[%d\]\$.*" % b for b in range(8)] + \
                   [r"u_gmp_positions\.cm_offset\[%d\]\$.*" % b for b in range(9)]:
        register = flop(cells, pattern)
        gate = d_gate(register)
        selects = 0
        for pin, net in sorted(cells[gate][1].items()):
            if pin in OUTPUT_PINS:
                continue
            function = function_of(net)
            if function in window_signal:
                moved.append((gate, pin, window_signal[function]))
                used_window.add(window_signal[function])
                selects += 1
        if selects == 0:
            fail("%s: no select pin found on %s" % (register, gate))

    # Nets of the frame start and reset that the window is built from: the
    # select nets of cm_current's gates and the inverters beside them
    candidates = set()
    for bit in range(14):
        gate_name = d_gate(flop(cells, r"u_gmp_positions\.cm_current\[%d\]\$.*" % bit))
        for pin, net in cells[gate_name][1].items():
            if pin in OUTPUT_PINS:
                continue
            candidates.add(net)
            for _ in range(2):
                for known_net in list(candidates):
                    if known_net in drivers:
                        name, _ = drivers[known_net]
                        if not cells[name][0].startswith(("SDF", "DFF")):
                            candidates.update(n for p, n in cells[name][1].items() if p not in OUTPUT_PINS)
    existing = {}
    for net in sorted(candidates):
        function = function_of(net)
        if function in ("run", "start_run", "reset") and function not in existing:
            existing[function] = net
    for function in ("run", "start_run", "reset"):
        if function not in existing:
            fail("no net of function %s" % function)
        sources[function] = existing[function]

    # Parts of the frame start's decode that the first group shares
    shared = {}
    for net in sorted(drivers):
        if net.startswith("1'"):
            continue
        try:
            vector = simulator.value(net)
        except KeyError:
            continue
        for part, part_vector in parts.items():
            if vector == part_vector and part not in shared:
                shared[part] = net
    for part in ("row0", "valid_frame_n"):
        if part not in shared:
            fail("no net of the frame start's %s" % part)
    sources.update(shared)

    # PARAM's revision moves from 1 to 2: bit 16 of the read-back register
    # drops the PARAM term and bit 17 takes it. Both D pins are driven by
    # an inverter, whose input is the complement of the old D.
    for bit in (16, 17):
        register = flop(cells, r"u_core_registers\.simple_read_q\[%d\]\$.*" % bit)
        name, pin = drivers[cells[register][1]["D"]]
        if not cells[name][0].startswith("INV"):
            fail("simple_read_q[%d]: D is driven by %s, not an inverter" % (bit, cells[name][0]))
        sources["old_param%d_n" % bit] = cells[name][1]["A"]
        moved.append((register, "D", "new_param%d" % bit))

    # acc, group_data and both p_client bits take a multiplexer at D.
    mux_registers = [("acc%d" % b, r"u_gmp_positions\.acc\[%d\]\$.*" % b) for b in range(8)] + \
                    [("group_data", r"u_gmp_positions\.group_data\$.*"),
                     ("client0", r"u_gmp_positions\.p_client\[0\]\$.*"),
                     ("client1", r"u_gmp_positions\.p_client\[1\]\$.*")]
    for key, pattern in mux_registers:
        register = flop(cells, pattern)
        sources["old_" + key] = cells[register][1]["D"]
        moved.append((register, "D", "new_" + key))

    # ------------------------------------------------------------------------
    # Gates of the mend
    # ------------------------------------------------------------------------

    gates = []    # (name, kind, {pin: signal}, output signal, served registers)

    def gate(name, kind, inputs, output, serves):
        gates.append((name, kind, inputs, output, serves))

    two = lambda a, b: {"A": a, "B": b}
    aoi = lambda a1, a2, b: {"A1": a1, "A2": a2, "B": b}

    # First group, words 1 to 3 of row 0, with no reset. The reset comes
    # from its tree, row 0 and valid in frame from the frame start's decode,
    # whose last stages arrive too late.
    serves = "first_group"
    gate("word23_n", "NAND2", two("word_n2", "word_n3"), "word23_n", serves)
    gate("word01", "NAND2", two("word_n0", "word_n1"), "word01", serves)
    gate("word01_zero", "INV", {"A": "word01"}, "word01_zero", serves)
    if "word74_zero" not in shared:
        gate("word45_n", "NAND2", two("word_n4", "word_n5"), "word45_n", serves)
        gate("word67_n", "NAND2", two("word_n6", "word_n7"), "word67_n", serves)
        gate("word74_zero", "NOR2", two("word45_n", "word67_n"), "word74_zero", serves)
    gate("high_words_n", "NAND2", two("row0", "word74_zero"), "high_words_n", serves)
    gate("frame_words", "NOR2", two("word23_n", "valid_frame_n"), "frame_words", serves)
    gate("row_run", "NOR2", two("high_words_n", "reset"), "row_run", serves)
    gate("first_n", "NAND2", two("frame_words", "row_run"), "first_n", serves)
    gate("select_gate", "NOR2", two("first_n", "word01_zero"), "select_gate", serves)
    gate("select", "BUF", {"A": "select_gate"}, "select", serves)
    gate("select_n", "INV", {"A": "select"}, "select_n", serves)
    gate("select_even_n", "BUF", {"A": "select_n"}, "select_even_n", serves)
    gate("select_odd_n", "BUF", {"A": "select_n"}, "select_odd_n", serves)

    # Cm of at least 190
    serves = "reach"
    gate("high_a", "NAND2", two("frame_cm_n13", "frame_cm_n12"), "high_a", serves)
    gate("high_b", "NAND2", two("frame_cm_n11", "frame_cm_n10"), "high_b", serves)
    gate("high_c", "NAND2", two("frame_cm_n9", "frame_cm_n8"), "high_c", serves)
    gate("ones_a", "NOR2", two("frame_cm_n5", "frame_cm_n4"), "ones_a", serves)
    gate("ones_b", "NOR2", two("frame_cm_n3", "frame_cm_n2"), "ones_b", serves)
    gate("ones_n", "NAND2", two("ones_a", "ones_b"), "ones_n", serves)
    gate("low_six", "OAI21", aoi("ones_n", "frame_cm_n1", "frame_cm_n6"), "low_six", serves)
    gate("cm7", "INV", {"A": "frame_cm_n7"}, "cm7", serves)
    gate("high_ab_n", "NOR2", two("high_a", "high_b"), "high_ab_n", serves)
    gate("low_c_n", "AOI21", aoi("low_six", "cm7", "high_c"), "low_c_n", serves)
    gate("reach", "NAND2", two("high_ab_n", "low_c_n"), "reach", serves)
    gate("reach_n", "INV", {"A": "reach"}, "reach_n", serves)
    gate("keep_even_gate", "NAND2", two("select", "reach_n"), "keep_even_gate", "acc_keep")
    gate("keep_even_n", "BUF", {"A": "keep_even_gate"}, "keep_even_n", "acc_keep")
    gate("keep_odd_gate", "NAND2", two("select", "reach_n"), "keep_odd_gate", "acc_keep")
    gate("keep_odd_n", "BUF", {"A": "keep_odd_gate"}, "keep_odd_n", "acc_keep")
    gate("set_data_n", "NAND2", two("select", "reach"), "set_data_n", "data_keep")

    # Bits 1 to 7 of cm_current feed the compare and a multiplexer, so the
    # multiplexer takes a copy from an XOR2 whose other input stays on its
    # tie, and the register's output drives one spare input only.
    def tap(bit):
        if bit == 0 or NO_COPIES:
            return "frame_cm_n%d" % bit
        gate("copy_cm%d" % bit, "XOR2", {"A": "frame_cm_n%d" % bit, "B": "tie"}, "frame_cm_copy%d" % bit,
             "acc%d" % bit)
        return "frame_cm_copy%d" % bit

    # acc: Cm below 190 in the first group, the old D otherwise. Even bits
    # use a NAND2 and an OAI21, odd bits a NOR2, an AOI21 and an inverter,
    # since a cluster holds one of each complex gate.
    for bit in range(8):
        serves = "acc%d" % bit
        if bit % 2 == 0:
            gate("hold_acc%d" % bit, "NAND2", two("select_even_n", "old_acc%d" % bit), "hold_acc%d" % bit, serves)
            gate("mux_acc%d" % bit, "OAI21", aoi(tap(bit), "keep_even_n", "hold_acc%d" % bit),
                 "new_acc%d" % bit, serves)
        else:
            gate("take_acc%d" % bit, "NOR2", two(tap(bit), "keep_odd_n"), "take_acc%d" % bit, serves)
            gate("mux_acc%d" % bit, "AOI21", aoi("select_odd_n", "old_acc%d" % bit, "take_acc%d" % bit),
                 "new_acc%d_n" % bit, serves)
            gate("out_acc%d" % bit, "INV", {"A": "new_acc%d_n" % bit}, "new_acc%d" % bit, serves)

    # group_data and p_client: Cm of at least 190 at the first boundary
    for key in ("group_data", "client0", "client1"):
        gate("hold_" + key, "NAND2", two("select_even_n" if key == "group_data" else "select_odd_n", "old_" + key),
             "hold_" + key, key)
        gate("mux_" + key, "NAND2", two("set_data_n", "hold_" + key), "new_" + key, key)

    # PARAM revision 2
    serves = "param"
    if "param_selected" not in shared:
        if "param_selected_n" in shared:
            gate("param_selected", "INV", {"A": "param_selected_n"}, "param_selected", serves)
        else:
            fail("no net of the read-back decode of PARAM")
    if "param_selected_n" not in shared:
        gate("param_selected_n", "INV", {"A": "param_selected"}, "param_selected_n", serves)
    gate("param16", "NOR2", two("old_param16_n", "param_selected"), "new_param16", serves)
    gate("param17", "NAND2", two("old_param17_n", "param_selected_n"), "new_param17", serves)

    # cm_current: the complement of cm_next_d
    for bit in inverted_bits:
        gate("cm_d_n%d" % bit, "INV", {"A": "cm_d%d" % bit}, "cm_d_n%d" % bit, "cm_current%d" % bit)

    # Window of row 0, and its functions with the reset
    serves = "cm_frame"
    gate("row0_n", "INV", {"A": "row0"}, "row0_n", serves)
    gate("window", "NOR2", two("frame_n", "row0_n"), "window", serves)
    gate("window_n", "INV", {"A": "window"}, "window_n", serves)
    gate("window_run", "NOR2", two("window_n", "reset"), "window_run", serves)
    gate("window_idle", "NOR2", two("reset", "window"), "window_idle", serves)
    gate("window_or_reset", "INV", {"A": "window_idle"}, "window_or_reset", serves)
    gate("window_run_n", "INV", {"A": "window_run"}, "window_run_n", serves)
    produced = {g[3] for g in gates}
    for signal in used_window:
        if signal not in produced:
            fail("window signal %s is not built" % signal)
    unused = [g for g in gates if g[3].startswith("window") and g[3] not in used_window
              and not any(g[3] in g2[2].values() for g2 in gates)]
    for g in unused:
        gates.remove(g)

    # ------------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------------

    kinds = {"INV": ["INVx2"], "BUF": ["BUFx4"], "XOR2": ["XOR2x2"], "NAND2": ["NAND2x1", "OAI21x1"], "NOR2": ["NOR2x1", "AOI21x1"],
             "OAI21": ["OAI21x1"], "AOI21": ["AOI21x1"]}
    spares = {}
    for name, (master, pins) in cells.items():
        match = re.fullmatch(r"spare_(\d+)_(\d+)_(\d+)", name)
        if match and name in places:
            spares[name] = (master.split("_ASAP7")[0], places[name], "%s_%s" % match.groups()[:2])

    # Each gate is aimed at the mean of the cells that it joins: the drivers
    # of its sources, the cells whose pins take its output, and the gates
    # beside it, whose aims are found by a few rounds of averaging.
    fixed = {}
    for name, kind, inputs, output, serves in gates:
        points = []
        for signal in inputs.values():
            net = sources.get(signal)
            if net and net in drivers and drivers[net][0] in places:
                points.append(places[drivers[net][0]])
        for cell, pin, signal in moved:
            if signal == output and cell in places:
                points.append(places[cell])
        fixed[name] = points
    neighbours = collections.defaultdict(set)
    by_output = {g[3]: g[0] for g in gates}
    for name, kind, inputs, output, serves in gates:
        for signal in inputs.values():
            if signal in by_output:
                neighbours[name].add(by_output[signal])
                neighbours[by_output[signal]].add(name)
    aims = {}
    for name in fixed:
        points = fixed[name]
        aims[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else None
    for _ in range(20):
        for name in fixed:
            points = list(fixed[name]) + [aims[n] for n in neighbours[name] if aims[n]]
            if points:
                aims[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    # Only the clusters nearest to the registers are offered, so that no
    # chain strays across the core.
    centre_points = [p for g in gates if g[4] != "param" for p in fixed[g[0]]]
    centre = (sum(p[0] for p in centre_points) / len(centre_points),
              sum(p[1] for p in centre_points) / len(centre_points))
    cluster_place = {}
    for spare, (master, point, cluster) in spares.items():
        cluster_place.setdefault(cluster, point)
    nearest = sorted(cluster_place, key=lambda c: (abs(cluster_place[c][0] - centre[0]) +
                                                   abs(cluster_place[c][1] - centre[1]) +
                                                   detour(walls, centre, cluster_place[c]), c))
    if DETOUR > 1:
        # only clusters that the registers reach without going round a macro
        nearest = [c for c in nearest if not detour(walls, centre, cluster_place[c])]
    offered = set(nearest[:CLUSTER_COUNT or CLUSTERS[variant]])

    # A gate takes the free spare nearest to the mean of its points, a spare
    # of its own kind before one that stands in for it.
    def place_nearest(name, kind, points, free):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        best = None
        for spare, (master, (sx, sy), cluster) in sorted(free.items()):
            if master in kinds[kind]:
                cost = abs(sx - x) + abs(sy - y) + (0 if master == kinds[kind][0] else 1)
                if best is None or cost < best[0]:
                    best = (cost, spare)
        if best is None:
            fail("no free spare for %s (%s)" % (name, kind))
        placed[name] = (best[1], (x, y))
        del free[best[1]]

    # Gates choose in the order of the list above, on the critical chains
    # first, and each aims at its fixed cells and the gates placed so far.
    placed = {}
    free = {spare: value for spare, value in spares.items() if value[2] in offered}
    # PARAM's gates have time to spare and are placed last, nearest to the
    # read-back register in any cluster, from the spares that the mend of Cm
    # leaves free.
    order = [g for g in gates if g[4] != "param"]
    order = sorted(order, key=lambda g: 2 if g[4].startswith(("cm_frame", "cm_current")) else
                   1 if g[4] in ("first_group", "reach") else 0)
    for name, kind, inputs, output, serves in order:
        points = list(fixed[name])
        for other in neighbours[name]:
            if other in placed:
                points.append(spares[placed[other][0]][1])
        if not points:
            points = [aims[name]] if aims[name] else []
        if not points:
            fail("gate %s has no aim" % name)
        place_nearest(name, kind, points, free)

    # Local search: a gate moves to a free spare or swaps with a gate of the
    # same master where that shortens the nets it joins, counted as half
    # perimeters, those of the critical chains eight times.
    position = {name: spares[spare][1] for name, (spare, _) in placed.items()}
    signal_pins = collections.defaultdict(list)
    for name, kind, inputs, output, serves in gates:
        for signal in list(inputs.values()) + [output]:
            if signal != "tie" and name in placed:
                signal_pins[signal].append(name)
    fixed_points = collections.defaultdict(list)
    for signal in signal_pins:
        net = sources.get(signal)
        if net and net in drivers and drivers[net][0] in places:
            fixed_points[signal].append(places[drivers[net][0]])
    for cell, pin, signal in moved:
        if cell in places:
            fixed_points[signal].append(places[cell])
    critical = {g[3] for g in gates if not g[4].startswith(("cm_frame", "cm_current"))}
    # Register outputs are weak drivers with loads of their own already, so
    # the gates that they feed are kept close to them.
    weak = {signal for signal in signal_pins if signal in sources and sources[signal] in drivers
            and cells[drivers[sources[signal]][0]][0].startswith("SDF")}

    # So are the multiplexers, on the old D nets that arrive late through
    # the accumulator and on the selects that reach them.
    late = {signal for signal in signal_pins if signal.startswith(("old_", "hold_", "new_", "keep_", "set_data"))}

    producer = {g[3]: g[0] for g in gates}

    def signal_origin(signal, points):
        if signal in producer and producer[signal] in position:
            return position[producer[signal]]
        return fixed_points[signal][0] if fixed_points[signal] else points[0]

    def net_cost(signal):
        points = fixed_points[signal] + [position[name] for name in signal_pins[signal]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        weight = 30 if signal in weak or signal in late else 8 if signal in critical else 1
        length = max(xs) - min(xs) + max(ys) - min(ys)
        if walls:
            origin = signal_origin(signal, points)
            length += sum(detour(walls, origin, point) for point in points)
        # A register's output past WEAK_REACH misses the slew limit on M1 to M4
        over = max(0, length - WEAK_REACH) if signal in weak else 0
        cost = weight * length + WEAK_PENALTY * over
        if REACH_PENALTY:
            # each driver's reach before the slew limit, by its strength
            if signal in weak:
                reach = DRIVER_REACH["x1"]
            elif signal in producer:
                reach = DRIVER_REACH[DRIVER_KIND.get(gate_kind[producer[signal]], "x1")]
            else:
                reach = None
            if reach is not None:
                cost += REACH_PENALTY * max(0, length - reach)
        return cost

    gate_signals = {g[0]: (set(g[2].values()) | {g[3]}) - {"tie"} for g in gates if g[0] in placed}
    gate_kind = {g[0]: g[1] for g in gates}

    # The longest chain of wire from a register through the spares to a
    # register: the sum of the distances from each cell to the next, over
    # the new gates in the order of their signals. The new wiring keeps to
    # M1 to M4, where a long chain costs more than its nets' lengths say.
    chain_order = []
    chain_inputs = {}
    done = set()
    pending = [g for g in gates if g[0] in placed]
    while pending:
        ready = [g for g in pending if all(sig not in by_output or by_output[sig] in done
                                           or by_output[sig] not in placed for sig in g[2].values())]
        if not ready:
            fail("the new gates form a loop")
        for g in ready:
            chain_order.append(g[0])
            sources_of = []
            for sig in g[2].values():
                if sig == "tie":
                    continue
                if sig in by_output and by_output[sig] in placed:
                    sources_of.append(("gate", by_output[sig]))
                else:
                    net = sources.get(sig)
                    if net and net in drivers and drivers[net][0] in places:
                        sources_of.append(("fixed", places[drivers[net][0]]))
            chain_inputs[g[0]] = sources_of
            done.add(g[0])
        pending = [g for g in pending if g[0] not in done]
    chain_ends = collections.defaultdict(list)
    for cell, pin, signal in moved:
        if signal in by_output and by_output[signal] in placed and cell in places:
            chain_ends[by_output[signal]].append(places[cell])

    def longest_chain():
        arrival = {}
        worst = 0
        for name in chain_order:
            here = position[name]
            best = 0
            for kind, source in chain_inputs[name]:
                if kind == "gate":
                    there = position[source]
                    best = max(best, arrival[source] + abs(there[0] - here[0]) + abs(there[1] - here[1])
                               + detour(walls, there, here))
                else:
                    best = max(best, abs(source[0] - here[0]) + abs(source[1] - here[1]) + detour(walls, source, here))
            arrival[name] = best
            for end in chain_ends[name]:
                worst = max(worst, best + abs(end[0] - here[0]) + abs(end[1] - here[1]) + detour(walls, here, end))
        return worst

    def local_cost(names):
        signals = set()
        for name in names:
            signals |= gate_signals[name]
        return sum(net_cost(signal) for signal in signals)

    # Annealing over moves to a free spare and swaps of two gates, from the
    # greedy start, with a fixed seed so that the list repeats.
    annealer = random.Random(7)
    names = sorted(placed)
    chain = longest_chain()
    total = sum(net_cost(signal) for signal in signal_pins) + CHAIN_WEIGHT * chain
    best_total = total
    best_placed = dict(placed)
    best_chain = chain
    start_chain = chain
    steps = 200000
    for step in range(steps):
        temperature = START_TEMPERATURE * (1 - step / steps) + 0.5
        name = annealer.choice(names)
        spare = placed[name][0]
        if annealer.random() < 0.5:
            choices = [s for s in free if spares[s][0] in kinds[gate_kind[name]]]
            if not choices:
                continue
            choice = annealer.choice(sorted(choices))
            before = local_cost([name])
            old = position[name]
            position[name] = spares[choice][1]
            new_chain = longest_chain()
            delta = local_cost([name]) - before + CHAIN_WEIGHT * (new_chain - chain)
            if delta <= 0 or annealer.random() < math.exp(-delta / temperature):
                free[spare] = spares[spare]
                del free[choice]
                placed[name] = (choice, placed[name][1])
                total += delta
                chain = new_chain
            else:
                position[name] = old
        else:
            other = annealer.choice(names)
            if other == name or spares[placed[other][0]][0] not in kinds[gate_kind[name]] or \
                    spares[spare][0] not in kinds[gate_kind[other]]:
                continue
            before = local_cost([name, other])
            position[name], position[other] = position[other], position[name]
            new_chain = longest_chain()
            delta = local_cost([name, other]) - before + CHAIN_WEIGHT * (new_chain - chain)
            if delta <= 0 or annealer.random() < math.exp(-delta / temperature):
                placed[name], placed[other] = (placed[other][0], placed[name][1]), (spare, placed[other][1])
                total += delta
                chain = new_chain
            else:
                position[name], position[other] = position[other], position[name]
        if total < best_total - 1e-6:
            best_total = total
            best_placed = dict(placed)
            best_chain = chain
    placed = best_placed
    used = {spare for spare, _ in placed.values()}
    free = {spare: value for spare, value in spares.items() if spare not in used}

    # A spare BUFx4 on each long run: where a register's output reaches new
    # gates farther than BUFFER_REACH from the register, the free BUFx4
    # nearest to it takes those far loads, if it lies within half that reach.
    if BUFFER_REACH:
        position = {name: spares[spare][1] for name, (spare, _) in placed.items()}
        for signal in sorted(signal_pins):
            if fixed_points[signal] and signal in weak:
                origin = fixed_points[signal][0]
            else:
                continue
            far = [g for g in gates if g[0] in position and signal in g[2].values()
                   and abs(position[g[0]][0] - origin[0]) + abs(position[g[0]][1] - origin[1])
                   + detour(walls, origin, position[g[0]]) > BUFFER_REACH]
            if not far:
                continue
            buffers = sorted((abs(v[1][0] - origin[0]) + abs(v[1][1] - origin[1]) + detour(walls, origin, v[1]), k)
                             for k, v in free.items() if v[0] == "BUFx4")
            if not buffers or buffers[0][0] > BUFFER_REACH / 2:
                print("change_list: no free BUFx4 near the driver of %s" % signal)
                continue
            spare = buffers[0][1]
            name = "buffer_" + signal
            output = signal + "_far"
            for g in far:
                for pin, value in list(g[2].items()):
                    if value == signal:
                        g[2][pin] = output
            gates.append((name, "BUF", {"A": signal}, output, far[0][4]))
            placed[name] = (spare, spares[spare][1])
            del free[spare]
            print("change_list: %s drives %d far gates through %s" % (signal, len(far), spare))
    for name, kind, inputs, output, serves in gates:
        if name in placed:
            continue
        points = list(fixed[name]) or [centre]
        place_nearest(name, kind, points, free)

    # ------------------------------------------------------------------------
    # Change list
    # ------------------------------------------------------------------------

    pin_maps = {("NAND2", "OAI21x1"): {"A": ["A1", "A2"], "B": ["B"]},
                ("NOR2", "AOI21x1"): {"A": ["A1", "A2"], "B": ["B"]}}
    out = open(out_path, "w")
    out.write("# " + "=" * 76 + "\n")
    out.write("# change_list_%s.tcl    Spare gates of the Cm mend, %s\n" %
              (variant, "2.0" if variant == "base" else "B"))
    out.write("# " + "=" * 76 + "\n")
    out.write("# Written by eco/change_list.py from the released layout; do not edit.\n\n")
    out.write("set sources {\n")
    for key in sorted(sources):
        out.write("    %-14s {%s}\n" % (key, sources[key]))
    out.write("}\n\n")
    out.write("# Spare, master, pins with their signals, registers served, distance (um)\n")
    out.write("set cells {\n")
    units = 1000.0
    for name, kind, inputs, output, serves in gates:
        spare, (x, y) = placed[name]
        master = spares[spare][0]
        pins = {}
        for pin, signal in inputs.items():
            for target in pin_maps.get((kind, master), {pin: [pin]})[pin]:
                pins[target] = signal
        pins["Y"] = output
        sx, sy = spares[spare][1]
        distance = (abs(sx - x) + abs(sy - y)) / units
        pin_text = " ".join("%s %s" % (pin, signal) for pin, signal in pins.items())
        out.write("    %-16s %-20s {%s} %-14s %6.1f\n" % (spare, master + "_ASAP7_75t_L", pin_text, serves, distance))
    out.write("}\n\n")
    out.write("# Existing pins that move to a signal of the mend\n")
    out.write("set moved_pins {\n")
    for cell, pin, signal in moved:
        out.write("    {%s} %-3s %s\n" % (cell, pin, signal))
    out.write("}\n")
    out.close()
    clusters = sorted({spares[s][2] for s, _ in placed.values()})
    print("change_list: %d gates on %d clusters, %d pins moved, %d sources; longest chain %.1f um (greedy start %.1f)" %
          (len(gates), len(clusters), len(moved), len(sources), best_chain / units, start_chain / units))


if __name__ == "__main__":
    main()
