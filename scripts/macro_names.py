#!/usr/bin/env python3
# ============================================================================
# macro_names.py    Macro instance names of a netlist against a plan
# ============================================================================
#
# Usage: macro_names.py NETLIST.v PLAN.def
#
# The frozen start of release 2.0 fixes its macros by instance name, so a
# source change that renames one (a generate branch around the capture store
# adds a scope) moves 2.0's final DEF. Every instance of the netlist whose
# master is neither a standard cell of the kit nor a module of the netlist is
# held to the plan's components.

import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def netlist_macros(path):
    found, modules = {}, set()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
                continue
            master, name = match.groups()
            if master == "module":
                modules.add(name)
            elif not STANDARD.search(master):
                found[name.lstrip("\\")] = master
    return {name: master for name, master in found.items() if master not in modules}


def plan_macros(path):
    found = {}
    section = False
    with open(path) as plan:
        for line in plan:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section and words[:1] == ["-"]:
                found[words[1].replace("\\", "")] = words[2]
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_names.py NETLIST.v PLAN.def")
    ours, planned = netlist_macros(sys.argv[1]), plan_macros(sys.argv[2])
    if not ours or not planned:
        sys.exit("macro_names: no macro found in %s" % (sys.argv[1] if not ours else sys.argv[2]))
    print("Macro instances of %s against %s" % (sys.argv[1], sys.argv[2]))
    missing = sorted(set(planned) - set(ours))
    extra = sorted(set(ours) - set(planned))
    masters = sorted(name for name in set(ours) & set(planned) if ours[name] != planned[name])
    for name in missing:
        print("  in the plan, not in the netlist: %s (%s)" % (name, planned[name]))
    for name in extra:
        print("  in the netlist, not in the plan: %s (%s)" % (name, ours[name]))
    for name in masters:
        print("  other master: %s is %s, the plan's %s" % (name, ours[name], planned[name]))
    failed = missing or extra or masters
    print("macro names  %d in the netlist, %d in the plan  %s" % (
        len(ours), len(planned), "MISSED" if failed else "met"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
