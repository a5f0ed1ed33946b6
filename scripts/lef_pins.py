#!/usr/bin/env python3
# ============================================================================
# lef_pins.py    Compares two abstracts' size, pins and pin shapes
# ============================================================================
#
# Usage: lef_pins.py BASE.lef CHANGED.lef
#
# A metal-only change keeps the block's outline and pins, so the size, the
# pin names, directions and shapes must be equal. Obstructions follow the
# wiring of the changed layers and are reported by layer, not judged.

import collections
import re
import sys


def fail(message):
    sys.exit("lef_pins: " + message)


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail("no MACRO in " + path)
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M))
    if not size or not pins:
        fail("no SIZE or no PIN in " + path)
    shapes = {}
    for pin, block in pins.items():
        shapes[pin] = sorted(line.strip() for line in block.splitlines() if line.strip())
    obstructions = collections.defaultdict(set)
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        elif "RECT" in line:
            obstructions[layer].add(line.strip())
    return name, size.group(1), shapes, obstructions


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_pins.py BASE.lef CHANGED.lef")
    base, changed = (read(path) for path in sys.argv[1:])
    problems = []
    if base[0] != changed[0]:
        problems.append("macro %s against %s" % (base[0], changed[0]))
    if base[1] != changed[1]:
        problems.append("size %s against %s" % (base[1], changed[1]))
    for pin in sorted(set(base[2]) | set(changed[2])):
        if base[2].get(pin) != changed[2].get(pin):
            problems.append("pin %s differs" % pin)
    print("lef_pins: %d pins of %s compared, size %s" % (len(base[2]), base[0], base[1]))
    for layer in sorted(set(base[3]) | set(changed[3])):
        old, new = base[3].get(layer, set()), changed[3].get(layer, set())
        if old != new:
            print("lef_pins: obstructions on %s: %d shapes gone, %d new" % (layer, len(old - new), len(new - old)))
    for problem in problems[:20]:
        print("lef_pins: " + problem)
    if problems:
        sys.exit("lef_pins: %d differences in size or pins" % len(problems))
    print("lef_pins: size and every pin unchanged")


if __name__ == "__main__":
    main()
