# ============================================================================
# check_macro_derate.py    Macro derate of the hand-off constraints
# ============================================================================
"""Every macro master that the hand-off netlist instantiates must carry the
typical-only views' derate in each hand-off constraints file: an early cell
derate of 0.90 or less and a late one of 1.10 or more, on the lib cells of
that master. The macros are those that macro_names.py finds: instances whose
master is neither one of the kit's standard cells nor a module of the
netlist.

    python3 scripts/check_macro_derate.py NETLIST SDC...

Exits 1 on a master without its derate, on a set_timing_derate line that
cannot be read, and on a netlist without macros or an empty list of files.
"""

import re
import sys
from collections import Counter

from macro_names import netlist_macros

EARLY_MAX = 0.90
LATE_MIN = 1.10

# set_timing_derate -early|-late VALUE -cell_delay [get_lib_cells */MASTER]
MACRO_DERATE = re.compile(
    r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+"
    r"\[get_lib_cells\s+\{?\*/([\w$]+)\}?\]\s*$")
# set_timing_derate -early|-late VALUE -cell_delay -net_delay (every cell)
GLOBAL_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+-net_delay\s*$")


def sdc_derates(path):
    derates = {}
    faults = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.strip()
            if not line.startswith("set_timing_derate"):
                continue
            found = MACRO_DERATE.match(line)
            if found:
                side, value, master = found.groups()
                derates.setdefault(master, {})[side] = float(value)
            elif not GLOBAL_DERATE.match(line):
                faults.append(f"{path}:{number}: unread set_timing_derate line: {line}")
    return derates, faults


def main(argv):
    if len(argv) < 2:
        print("check_macro_derate: give the hand-off netlist and one or more constraints files", file=sys.stderr)
        return 2
    netlist, files = argv[0], argv[1:]
    macros = Counter(netlist_macros(netlist).values())
    if not macros:
        print(f"check_macro_derate: {netlist} instantiates no macro", file=sys.stderr)
        return 1

    misses = []
    rows = []
    for path in files:
        derates, faults = sdc_derates(path)
        misses.extend(faults)
        for master in sorted(macros):
            early = derates.get(master, {}).get("early")
            late = derates.get(master, {}).get("late")
            ok = early is not None and late is not None and early <= EARLY_MAX and late >= LATE_MIN
            rows.append(f"{path.rsplit('/', 1)[-1]:34s} {master:20s} {macros[master]:3d} "
                        f"{'-' if early is None else f'{early:.2f}':>6s} "
                        f"{'-' if late is None else f'{late:.2f}':>6s}  {'met' if ok else 'MISSED'}")
            if not ok:
                misses.append(f"{path}: {master} ({macros[master]} instances) lacks the derate "
                              f"early <= {EARLY_MAX:.2f}, late >= {LATE_MIN:.2f}")

    print(f"Macro cell derate of the hand-off constraints (early <= {EARLY_MAX:.2f}, late >= {LATE_MIN:.2f})\n")
    print(f"{'File':34s} {'Master':20s} {'Ins':>3s} {'Early':>6s} {'Late':>6s}  Verdict")
    print("-" * 82)
    print("\n".join(rows))
    if misses:
        print()
        print("\n".join(misses))
        print(f"check_macro_derate: {len(misses)} misses", file=sys.stderr)
        return 1
    print(f"\n{len(macros)} masters, {sum(macros.values())} macros, {len(files)} files: every master derated")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
