#!/usr/bin/env python3
# ============================================================================
# wire_layers.py    Signal wire length by layer, two DEFs side by side
# ============================================================================
#
# Usage: wire_layers.py BEFORE.def AFTER.def [--nets LIST]
#
# Sums the path segments of the NETS section by routing layer, in um, for
# every net or for the nets named one a line in LIST. Vias and patches add
# nothing. The script fails on a DEF without a NETS section or units.

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit("wire_layers: " + message)


def lengths(path, wanted):
    totals = {}
    units = None
    section = False
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            if words[:1] == ["NETS"]:
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not section:
                continue
            if words[:1] == ["-"]:
                current = words[1]
            if wanted is not None and current not in wanted:
                continue
            for statement in re.split(r"\+ ROUTED|\bNEW\b", line)[1:]:
                parts = statement.split()
                if not parts or "RECT" in parts:
                    continue
                layer = parts[0]
                points = POINT.findall(statement)
                x0 = y0 = None
                for x, y in points:
                    x = x0 if x == "*" else float(x)
                    y = y0 if y == "*" else float(y)
                    if x0 is not None:
                        totals[layer] = totals.get(layer, 0.0) + abs(x - x0) + abs(y - y0)
                    x0, y0 = x, y
    if units is None or not section:
        fail("no units or no NETS section in " + path)
    return {layer: value / units for layer, value in totals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets")
    args = parser.parse_args()
    wanted = None
    if args.nets:
        with open(args.nets) as listed:
            wanted = {line.strip().replace("[", "\\[").replace("]", "\\]") for line in listed if line.strip()}
    before = lengths(args.before, wanted)
    after = lengths(args.after, wanted)
    layers = sorted(set(before) | set(after), key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    print("%-6s %14s %14s %12s" % ("layer", "before (um)", "after (um)", "change (um)"))
    for layer in layers:
        b, a = before.get(layer, 0.0), after.get(layer, 0.0)
        print("%-6s %14.1f %14.1f %+12.1f" % (layer, b, a, a - b))
    b, a = sum(before.values()), sum(after.values())
    print("%-6s %14.1f %14.1f %+12.1f" % ("total", b, a, a - b))


if __name__ == "__main__":
    main()
