#!/usr/bin/env python3
# ============================================================================
# lane_slack.py    Per-bit slack spread of the lanes, by mode and corner
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LANES = {
    "rx0": re.compile(r"^rx_(data0\[\d+\]|valid0|frame0)$"),
    "rx1": re.compile(r"^rx_(data1\[\d+\]|valid1|frame1)$"),
    "tx0": re.compile(r"^tx_(data0\[\d+\]|valid0|frame0)$"),
    "tx1": re.compile(r"^tx_(data1\[\d+\]|valid1|frame1)$"),
}
BITS = 66


def read_report(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"lane_slack: {path}:{number} cannot be read: {line}")
        port, _, setup, _, _, hold, _, _ = fields
        try:
            slacks[port] = (float(setup), float(hold))
        except ValueError:
            if any(lane.match(port) for lane in LANES.values()):
                sys.exit(f"lane_slack: {path}:{number} has no slack for lane port {port}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the flow_MODE_CORNER.txt port reports")
    parser.add_argument("--sessions", nargs="+", default=["func_SS", "func_FF", "shift_SS", "shift_FF"])
    options = parser.parse_args()

    rows = []
    for session in options.sessions:
        path = options.folder / f"flow_{session}.txt"
        if not path.exists():
            sys.exit(f"lane_slack: no report {path}")
        slacks = read_report(path)
        mode, corner = session.split("_")
        for lane, pattern in LANES.items():
            ports = {port: value for port, value in slacks.items() if pattern.match(port)}
            if len(ports) != BITS:
                sys.exit(f"lane_slack: {len(ports)} ports of lane {lane} in {path}, want {BITS}")
            for kind, index in (("setup", 0), ("hold", 1)):
                values = sorted((value[index], port) for port, value in ports.items())
                low, worst = values[0]
                high = values[-1][0]
                rows.append((lane, mode, corner, kind, low, high, high - low, worst))

    rule = "====== ====== ====== ====== ========== ========== ========== ================ ======"
    print(rule)
    print("Lane   Mode   Corner Check  Worst (ps) Best (ps)  Spread     Worst bit        Window")
    print(rule)
    missed = 0
    for lane, mode, corner, kind, low, high, spread, worst in sorted(rows):
        verdict = "met"
        if low < 0:
            verdict = "MISSED"
            missed += 1
        print(f"{lane:<6} {mode:<6} {corner:<6} {kind:<6} {low:10.1f} {high:10.1f} {spread:10.1f} {worst:<16} {verdict}")
    print(rule)
    if missed:
        print(f"lane_slack: {missed} lane checks with negative slack")
        sys.exit(1)


if __name__ == "__main__":
    main()
