#!/usr/bin/env python3
# ============================================================================
# grade_design.py    Design files of the grade and derivative B
# ============================================================================
# The sign-off command appends the first clock's period to every bench run
# and checks the workload against the constraints' period, so each grade
# names a design file of its own. Both carry the same sources, runs and
# model; only the clocks and the claimed throughput follow the grade.
# Derivative B keeps the clocks, runs and claim, and adds the 256 x 128
# wrapper, the define that selects it and its macro in place of the 256 x 64.
# B's grade is written from B's file as 2.0's is from design.json. Release
# 2.3's design files (kind eco) name the sources, bench and model of the
# patched copy that make writes in the variant's build folder (eco/eco.mk);
# their grades are written from them. The header of each file names its
# source.
#
#   grade_design.py design.json design_1100mhz.json                  write it
#   grade_design.py design.json design_1100mhz.json --compare        hold it to design.json
#   grade_design.py design.json design_b.json --kind b [--compare]   the same for B
#   grade_design.py design_b.json design_b_1100mhz.json [--compare]  B's grade, from B's file
#   grade_design.py design.json eco/design.json --kind eco --copy build/eco/src [--compare]

import argparse
import json
import sys

# The grade: core_clk and the rx lane clocks at 1.1 GHz, axi_clk at half
# that, one 128-bit word per core cycle
GRADE_PERIODS_NS = {"core_clk": 0.909, "rx_clk0": 0.909, "rx_clk1": 0.909, "axi_clk": 1.818}
GRADE_THROUGHPUT_GBPS = 140.8
HEADER_KEY = "_generated"


def header(source):
    return (f"Written by scripts/grade_design.py from {source}; "
            "edit design.json and run make grade-design")

# Derivative B
B_WRAPPER = "rtl/sram_256x128.sv"
B_DEFINE = "CAPTURE_256X128"
B_MACROS = {"fakeram_256x64": "fakeram_256x128"}


def derivative_b(design, source):
    out = json.loads(json.dumps(design))
    out.pop(HEADER_KEY, None)
    if B_WRAPPER in out["files"] or out.get("defines"):
        raise SystemExit(f"derivative: design.json already holds {B_WRAPPER} or defines")
    package, sources = out["files"][0], out["files"][1:]
    out["files"] = [package] + sorted(sources + [B_WRAPPER])
    out["defines"] = [B_DEFINE]
    missing = [name for name in B_MACROS if name not in out["macros"]]
    if missing:
        raise SystemExit(f"derivative: design.json names no {missing}")
    out["macros"] = [B_MACROS.get(name, name) for name in out["macros"]]
    return {HEADER_KEY: header(source), **out}


# Release 2.3: the paths that the patched copy holds
ECO_COPIED = ("rtl/", "tb/", "model/")


def in_copy(path, copy):
    if not path.startswith(ECO_COPIED):
        raise SystemExit(f"eco: {path} is not in the patched copy")
    return f"{copy}/{path}"


def eco(design, source, copy):
    if not copy:
        raise SystemExit("eco: name the patched copy with --copy")
    out = json.loads(json.dumps(design))
    out.pop(HEADER_KEY, None)
    for key in ("files", "inc"):
        out[key] = [in_copy(path, copy) for path in out[key]]
    out["bench"]["files"] = [in_copy(path, copy) for path in out["bench"]["files"]]
    out["model"] = in_copy(out["model"], copy)
    return {HEADER_KEY: header(source), **out}


def graded(design, source):
    out = json.loads(json.dumps(design))
    out.pop(HEADER_KEY, None)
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
    return {HEADER_KEY: header(source), **out}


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
    parser.add_argument("--kind", choices=["grade", "b", "eco"], default="grade")
    parser.add_argument("--copy", help="the patched copy, for --kind eco")
    args = parser.parse_args()
    with open(args.source) as channel:
        design = json.load(channel)
    if args.kind == "eco":
        want = eco(design, args.source, args.copy)
    else:
        want = (derivative_b if args.kind == "b" else graded)(design, args.source)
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
    met = {"b": "met, sources, defines and macros of B, all else equal",
           "eco": f"met, sources, bench and model in {args.copy}, all else equal",
           "grade": "met, clocks and claim of the grade, all else equal"}[args.kind]
    print(f"grade design: {args.grade} against {args.source}: " + ("MISSED" if found else met))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
