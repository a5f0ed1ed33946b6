#!/usr/bin/env python3
# ============================================================================
# keep_splice.py    Routed nets of the change spliced into the kept DEF
# ============================================================================
#
# Usage: keep_splice.py KEPT.def ROUTED.nets OUT.def
#
# KEPT.def is the database after the netlist change with the touched nets'
# wiring reduced to what they keep (eco/keep_plan.py). ROUTED.nets holds the
# NETS entries of the routed nets as the router wrote them, kept wiring and
# new paths together (eco/keep_route.py). The output is KEPT.def with the
# wiring of those entries in place of the kept wiring, the pins as KEPT.def
# gives them, so that every other net keeps its entry line for line.

import sys


def fail(message):
    sys.exit("keep_splice: " + message)


def read_entries(lines):
    """NETS entries of a list of lines, by net name, in order."""
    entries, order = {}, []
    current = None
    for line in lines:
        words = line.split()
        if current is None:
            if words[:1] != ["-"]:
                continue
            current = words[1]
            if current in entries:
                fail("net %s twice" % current)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail("entry of net %s is not closed" % current)
    return entries, order


def splice(kept_path, routed, out_path):
    """Writes KEPT.def with the routed entries (a dict of name to lines)."""
    lines = open(kept_path).read().split("\n")
    try:
        start = next(i for i, l in enumerate(lines) if l.split()[:1] == ["NETS"])
        end = next(i for i, l in enumerate(lines) if l.split() == ["END", "NETS"])
    except StopIteration:
        fail("no NETS section in " + kept_path)
    entries, order = read_entries(lines[start + 1:end])
    missing = [name for name in routed if name not in entries]
    if missing:
        fail("routed nets not in %s: %s" % (kept_path, ", ".join(missing[:10])))
    for name, entry in routed.items():
        wiring = [l for l in entry if l.strip().startswith(("+ ROUTED", "NEW"))]
        if not wiring:
            fail("routed net %s has no wiring" % name)
        # the pins are the kept entry's: the routing's terminals are dropped
        head = [l for l in entries[name] if not l.strip().startswith(("+ ROUTED", "NEW"))]
        if head[-1].rstrip().endswith(";"):
            head[-1] = head[-1].rstrip()[:-1].rstrip()
        if not wiring[-1].rstrip().endswith(";"):
            wiring[-1] = wiring[-1].rstrip() + " ;"
        entries[name] = head + wiring
    with open(out_path, "w") as out:
        out.write("\n".join(lines[:start + 1]) + "\n")
        for name in order:
            out.write("\n".join(entries[name]) + "\n")
        out.write("\n".join(lines[end:]))
    return len(routed), len(order)


def main():
    if len(sys.argv) != 4:
        fail("usage: keep_splice.py KEPT.def ROUTED.nets OUT.def")
    kept_path, routed_path, out_path = sys.argv[1:]
    routed, _ = read_entries(open(routed_path).read().split("\n"))
    taken, total = splice(kept_path, routed, out_path)
    print("keep_splice: %d of %d nets taken from %s" % (taken, total, routed_path))


if __name__ == "__main__":
    main()
