#!/usr/bin/env python3
# ============================================================================
# pin_plan.py    Outline, rows and pins of a routed DEF, as a pin plan DEF
# ============================================================================
#
# Usage: pin_plan.py ROUTED.def PLAN.def --source TEXT
#        pin_plan.py LAYOUT.def PLAN.def --compare
#
# The plan keeps the header (design, units, die area), the rows, the routing
# tracks and the PINS section of the routed DEF as they stand, and leaves out
# every cell, via, blockage, net and wire. It is the frozen start of a layout
# that keeps a released outline and pin plan. --source names the DEF that the
# plan was taken from, in the plan's first lines.
#
# With --compare, the plan is taken from LAYOUT.def and held to the committed
# PLAN.def line by line: die area, rows, tracks, and every pin with its
# shapes, place and order. It stands in for the sign-off's frozen check,
# which cannot read a start that holds no cell.
#
# The script fails on a DEF without a die area, rows or pins, and on a PINS
# count that differs from the pins read.

import argparse
import re
import sys

KEEP_LINES = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS")


def fail(message):
    sys.exit("pin_plan: " + message)


def pin_names(lines):
    return [line.split()[1] for line in lines if line.lstrip().startswith("- ")]


def compare(body, plan_path, layout_path):
    with open(plan_path) as plan:
        planned = [line for line in plan if not line.startswith("#")]
    report = []
    for kind in ("DIEAREA", "ROW", "TRACKS"):
        ours = [line for line in body if line.startswith(kind + " ")]
        theirs = [line for line in planned if line.startswith(kind + " ")]
        result = "pass" if ours == theirs else "MISSED"
        report.append("%-8s %6d of %6d lines equal  %s" % (kind, sum(a == b for a, b in zip(ours, theirs)), len(theirs), result))
    ours_pins = body[body.index(next(l for l in body if l.startswith("PINS "))):-1]
    theirs_pins = planned[planned.index(next(l for l in planned if l.startswith("PINS "))):-1]
    names, planned_names = pin_names(ours_pins), pin_names(theirs_pins)
    report.append("%-8s %6d of %6d pins, order %s  %s" % (
        "PINS", len(names), len(planned_names), "equal" if names == planned_names else "differs",
        "pass" if ours_pins == theirs_pins else "MISSED"))
    moved = []
    if ours_pins != theirs_pins:
        shapes = {}
        for side, lines in (("layout", ours_pins), ("plan", theirs_pins)):
            current = "PINS"
            for line in lines:
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                shapes.setdefault(current, {}).setdefault(side, []).append(line)
        moved = [name for name, sides in shapes.items() if sides.get("layout") != sides.get("plan")]
    print("Pin plan of %s against %s" % (layout_path, plan_path))
    print("\n".join(report))
    for name in moved[:10]:
        print("  differs: %s" % name)
    if body != planned:
        sys.exit("pin_plan: the layout's outline, rows or pins differ from the plan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("plan")
    parser.add_argument("--source", help="the DEF named in the plan's first lines")
    parser.add_argument("--compare", action="store_true", help="hold LAYOUT.def to the plan")
    args = parser.parse_args()
    if args.compare == bool(args.source):
        fail("give either --source or --compare")

    head, pins = [], []
    in_pins = False
    pins_declared = None
    with open(args.routed) as routed:
        for line in routed:
            word = line.split(None, 1)[0] if line.strip() else ""
            if in_pins:
                pins.append(line)
                if word == "END" and line.split()[1:2] == ["PINS"]:
                    in_pins = False
                continue
            if word == "PINS":
                match = re.match(r"PINS (\d+) ;", line.strip())
                if not match:
                    fail("unreadable PINS line: " + line.strip())
                pins_declared = int(match.group(1))
                pins.append(line)
                in_pins = True
            elif word in KEEP_LINES:
                head.append(line)

    rows = sum(1 for line in head if line.startswith("ROW "))
    if not any(line.startswith("DIEAREA ") for line in head):
        fail("no DIEAREA in " + args.routed)
    if rows == 0:
        fail("no ROW in " + args.routed)
    if pins_declared is None or in_pins:
        fail("no complete PINS section in " + args.routed)
    pin_count = sum(1 for line in pins if line.lstrip().startswith("- "))
    if pin_count != pins_declared:
        fail("PINS declares %d pins, %d read" % (pins_declared, pin_count))

    body = head + pins + ["END DESIGN\n"]
    if args.compare:
        compare(body, args.plan, args.routed)
        return

    with open(args.plan, "w") as plan:
        plan.write("# Generated by scripts/pin_plan.py from %s: outline, rows, tracks\n" % args.source)
        plan.write("# and pins only, no cell and no wire. Do not edit; run the script again.\n")
        plan.writelines(body)
    print("pin_plan: %d rows, %d pins from %s" % (rows, pin_count, args.source))


if __name__ == "__main__":
    main()
