#!/usr/bin/env python3
# ============================================================================
# splice.py    Routed changed nets spliced into the changed DEF
# ============================================================================
#
# Usage: splice.py CHANGE.def ROUTE.def NETS.txt OUT.def
#
# CHANGE.def is the database after the netlist change, every wire as it was.
# ROUTE.def comes from the scratch session in which only the nets listed in
# NETS.txt were routed. The output is CHANGE.def with the NETS entries of
# those nets taken from ROUTE.def, so that every other net keeps its wiring
# line for line.

import re
import sys


def fail(message):
    sys.exit("splice: " + message)


def net_entries(path):
    """Entries of the NETS section by name, and the file split around them."""
    before, entries, order, after = [], {}, [], []
    section = "before"
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if section == "before":
                before.append(line)
                if words[:1] == ["NETS"]:
                    section = "nets"
            elif section == "nets":
                if words[:2] == ["END", "NETS"]:
                    section = "after"
                    after.append(line)
                elif words[:1] == ["-"] and current is None:
                    current = words[1]
                    if current in entries:
                        fail("net %s twice in %s" % (current, path))
                    entries[current] = [line]
                    order.append(current)
                else:
                    if current is None:
                        fail("unexpected line in the NETS section of %s: %s" % (path, line.strip()))
                    entries[current].append(line)
                if current is not None and line.rstrip().endswith(";"):
                    current = None
            else:
                after.append(line)
    if section != "after":
        fail("no complete NETS section in " + path)
    return before, entries, order, after


def main():
    if len(sys.argv) != 5:
        fail("usage: splice.py CHANGE.def ROUTE.def NETS.txt OUT.def")
    change_path, route_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as listed:
        touched = [line.strip() for line in listed if line.strip()]

    before, entries, order, after = net_entries(change_path)
    _, routed, _, _ = net_entries(route_path)

    # DEF escapes brackets in names; the list holds the database's names.
    escaped = {name.replace("[", "\\[").replace("]", "\\]"): name for name in touched}
    missing = [name for name in escaped if name not in entries or name not in routed]
    if missing:
        fail("touched nets missing from a DEF: " + ", ".join(escaped[name] for name in missing[:10]))
    # A net that the change leaves with one pin, such as a tie net whose
    # loads all moved, has no wiring to take.
    def pin_count(lines):
        return sum(len(re.findall(r"\(\s*\S+\s+\S+\s*\)", line)) for line in lines)

    unrouted = [escaped[name] for name in escaped
                if pin_count(routed[name]) > 1 and not any("ROUTED" in line for line in routed[name])]
    if unrouted:
        fail("touched nets without wiring in the routed DEF: " + ", ".join(unrouted[:10]))

    for name in escaped:
        entries[name] = routed[name]
    with open(out_path, "w") as out:
        out.writelines(before)
        for name in order:
            out.writelines(entries[name])
        out.writelines(after)
    print("splice: %d of %d nets taken from %s" % (len(escaped), len(order), route_path))


if __name__ == "__main__":
    main()
