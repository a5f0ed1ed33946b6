#!/usr/bin/env python3
# ============================================================================
# keep_route.py    Routing passes of the change, the old wiring kept
# ============================================================================
#
# Usage: keep_route.py BUILD LEF_DIR [--trial NET...] -- COMMAND...
#
# COMMAND runs one pass of eco/keep_route.tcl in the layout tool (make gives
# it). The first pass routes every net of reports/route_nets.txt from
# kept.def. Each routed net is then compared with its kept wiring, shape by
# shape: a net whose kept wiring at V4 or above changed, or whose new wiring
# reaches V4 or above, is routed again in a pass that holds only it, every
# other net held as routed. Kept wiring below V4 that the router laid again
# is counted (keep_moved.txt). A net whose kept wiring at V4 or above
# changes in its own pass stops the
# stage, unless the first pass kept that wiring, whose route then stands; a
# net whose new wiring still reaches V4 or above is a miss of the four-mask
# aim, written to reports/keep_misses.txt with the pass and its layers.
#
# Writes keep_route.nets (the routed nets' entries, for eco/keep_splice.py)
# and reports/keep_route.txt (each pass, each net's new wiring by layer),
# keep_moved.txt (nets whose kept wiring below V4 the router laid again)
# and keep_misses.txt. With --trial, one pass over the nets named, judged
# the same way (reports/keep_trial.txt); nothing else is written.

import collections
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import keep_plan    # noqa: E402
import keep_splice  # noqa: E402

LOW_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")


def fail(message):
    sys.exit("keep_route: " + message)


def uncovered(rect, rects):
    """Area of rect that the union of rects leaves uncovered."""
    xs = sorted({rect[0], rect[2]} | {x for r in rects for x in (r[0], r[2]) if rect[0] < x < rect[2]})
    ys = sorted({rect[1], rect[3]} | {y for r in rects for y in (r[1], r[3]) if rect[1] < y < rect[3]})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def shapes(tech, lines, name):
    wiring = [l for l in lines if l.strip().startswith(("+ ROUTED", "NEW"))]
    if not wiring:
        return {}
    wiring[-1] = wiring[-1].rstrip().rstrip(";")
    by_layer = collections.defaultdict(list)
    for element in keep_plan.parse_wiring(wiring, tech, name):
        for layer, rect in element.rects:
            by_layer[layer].append(rect)
    return by_layer


def compare(tech, kept_lines, routed_lines, name):
    """Kept area lost and new area, by layer, in database units squared."""
    kept = shapes(tech, kept_lines, name)
    routed = shapes(tech, routed_lines, name)
    lost = {l: sum(uncovered(r, routed.get(l, [])) for r in rs) for l, rs in kept.items()}
    new = {l: sum(uncovered(r, kept.get(l, [])) for r in rs) for l, rs in routed.items()}
    return {l: a for l, a in lost.items() if a}, {l: a for l, a in new.items() if a}


def main():
    args = sys.argv[1:]
    trial = []
    if "--" not in args:
        fail("usage: keep_route.py BUILD LEF_DIR [--trial NET...] -- COMMAND...")
    split = args.index("--")
    command = args[split + 1:]
    args = args[:split]
    if len(args) >= 3 and args[2] == "--trial":
        trial = args[3:]
        args = args[:2]
    if len(args) != 2 or not command:
        fail("usage: keep_route.py BUILD LEF_DIR [--trial NET...] -- COMMAND...")
    build, lef_dir = args
    reports = os.path.join(build, "reports")
    kept_path = os.path.join(build, "kept.def")
    kept_def = keep_plan.Def(kept_path)
    tech = keep_plan.Tech([os.path.join(lef_dir, "asap7_tech_1x_201209.lef")], kept_def.dbu)
    kept_def.vias(tech)
    kept_entries, _ = keep_splice.read_entries(
        kept_def.lines[kept_def.section["NETS"][0] + 1:kept_def.section["NETS"][1]])
    names = [l.strip() for l in open(os.path.join(reports, "route_nets.txt")) if l.strip()]

    log = []
    failed = []
    routed = {}
    moved = {}
    roles = {}
    for line in open(os.path.join(reports, "keep_nets.txt")):
        if not line.startswith("#"):
            roles[line.split()[0]] = line.split()[1]

    def write_log():
        with open(os.path.join(reports, "keep_trial.txt" if trial else "keep_route.txt"), "w") as out:
            out.write("# Written by eco/keep_route.py: each routing pass, and each routed net's new\n"
                      "# wiring by layer against its kept wiring (area in square database units)\n")
            out.write("\n".join(log) + "\n")

    def run_pass(number, nets, input_name, judged_anyway=False):
        list_name = "reports/keep_pass%d_nets.txt" % number
        with open(os.path.join(build, list_name), "w") as out:
            out.write("\n".join(nets) + "\n")
        output = "keep_pass%d.def" % number
        env = dict(os.environ, ECO_KEEP_INPUT=input_name, ECO_KEEP_NETS=list_name, ECO_KEEP_OUTPUT=output)
        with open(os.path.join(build, "keep_pass%d.log" % number), "w") as out:
            status = subprocess.call(command, env=env, stdout=out, stderr=subprocess.STDOUT)
        tail = open(os.path.join(build, "keep_pass%d.log" % number)).read().strip().split("\n")
        summary = [l for l in tail if l.startswith("keep_route:")]
        log.append("pass %d: %d nets; %s" % (number, len(nets), "; ".join(s[len("keep_route: "):] for s in summary)))
        if status and not (judged_anyway and os.path.exists(os.path.join(build, output))):
            print("\n".join(tail[-15:]))
            write_log()
            fail("pass %d failed (keep_pass%d.log)" % (number, number))
        failed.append(status)
        out_def = keep_plan.Def(os.path.join(build, output))
        entries, _ = keep_splice.read_entries(
            out_def.lines[out_def.section["NETS"][0] + 1:out_def.section["NETS"][1]])
        return {name: entries[name] for name in nets}

    def judge(result):
        bad, high = [], {}
        for name, lines in result.items():
            lost, new = compare(tech, kept_entries[name], lines, name)
            upper = {l: a for l, a in new.items() if l not in LOW_LAYERS}
            log.append("  %-40s new %s%s%s" % (
                name, " ".join("%s:%d" % (l, a) for l, a in sorted(new.items(), key=lambda x: tech.level(x[0]))),
                "  LOST " + " ".join("%s:%d" % (l, a) for l, a in sorted(lost.items())) if lost else "",
                "  ABOVE M4" if upper else ""))
            lost_upper = {l: a for l, a in lost.items() if l not in LOW_LAYERS}
            if lost_upper:
                bad.append(name)
            elif upper:
                high[name] = upper
            if lost and not lost_upper:
                moved[name] = lost
        return bad, high

    # A trial routes only the nets named, in one pass, and judges them; the
    # other nets to route are left unrouted
    if trial:
        missing = [n for n in trial if n not in names]
        if missing:
            fail("not nets to route: " + " ".join(missing))
        result = run_pass(0, trial, "kept.def", judged_anyway=True)
        bad, high = judge(result)
        log.append("trial: kept wiring at V4 or above changed on %d nets, new wiring above M4 on %d%s"
                   % (len(bad), len(high), "; the router left violations (reports/keep_pass0.def.drc.txt)"
                      if failed[-1] else ""))
        if failed[-1]:
            with open(os.path.join(reports, "keep_pass0.def.drc.txt")) as drc:
                log.append("  " + " ".join(drc.read().split()))
        write_log()
        print("\n".join(log))
        if bad or failed[-1]:
            fail("trial: kept wiring changed on %s; router status %d" % (" ".join(bad) or "no net", failed[-1]))
        return

    # First pass: every net
    result = run_pass(1, names, "kept.def")
    bad, high = judge(result)
    again = sorted(set(bad) | set(high))
    routed.update({n: l for n, l in result.items() if n not in again})
    first = result
    log.append("pass 1: kept wiring changed on %d nets, new wiring above M4 on %d; routed again alone: %s"
               % (len(bad), len(high), " ".join(again) or "none"))

    # A pass of its own for each net that the first pass did not keep to: its
    # kept wiring at V4 and above moved, or its new wiring reached V4
    misses = {}
    firsts = []
    for number, name in enumerate(again, start=2):
        input_name = "keep_pass%d_in.def" % number
        # the nets still to come are held as the first pass laid them, which
        # their neighbours were routed beside
        held = dict(routed)
        held.update({n: first[n] for n in again if n not in routed and n != name})
        keep_splice.splice(kept_path, held, os.path.join(build, input_name))
        result = run_pass(number, [name], input_name)
        bad, high = judge(result)
        if bad:
            # its own pass moved its kept wiring at V4 or above: the first
            # pass's route stands if that one kept it
            first_lost, first_new = compare(tech, kept_entries[name], first[name], name)
            if any(l not in LOW_LAYERS for l in first_lost):
                write_log()
                fail("net %s changed its kept wiring at V4 or above in both passes" % name)
            result = {name: first[name]}
            high = {name: {l: a for l, a in first_new.items() if l not in LOW_LAYERS}}
            log.append("  %s: its own pass moved its kept wiring; the first pass's route stands" % name)
            firsts.append(name)
        if high and high[name]:
            misses[name] = high[name]
        routed.update(result)

    with open(os.path.join(build, "keep_route.nets"), "w") as out:
        for name in names:
            out.write("\n".join(routed[name]) + "\n")
    write_log()
    with open(os.path.join(reports, "keep_moved.txt"), "w") as out:
        out.write("# Written by eco/keep_route.py: routed nets whose kept wiring below V4 the\n"
                  "# router laid again (area lost, square database units), with their role\n")
        for name, layers in sorted(moved.items()):
            out.write("%s %s %s\n" % (name, roles.get(name, "?"), " ".join("%s:%d" % x for x in sorted(layers.items()))))
    with open(os.path.join(reports, "keep_misses.txt"), "w") as out:
        out.write("# Written by eco/keep_route.py: nets whose new wiring reaches V4 or above in a\n"
                  "# pass of their own, with the layers and area (square database units)\n")
        for name, layers in sorted(misses.items()):
            out.write("%s %s %s\n" % (name, "first-pass" if name in firsts else "own-pass",
                                       " ".join("%s:%d" % x for x in sorted(layers.items()))))
    print("keep_route: %d nets routed in %d passes; %d routed again alone; %d above M4 (%s); "
          "%d nets' kept wiring laid again below V4"
          % (len(names), 1 + len(again), len(again), len(misses), " ".join(sorted(misses)) or "none", len(moved)))


if __name__ == "__main__":
    main()
