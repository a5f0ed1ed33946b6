#!/usr/bin/env python3
# ============================================================================
# grade_design.py    Design file of the 1.1 GHz grade from design.json
# ============================================================================
# The sign-off command appends the first clock's period to every bench run
# and checks the workload against the constraints' period, so each grade
# names a design file of its own. Both carry the same sources, runs and
# model; only the clocks and the claimed throughput follow the grade.
#
#   grade_design.py design.json design_1100mhz.json            write it
#   grade_design.py design.json design_1100mhz.json --compare  hold it to design.json

import argparse
import json
import sys

# The grade: core_clk and the rx lane clocks at 1.1 GHz, axi_clk at half
# that, one 128-bit word per core cycle
GRADE_PERIODS_NS = {"core_clk": 0.909, "rx_clk0": 0.909, "rx_clk1": 0.909, "axi_clk": 1.818}
GRADE_THROUGHPUT_GBPS = 140.8
HEADER_KEY = "_generated"
HEADER = ("Written by scripts/grade_design.py from design.json; "
          "edit design.json and run make grade-design")


def graded(design):
    out = json.loads(json.dumps(design))
    ports = [clock["port"] for clock in out["clocks"]]
    if sorted(ports) != sorted(GRADE_PERIODS_NS):
        raise SystemExit(f"grade_design: clocks {ports} are not {sorted(GRADE_PERIODS_NS)}")
    for clock in out["clocks"]:
        period = GRADE_PERIODS_NS[clock["port"]]
        clock["period_ns"] = period
        clock["target_ns"] = period
    if out.get("goal", {}).get("figure") != "bench_throughput_gbps":
        raise SystemExit("grade_design: design.json claims no bench_throughput_gbps")
    out["goal"]["claimed"] = GRADE_THROUGHPUT_GBPS
    return {HEADER_KEY: HEADER, **out}


def differences(want, have, path=""):
    found = []
    if isinstance(want, dict) and isinstance(have, dict):
        for key in sorted(set(want) | set(have)):
            if key not in have:
                found.append(f"{path}/{key} missing")
            elif key not in want:
                found.append(f"{path}/{key} not expected")
            else:
                found += differences(want[key], have[key], f"{path}/{key}")
    elif isinstance(want, list) and isinstance(have, list) and len(want) == len(have):
        for index, (a, b) in enumerate(zip(want, have)):
            found += differences(a, b, f"{path}[{index}]")
    elif want != have:
        found.append(f"{path}: {json.dumps(have)}, expected {json.dumps(want)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("grade")
    parser.add_argument("--compare", action="store_true")
    args = parser.parse_args()
    with open(args.source) as channel:
        want = graded(json.load(channel))
    if not args.compare:
        with open(args.grade, "w") as channel:
            channel.write(json.dumps(want, indent=2) + "\n")
        return 0
    with open(args.grade) as channel:
        text = channel.read()
    found = differences(want, json.loads(text))
    if not found and text != json.dumps(want, indent=2) + "\n":
        found.append("same content, other layout: write it again with make grade-design")
    for item in found:
        print(f"grade design: {args.grade} differs: {item}")
    print(f"grade design: {args.grade} against {args.source}: "
          + ("MISSED" if found else "met, clocks and claim of the grade, all else equal"))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
