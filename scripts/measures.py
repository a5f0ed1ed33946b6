#!/usr/bin/env python3
# ============================================================================
# measures.py    Utilization, SLVT share, M7 bands and spares from a DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

UTILIZATION = 0.52
SLVT_SHARE = 0.32
BAND_LAYER = "M7"
BAND_CENTRES = (1 / 6, 1 / 2, 5 / 6)
BAND_WIDTH = 1 / 9
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_SL$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
SETTING = re.compile(r"^set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", re.M)
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
TURNED = ("E", "W", "FE", "FW")
STRETCHES = 5


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path):
    return {match.group(1): (match.group(2) if match.group(2) is not None else match.group(3)).split()
            for match in SETTING.finditer(Path(path).read_text())}


# Prefix, grid and mix of the spare clusters, as the flow reads them
def read_spare_settings(path):
    found = read_settings(path)
    missing = [name for name in ("spare_prefix", "spare_grid", "spare_flavour", "spare_mix") if name not in found]
    if missing:
        sys.exit(f"measures: {path} sets no {' '.join(missing)}")
    columns, rows = map(int, found["spare_grid"])
    words = found["spare_mix"]
    mix = Counter({f"{cell}_ASAP7_75t_{found['spare_flavour'][0]}": int(count)
                   for cell, count in zip(words[0::2], words[1::2])})
    clusters = {f"{row}_{column}" for row in range(rows) for column in range(columns)}
    return found["spare_prefix"][0], (columns, rows), mix, clusters


def read_halo(path):
    found = read_settings(path)
    if "macro_halo" not in found:
        sys.exit(f"measures: {path} sets no macro_halo")
    return float(found["macro_halo"][0])


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    blocks = set()
    via_layers = {}
    for path in paths:
        macro = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    via_layers[via] = set()
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                    macro = via = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif via and words[0] == "LAYER":
                    via_layers[via].add(words[1])
    return sizes, blocks, via_layers


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def sections(text):
    found = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part for part in body.split(";") if part.strip().startswith("-")]


# Segments of a routed net as (layer, x low, x high, via)
def route_segments(statement, via_layers):
    segments = []
    for route in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
        words = route.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last_x = None
        for x, _ in POINT.findall(route):
            last_x = last_x if x == "*" else int(x)
            points.append(last_x)
        if not points:
            continue
        tail = route[route.rfind(")") + 1:].split()
        via = next((word for word in tail if word in via_layers), None)
        segments.append((layer, min(points), max(points), None))
        if via:
            segments.append((via, points[-1], points[-1], via))
    return segments


def orient(x, y, orientation, dx, dy):
    return {
        "N": (x + dx, y + dy), "S": (x - dx, y - dy), "FN": (x - dx, y + dy), "FS": (x + dx, y - dy),
        "E": (x + dy, y - dx), "W": (x - dy, y + dx), "FE": (x + dy, y + dx), "FW": (x - dy, y - dx),
    }[orientation]


# ----------------------------------------------------------------------------
# Site slots outside the rows
# ----------------------------------------------------------------------------

# Whole slots of the site grid that lie in no row and outside the halos,
# found per row position as intervals of site indices. A slot that a halo
# covers only in part is taken as blocked, because a halo edge off the site
# grid would otherwise leave slivers.
def rowless_slots(rows, core, site_width, site_height, halos):
    core_x0, core_x1, core_y0, core_y1 = core
    columns = (core_x1 - core_x0) // site_width
    levels = (core_y1 - core_y0) // site_height
    blocked = [[] for _ in range(levels)]

    for x, y, count, _, _, _ in rows:
        if (x - core_x0) % site_width or (y - core_y0) % site_height:
            sys.exit(f"measures: row at ({x} {y}) is off the site grid")
        start = (x - core_x0) // site_width
        blocked[(y - core_y0) // site_height].append((start, start + count))

    for x0, y0, x1, y1 in halos:
        low = min(columns, max(0, (x0 - core_x0) // site_width))
        high = max(low, min(columns, -(-(x1 - core_x0) // site_width)))
        for level in range(max(0, (y0 - core_y0) // site_height),
                           min(levels, -(-(y1 - core_y0) // site_height))):
            blocked[level].append((low, high))

    gaps = []
    for level, spans in enumerate(blocked):
        reach = 0
        for low, high in sorted(spans) + [(columns, columns)]:
            if low > reach:
                gaps.append((level, reach, low))
            reach = max(reach, high)

    # Equal gaps on adjacent rows join into one stretch
    open_stretches = {}
    stretches = []
    for level, low, high in gaps:
        stretch = open_stretches.get((low, high))
        if stretch and stretch[3] == level:
            stretch[3] = level + 1
        else:
            stretch = [low, high, level, level + 1]
            open_stretches[(low, high)] = stretch
            stretches.append(stretch)
    stretches.sort(key=lambda stretch: (stretch[1] - stretch[0]) * (stretch[3] - stretch[2]), reverse=True)
    return sum(high - low for _, low, high in gaps), stretches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default=str(SETTINGS))
    args = parser.parse_args()

    prefix, grid, mix, wanted_clusters = read_spare_settings(args.settings)
    halo = read_halo(args.settings)
    sizes, blocks, via_layers = read_lef(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    found = sections(text)

    # Core, the rows' extent
    rows = [tuple(map(int, match)) for match in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        sys.exit(f"measures: {args.def_file} has rows that cannot be read")
    site_width = rows[0][4]
    if any(row[3] != 1 or row[4] != site_width for row in rows):
        sys.exit(f"measures: {args.def_file} has rows more than one site high or off a step of {site_width}")
    site_height = min(y2 - y1 for y1, y2 in zip(sorted({row[1] for row in rows}), sorted({row[1] for row in rows})[1:]))
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] * row[4] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + site_height
    core_width = (core_x1 - core_x0) / units
    core_area = core_width * (core_y1 - core_y0) / units

    # Vias of the design
    for statement in statements(found.get("VIAS", "")):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        via_layers[name] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", statement))

    # Cells
    cell_area = macro_area = 0.0
    cells = slvt = 0
    spares = {}
    spare_area = 0.0
    halos = []
    margin = round(halo * units)
    for statement in statements(found["COMPONENTS"]):
        name, master = statement.split()[1:3]
        width, height = sizes[master]
        if name.startswith(prefix):
            spares.setdefault(name[len(prefix):].rsplit("_", 1)[0], Counter())[master] += 1
            spare_area += width * height
        if master in blocks:
            macro_area += width * height
            place = PLACEMENT.search(statement)
            if not place:
                sys.exit(f"measures: macro {name} is not placed")
            x, y = int(place.group(1)), int(place.group(2))
            across, up = (height, width) if place.group(3) in TURNED else (width, height)
            halos.append((x - margin, y - margin,
                          x + round(across * units) + margin, y + round(up * units) + margin))
        elif not PHYSICAL_ONLY.match(master):
            cell_area += width * height
            cells += 1
            slvt += bool(SLVT.search(master))
    utilization = (cell_area + macro_area) / core_area
    share = slvt / cells

    # Bands
    wanted = [(core_x0 + (centre - BAND_WIDTH / 2) * (core_x1 - core_x0),
               core_x0 + (centre + BAND_WIDTH / 2) * (core_x1 - core_x0)) for centre in BAND_CENTRES]
    blockages = sorted((int(x0), int(x1), int(y0), int(y1)) for x0, y0, x1, y1 in
                       re.findall(r"- LAYER " + BAND_LAYER + r" RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                  found.get("BLOCKAGES", "")))
    tolerance = 0.01 * units
    covered = [any(abs(x0 - low) <= tolerance and abs(x1 - high) <= tolerance and y0 <= core_y0 and y1 >= core_y1
                   for x0, x1, y0, y1 in blockages) for low, high in wanted]

    def in_band(low, high):
        return any(high > band_low and low < band_high for band_low, band_high in wanted)

    # Pins on the band layer
    pins = []
    for statement in statements(found.get("PINS", "")):
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        for x0, y0, x1, y1 in re.findall(r"\+ LAYER " + BAND_LAYER + r"\b.*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            corners = [orient(int(place.group(1)), int(place.group(2)), place.group(3), int(dx), int(dy))
                       for dx, dy in ((x0, y0), (x1, y1))]
            if in_band(min(x for x, _ in corners), max(x for x, _ in corners)):
                pins.append(name)

    # Wires on the band layer
    def intruders(body):
        names = []
        for statement in statements(body):
            name = statement.split()[1]
            for layer, low, high, via in route_segments(statement, via_layers):
                on_layer = BAND_LAYER in via_layers[via] if via else layer == BAND_LAYER
                if on_layer and in_band(low, high):
                    names.append(name)
                    break
        return names

    wires = intruders(found.get("NETS", ""))
    straps = intruders(found.get("SPECIALNETS", ""))
    routed = "+ ROUTED" in found.get("NETS", "")

    # Spares, each cluster by its name
    spare_types = sum(spares.values(), Counter())
    spare_total = sum(spare_types.values())
    off_mix = sorted(cluster for cluster, counts in spares.items() if counts != mix)
    missing = sorted(wanted_clusters - spares.keys())

    # Spares in use: those whose output joins a net
    used_spares = set(re.findall(r"\(\s*(%s\S+)\s+Y\s*\)" % re.escape(prefix), found.get("NETS", "")))
    used_types = Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for statement in statements(found["COMPONENTS"])
                         for name, master in [statement.split()[1:3]] if name in used_spares)

    # Rowless slots
    empty_slots, stretches = rowless_slots(rows, (core_x0, core_x1, core_y0, core_y1), site_width, site_height, halos)
    empty_area = empty_slots * site_width * site_height / units ** 2

    # Table
    rows_out = [
        ("utilization", f"{100 * utilization:.1f}%", f"at most {100 * UTILIZATION:.0f}%",
         utilization <= UTILIZATION + 1e-9),
        ("slvt share", f"{100 * share:.1f}% of {cells}", f"at most {100 * SLVT_SHARE:.0f}%", share <= SLVT_SHARE),
        ("band blockages", f"{sum(covered)} of {len(wanted)}",
         f"{BAND_LAYER}, {core_width * BAND_WIDTH:.2f} um each", all(covered)),
        ("band pins", str(len(pins)), "none", not pins),
        ("band wires", str(len(wires)) if routed else "not routed", "none", not wires),
        ("band supply straps", str(len(straps)), "none", not straps),
        ("spare clusters", f"{len(spares)} of {len(wanted_clusters)}", f"{grid[0]} x {grid[1]} grid", spares.keys() == wanted_clusters),
        ("spare cells", f"{spare_total}", f"{sum(mix.values())} a cluster, {sum(mix.values()) * len(wanted_clusters)}",
         spares.keys() == wanted_clusters and not off_mix),
        ("rowless sites", f"{empty_area:.1f} um2, {empty_slots} slots", "none", not empty_slots),
        ("spare gates used", f"{len(used_spares)}, {spare_total - len(used_spares)} left", "reported", True),
    ]
    print(f"Measures of {args.def_file}")
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2 "
          f"({core_width:.3f} x {(core_y1 - core_y0) / units:.3f} um)")
    print(f"{'measure':<20} {'value':<26} {'limit':<22} result")
    for name, value, limit, passed in rows_out:
        print(f"{name:<20} {value:<26} {limit:<22} {'pass' if passed else 'MISSED'}")
    for label, names in (("pins", pins), ("wires", wires), ("straps", straps)):
        if names:
            print(f"band {label}: {' '.join(names[:10])}")
    if spares:
        print(f"spare cells, {spare_area:.1f} um2: " + ", ".join(f"{master} {count}" for master, count in sorted(spare_types.items())))
    if used_spares:
        print("spare gates used: " + ", ".join(f"{master} {count}" for master, count in sorted(used_types.items())))
    for label, names in (("missing", missing), ("off the mix", off_mix)):
        if names:
            print(f"spare clusters {label}: {' '.join(prefix + name for name in names[:10])}")
    for low, high, bottom, top in stretches[:STRETCHES]:
        print(f"rowless stretch: x {(core_x0 + low * site_width) / units:.3f} to {(core_x0 + high * site_width) / units:.3f}, "
              f"y {(core_y0 + bottom * site_height) / units:.3f} to {(core_y0 + top * site_height) / units:.3f} um, "
              f"{(high - low) * (top - bottom)} slots")
    misses = sum(not passed for *_, passed in rows_out)
    if misses:
        print(f"measures: {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
