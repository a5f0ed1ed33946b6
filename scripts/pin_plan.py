#!/usr/bin/env python3
# ============================================================================
# pin_plan.py    Outline, macros and pins of a routed DEF, as a plan
# ============================================================================
#
# Usage: pin_plan.py ROUTED.def PLAN.def --source TEXT --lef MACRO.lef ...
#        pin_plan.py LAYOUT.def PLAN.def --compare
#
# The plan keeps the header (design, units, die area), the rows, the routing
# tracks, the macros (components whose master is a CLASS BLOCK macro of the
# given LEFs, as they stand) and the PINS section of the routed DEF, and
# leaves out every standard cell, via, blockage, net and wire. It is the
# frozen start of a layout that keeps a released floorplan. --source names
# the DEF that the plan was taken from, in the plan's first lines.
#
# With --compare, the rows and track lines of LAYOUT.def are held to the
# committed PLAN.def line by line. The sign-off's frozen check judges the
# die, core, pins, pin order and macro places, but not rows or tracks. With
# --grid as well, the tracks are held line by line and the rows only to the
# plan's site grid: the same site, step, row heights and orientations, and
# every row's origin on a site of the plan's rows at its height. A
# derivative that places macros anew cuts its rows around them, so that the
# rows themselves differ.
#
# --drop leaves out the macros whose instance names start with a prefix, for
# the start of a derivative that keeps the outline and pins but places those
# macros anew.
#
# The script fails on a DEF without a die area, rows, tracks or pins, on a
# PINS count that differs from the pins read, on a plan without macros and
# on a --drop prefix that matches no macro.

import argparse
import re
import sys

KEEP_LINES = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS")
COMPARED = ("ROW", "TRACKS")


def fail(message):
    sys.exit("pin_plan: " + message)


def block_macros(lef_paths):
    masters = set()
    for path in lef_paths:
        current = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    current = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and current:
                    masters.add(current)
    return masters


def read_def(path):
    head, pins, components = [], [], []
    section = None
    pins_declared = None
    with open(path) as routed:
        for line in routed:
            words = line.split()
            word = words[0] if words else ""
            if section == "PINS":
                pins.append(line)
                if word == "END" and words[1:2] == ["PINS"]:
                    section = None
                continue
            if section == "COMPONENTS":
                if word == "END" and words[1:2] == ["COMPONENTS"]:
                    section = None
                elif word == "-":
                    components.append(line)
                elif components:
                    components[-1] += line
                continue
            if word == "PINS":
                match = re.match(r"PINS (\d+) ;", line.strip())
                if not match:
                    fail("unreadable PINS line: " + line.strip())
                pins_declared = int(match.group(1))
                pins.append(line)
                section = "PINS"
            elif word == "COMPONENTS":
                section = "COMPONENTS"
            elif word in KEEP_LINES:
                head.append(line)

    if not any(line.startswith("DIEAREA ") for line in head):
        fail("no DIEAREA in " + path)
    for kind in COMPARED:
        if not any(line.startswith(kind + " ") for line in head):
            fail("no %s in %s" % (kind, path))
    if pins_declared is None or section is not None:
        fail("no complete PINS section in " + path)
    pin_count = sum(1 for line in pins if line.lstrip().startswith("- "))
    if pin_count != pins_declared:
        fail("PINS declares %d pins, %d read" % (pins_declared, pin_count))
    return head, pins, components


ROW_LINE = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$")


def row_grid(lines, path):
    """{y: [(site, orientation, step, x modulo step), ...]} of the ROW lines,
    one entry for each grid that the rows at that height use."""
    grid = {}
    for line in lines:
        found = ROW_LINE.match(line.strip())
        if not found:
            fail("unread ROW line in %s: %s" % (path, line.strip()))
        _, site, x, y, orientation, _, step = found.groups()
        key = (site, orientation, int(step), int(x) % int(step))
        keys = grid.setdefault(int(y), [])
        if key not in keys:
            keys.append(key)
    return {y: sorted(keys) for y, keys in grid.items()}


def compare_grid(ours, theirs):
    mine, planned = row_grid(ours, "the layout"), row_grid(theirs, "the plan")
    equal = sum(mine.get(y) == key for y, key in planned.items())
    passed = mine == planned
    print("%-8s %6d of %6d row heights on the plan's grid  %s" % ("ROW", equal, len(planned), "pass" if passed else "MISSED"))
    for y in sorted(set(mine) | set(planned)):
        if mine.get(y) != planned.get(y):
            print("  differs at y %d: layout %s, plan %s" % (y, mine.get(y), planned.get(y)))
            break
    return not passed


def compare(head, plan_path, layout_path, grid=False):
    with open(plan_path) as plan:
        planned = [line for line in plan if not line.startswith("#")]
    print("Rows and tracks of %s against %s%s" % (layout_path, plan_path, ", rows by site grid" if grid else ""))
    missed = False
    for kind in COMPARED:
        ours = [line for line in head if line.startswith(kind + " ")]
        theirs = [line for line in planned if line.startswith(kind + " ")]
        if not theirs:
            fail("no %s in %s" % (kind, plan_path))
        if grid and kind == "ROW":
            missed |= compare_grid(ours, theirs)
            continue
        equal = sum(a == b for a, b in zip(ours, theirs))
        result = "pass" if ours == theirs else "MISSED"
        missed |= ours != theirs
        print("%-8s %6d of %6d lines equal  %s" % (kind, equal, len(theirs), result))
        for mine, planned_line in zip(ours, theirs):
            if mine != planned_line:
                print("  differs: %s" % mine.strip())
                break
        if len(ours) != len(theirs):
            print("  %d lines in the layout, %d in the plan" % (len(ours), len(theirs)))
    if missed:
        sys.exit("pin_plan: the layout's rows or tracks differ from the plan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("plan")
    parser.add_argument("--source", help="the DEF named in the plan's first lines")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs whose CLASS BLOCK macros the plan keeps")
    parser.add_argument("--compare", action="store_true", help="hold LAYOUT.def's rows and tracks to the plan")
    parser.add_argument("--grid", action="store_true", help="with --compare, hold the rows to the plan's site grid only")
    parser.add_argument("--drop", help="leave out the macros whose instance names start with this")
    args = parser.parse_args()
    if args.compare == bool(args.source):
        fail("give either --source or --compare")
    if args.grid and not args.compare:
        fail("--grid goes with --compare")

    head, pins, components = read_def(args.routed)
    if args.compare:
        compare(head, args.plan, args.routed, args.grid)
        return

    masters = block_macros(args.lef)
    if not masters:
        fail("no CLASS BLOCK macro in the LEFs given")
    macros = [line for line in components if line.split()[2] in masters]
    if not macros:
        fail("no macro of %s in %s" % (", ".join(sorted(masters)), args.routed))
    if args.drop:
        kept = [line for line in macros if not line.split()[1].startswith(args.drop)]
        if len(kept) == len(macros):
            fail("no macro starts with " + args.drop)
        macros = kept
    unplaced = [line.split()[1] for line in macros if "+ FIXED" not in line]
    if unplaced:
        fail("macros not FIXED: " + ", ".join(unplaced))

    rows = sum(1 for line in head if line.startswith("ROW "))
    header = [line for line in head if not line.startswith(("ROW ", "TRACKS "))]
    body = (header + [line for line in head if line.startswith("ROW ")]
            + [line for line in head if line.startswith("TRACKS ")]
            + ["COMPONENTS %d ;\n" % len(macros)] + macros + ["END COMPONENTS\n"]
            + pins + ["END DESIGN\n"])
    if header + [line for line in head if line.startswith(("ROW ", "TRACKS "))] != head:
        fail("unexpected order of header, rows and tracks in " + args.routed)

    with open(args.plan, "w") as plan:
        plan.write("# Generated by scripts/pin_plan.py from %s: outline,\n" % args.source)
        plan.write("# rows, tracks, the %d macros and the pins, no standard cell and no wire.\n" % len(macros))
        plan.write("# Do not edit; run the script again.\n")
        plan.writelines(body)
    print("pin_plan: %d rows, %d macros, %d pins from %s" % (
        rows, len(macros), sum(1 for line in pins if line.lstrip().startswith("- ")), args.source))


if __name__ == "__main__":
    main()
