#!/usr/bin/env python3
# ============================================================================
# scan_trace.py    Scan chain order and polarity from a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
REPORT_ROW = re.compile(r"^(\d+)\s+(\S+/\S+)\s+(\d+)\s+([01])\s+([\d.]+)\s+(\S+) \.\. (\S+)$")
REPORT_CHAIN = re.compile(r"^Chain (\d+)$")
REPORT_FLOP = re.compile(r"^\s+(\d+)\s+(\S+)$")
REPORT_OTHER = re.compile(r"^(Scan chains of |Chain\s+Domain\s|Links [\d.]+ um)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    loads = defaultdict(list)
    outputs = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        cell = match.group(1)
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN"):
                outputs[(name, pin)] = net
            elif net:
                loads[net].append((cell, name, pin, pins))
    return loads


# Net that a gate's output reaches through its port buffer
def behind_buffers(loads, net):
    while net and not net.startswith("scan_out["):
        stages = loads.get(net, [])
        if len(stages) != 1 or not re.match(r"^(BUF|HB)", stages[0][0]) or stages[0][2] != "A":
            break
        net = stages[0][3]["Y"]
    return net


# Scan inputs, buffers and inverters up to the next SI pin or scan_out gate
def next_stops(loads, net):
    stops = []
    inverted = {net: 0}
    pending = [net]
    while pending:
        here = pending.pop()
        for cell, name, pin, pins in loads.get(here, []):
            if re.match(r"^SDF", cell) and pin == "SI":
                stops.append(("flop", name, pins["QN"], inverted[here]))
            elif re.match(r"^(BUF|HB)", cell) and pin == "A":
                inverted[pins["Y"]] = inverted[here]
                pending.append(pins["Y"])
            elif re.match(r"^(INV|CKINV)", cell) and pin == "A":
                inverted[pins["Y"]] = 1 - inverted[here]
                pending.append(pins["Y"])
            elif behind_buffers(loads, pins.get("Y", "")).startswith("scan_out["):
                stops.append(("tail", name, behind_buffers(loads, pins["Y"]), inverted[here]))
    return stops


def trace(loads, index):
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        stops = next_stops(loads, net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            raise ValueError(f"chain {index} forks or ends after {len(flops)} flops at {net}: {found}")
        kind, name, net, inverted = stops[0]
        inversions += inverted
        if kind == "tail":
            if net != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends on {net}")
            return flops, inversions % 2
        if name in seen:
            raise ValueError(f"chain {index} loops at {name}")
        seen.add(name)
        flops.append(name.replace("\\", ""))
        inversions += 1


# Table rows and per-chain flop lists of a chain report. Any line that is
# not understood stops the check.
def read_report(path):
    rows = {}
    orders = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            row = REPORT_ROW.match(line)
            heading = REPORT_CHAIN.match(line)
            flop = REPORT_FLOP.match(line)
            if row:
                index = int(row.group(1))
                rows[index] = {"flops": int(row.group(3)), "inverted": int(row.group(4)),
                               "head": row.group(6), "tail": row.group(7)}
            elif heading:
                chain = int(heading.group(1))
                if chain in orders:
                    raise ValueError(f"{path}:{number}: chain {chain} is listed twice")
                orders[chain] = []
            elif flop and chain is not None:
                if int(flop.group(1)) != len(orders[chain]) + 1:
                    raise ValueError(f"{path}:{number}: flop {flop.group(1)} of chain {chain} is out of sequence")
                orders[chain].append(flop.group(2))
            elif line.strip() and not REPORT_OTHER.match(line):
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
    return rows, orders


# Faults of one traced chain against its report entry
def compare(index, flops, inverted, rows, orders):
    if index not in rows or index not in orders:
        return [f"chain {index} is missing from the report"]
    row = rows[index]
    order = orders[index]
    faults = []
    if row["flops"] != len(flops) or len(order) != len(flops):
        faults.append(f"chain {index} has {len(flops)} flops, the report says {row['flops']} and lists {len(order)}")
    if row["inverted"] != inverted:
        faults.append(f"chain {index} returns its input {'inverted' if inverted else 'true'}, the report says "
                      f"{'inverted' if row['inverted'] else 'true'}")
    for position, (traced, listed) in enumerate(zip(flops, order), 1):
        if traced != listed:
            faults.append(f"chain {index} differs from the report at flop {position}: {traced} in the netlist, "
                          f"{listed} in the report")
            break
    if order and (row["head"] != order[0] or row["tail"] != order[-1]):
        faults.append(f"chain {index} heads and tails in the table disagree with its list")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", required=True, help="chain report to agree with, flop by flop")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    loads = read_netlist(args.netlist)
    chains = []
    try:
        for index in range(args.chains):
            chains.append(trace(loads, index))
        rows, orders = read_report(args.report)
    except (ValueError, OSError) as fault:
        sys.exit(f"scan_trace: {fault}")

    # Chain report
    faults = []
    for index, (flops, inverted) in enumerate(chains):
        faults += compare(index, flops, inverted, rows, orders)
    extra = sorted((set(rows) | set(orders)) - set(range(args.chains)))
    if extra:
        faults.append(f"the report lists chains {extra} beyond the {args.chains} traced")
    for fault in faults:
        print(f"scan_trace: {fault}")

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}")
    for index, (flops, inverted) in enumerate(chains):
        print(f"{index:>5} {len(flops):>6} {inverted:>8}")
    print(f"scan_trace: {args.chains} chains traced against {args.report}, {len(faults)} faults")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    polarity = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{polarity}}};\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
