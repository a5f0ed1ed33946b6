#!/usr/bin/env python3
# ============================================================================
# keep_plan.py    Kept wiring of the touched nets
# ============================================================================
#
# Usage: keep_plan.py CHANGE.def BASE.def NETS.txt REPORTS_DIR KEPT.def LEF...
#
# CHANGE.def is the database after the netlist change, with every wire as it
# was in BASE.def, the released layout. For each net that the change touched
# (NETS.txt), the pins that left it lose the wiring that served only them:
# from the pin up to where that wiring joins the rest of the net, or up to
# its first V4, whichever comes first. A segment whose end no longer meets
# anything is cut back to its last joint, keeping the layer's minimum area.
# What stays above a V4 is a stub; its V4 keeps an M4 landing of the
# layer's minimum area. Nothing on V4 or above is ever removed.
#
# KEPT.def is CHANGE.def with the touched nets' wiring reduced so. It is the
# router's input (eco/keep_route.py) and the base of the splice, which only
# adds the new paths to it. A touched net that gains pins is routed from its
# kept wiring (role branch); a net that the change creates, or one that kept
# no wiring, is routed whole (route); a net that only loses pins is held with
# every untouched net (hold). Kept M2 over a pin that left the net for
# another one is removed as well, and the router joins the pieces of that
# net again (rejoin).
#
# Reports: keep_nets.txt (per net: pins left, joined and staying, elements
# removed and kept), keep_stubs.txt (each stub with its layers and length),
# route_nets.txt (the nets to route), keep_terminals.txt (a terminal on each
# stub landing of a routed net: net, layer, box) and keep_summary.txt.

import collections
import re
import sys

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def fail(message):
    sys.exit("keep_plan: " + message)


def touch(a, b):
    """Rectangles (x1, y1, x2, y2) that overlap or abut."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    """Rectangles that share area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Tech:
    """Layers, widths, minimum areas and vias of the LEFs, with the cells' pins."""

    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.order = []            # layer names bottom up (routing and cut)
        self.kind = {}
        self.width = {}
        self.area = {}
        self.vias = {}             # name -> [(layer, rect)]
        self.macros = {}           # name -> (size, {pin: [(layer, rect)]})
        for path in paths:
            self.read(path)

    def units(self, value):
        return int(round(float(value) * self.dbu))

    def read(self, path):
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["TYPE"]:
                        self.kind[name] = inner[1]
                        if inner[1] in ("ROUTING", "CUT") and name not in self.order:
                            self.order.append(name)
                    elif inner[:1] == ["WIDTH"] and name not in self.width:
                        self.width[name] = self.units(inner[1])
                    elif inner[:1] == ["AREA"]:
                        self.area[name] = float(inner[1]) * self.dbu * self.dbu
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                self.vias[name], index = self.shapes(lines, index + 1, name, "via " + name)
            elif words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                size = None
                pins = {}
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        size = (self.units(inner[1]), self.units(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        pins[pin], index = self.shapes(lines, index + 1, pin, "pin %s/%s" % (name, pin))
                    elif inner[:1] == ["OBS"]:
                        while not lines[index].split()[:1] == ["END"]:
                            index += 1
                    index += 1
                self.macros[name] = (size, pins)
            index += 1

    def shapes(self, lines, index, end, what):
        """Rectangles by layer from lines[index] up to 'END end', and the
        index of that line."""
        shapes = []
        layer = None
        while not lines[index].split()[:2] == ["END", end]:
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(self.units(v) for v in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                fail("polygon of %s is not read" % what)
            index += 1
        return shapes, index

    def level(self, layer):
        return self.order.index(layer)


def place(rect, origin, orient, size):
    """A master's rectangle placed at origin with a DEF orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail("orientation %s is not read" % orient)
    return (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.section = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS", "BLOCKAGES", "SPECIALNETS") \
                    and len(words) >= 2 and words[1] != ";" and words[0] not in self.section:
                self.section[words[0]] = [number, None]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in self.section:
                self.section[words[1]][1] = number
            elif words[:1] == ["UNITS"]:
                self.dbu = int(words[3])
        if "NETS" not in self.section or self.section["NETS"][1] is None:
            fail("no NETS section in " + path)

    def entries(self, name):
        """(first line, last line) of each entry of a section, by entry name."""
        start, end = self.section[name]
        found = collections.OrderedDict()
        current = None
        for number in range(start + 1, end):
            line = self.lines[number]
            stripped = line.strip()
            if current is None:
                if stripped.startswith("- "):
                    current = (stripped.split()[1], number)
                else:
                    continue
            if stripped.endswith(";"):
                found[current[0]] = (current[1], number)
                current = None
        return found

    def components(self):
        places = {}
        for name, (first, last) in self.entries("COMPONENTS").items():
            text = " ".join(self.lines[first:last + 1])
            match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if match:
                places[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
        return places

    def vias(self, tech):
        if "VIAS" not in self.section:
            return
        for name, (first, last) in self.entries("VIAS").items():
            text = " ".join(self.lines[first:last + 1])
            if "+ VIARULE" in text:
                continue           # supply grid vias; a touched net using one fails below
            shapes = [(layer, tuple(int(v) for v in values))
                      for layer, *values in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            tech.vias[name] = shapes

    def io_pins(self):
        pins = {}
        if "PINS" not in self.section:
            return pins
        for name, (first, last) in self.entries("PINS").items():
            text = " ".join(self.lines[first:last + 1])
            shapes = []
            for port in re.split(r"\+\s*PORT", text):
                layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                match = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if not layers or not match:
                    continue
                if match.group(3) != "N":
                    fail("pin %s: orientation %s is not read" % (name, match.group(3)))
                ox, oy = int(match.group(1)), int(match.group(2))
                for layer, x1, y1, x2, y2 in layers:
                    shapes.append((layer, (int(x1) + ox, int(y1) + oy, int(x2) + ox, int(y2) + oy)))
            pins[name] = shapes
        return pins


def net_pins(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

class Element:
    """One path element of a net's wiring: a segment, a via or a patch."""

    def __init__(self, line, kind, layer, rects, points=None, via=None):
        self.line = line           # index into the net's wiring lines
        self.kind = kind           # seg, via, patch
        self.layer = layer         # metal of a segment or patch; cut of a via
        self.rects = rects         # [(layer, rect)]
        self.points = points
        self.via = via
        self.kept = True


def parse_wiring(lines, tech, net):
    """Elements of a net's wiring lines, one element a line."""
    elements = []
    for number, line in enumerate(lines):
        text = line.strip()
        text = re.sub(r"^\+\s*ROUTED\s+", "", text)
        text = re.sub(r"^NEW\s+", "", text)
        text = text.rstrip(";").strip()
        if not text:
            continue
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        if layer not in tech.width:
            fail("net %s: unknown layer in %r" % (net, line))
        rest = words[1:]
        points = []
        via = None
        patch = None
        index = 0
        last = None
        while index < len(rest):
            if rest[index] == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((x, y, ext))
                last = (x, y)
                index = close + 1
            elif rest[index] == "RECT":
                close = rest.index(")", index)
                patch = tuple(int(v) for v in rest[index + 2:close])
                index = close + 1
            elif rest[index] in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
                fail("net %s: %s in %r is not read" % (net, rest[index], line))
            else:
                via = rest[index]
                index += 1
        if patch is not None:
            if len(points) != 1 or via:
                fail("net %s: patch line not read: %r" % (net, line))
            x, y, _ = points[0]
            rect = (x + patch[0], y + patch[1], x + patch[2], y + patch[3])
            elements.append(Element(number, "patch", layer, [(layer, rect)], points=points))
        elif via is not None:
            if len(points) != 1:
                fail("net %s: a segment and a via on one line: %r" % (net, line))
            if via not in tech.vias:
                fail("net %s: via %s has no shapes" % (net, via))
            x, y, _ = points[0]
            rects = [(l, (x + r[0], y + r[1], x + r[2], y + r[3])) for l, r in tech.vias[via]]
            cut = [l for l, _ in rects if tech.kind.get(l) == "CUT"]
            if not cut:
                fail("net %s: via %s has no cut" % (net, via))
            elements.append(Element(number, "via", cut[0], rects, points=points, via=via))
        else:
            if len(points) != 2:
                fail("net %s: path line not read: %r" % (net, line))
            (x1, y1, _), (x2, y2, _) = points
            if x1 != x2 and y1 != y2:
                fail("net %s: diagonal segment %r" % (net, line))
            rect = segment_rect(tech, layer, points)
            elements.append(Element(number, "seg", layer, [(layer, rect)], points=points))
    return elements


def contacts(element, other):
    """Whether two elements share metal (or a via's cut)."""
    for layer_a, rect_a in element.rects:
        for layer_b, rect_b in other.rects:
            if layer_a == layer_b and touch(rect_a, rect_b):
                return True
    return False


def pin_contacts(element, shapes):
    for layer_a, rect_a in element.rects:
        for layer_b, rect_b in shapes:
            if layer_a == layer_b and overlap(rect_a, rect_b):
                return True
    return False


# ----------------------------------------------------------------------------
# Pruning
# ----------------------------------------------------------------------------

def attach(element, other):
    """Where another element meets a segment: a coordinate along its axis."""
    (x1, y1, _), (x2, y2, _) = element.points
    horizontal = y1 == y2
    lo, hi = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
    layer, rect = element.rects[0]
    spans = []
    for layer_b, rect_b in other:
        if layer_b == layer and touch(rect, rect_b):
            if horizontal:
                spans.append((max(rect[0], rect_b[0]), min(rect[2], rect_b[2])))
            else:
                spans.append((max(rect[1], rect_b[1]), min(rect[3], rect_b[3])))
    if not spans:
        return None
    middle = (min(s[0] for s in spans) + max(s[1] for s in spans)) // 2
    return min(max(middle, lo), hi)


def segment_rect(tech, layer, points):
    (x1, y1, e1), (x2, y2, e2) = points
    half = tech.width[layer] // 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        lo, hi = ((x1, e1), (x2, e2)) if x1 <= x2 else ((x2, e2), (x1, e1))
        return (lo[0] - lo[1], y1 - half, hi[0] + hi[1], y1 + half)
    lo, hi = ((y1, e1), (y2, e2)) if y1 <= y2 else ((y2, e2), (y1, e1))
    return (x1 - half, lo[0] - lo[1], x1 + half, hi[0] + hi[1])


def prune(elements, pins, fixed_level, tech, seeds):
    """Removes the wiring that served only the pins that left, below fixed_level.

    pins maps each remaining pin to its shapes; seeds are the elements on
    the pins that left. Removal spreads from the seeds to
    their neighbours: a via goes when one of its metals reaches nothing; a
    segment goes when all that it meets lies at one place, and loses the end
    beyond the last thing that it meets. Elements at or above fixed_level
    stay. A patch stays while it lies on a kept element."""
    wires = [e for e in elements if e.kind != "patch"]
    neighbours = {id(e): [o for o in wires if o is not e and contacts(e, o)] for e in wires}
    pin_of = {id(e): [p for p, shapes in pins.items() if pin_contacts(e, shapes)] for e in wires}
    queue = list(seeds)
    while queue:
        element = queue.pop(0)
        if not element.kept or tech.level(element.layer) >= fixed_level:
            continue
        alive = [o for o in neighbours[id(element)] if o.kept]
        reached = [o.rects for o in alive] + [pins[p] for p in pin_of[id(element)]]
        if element.kind == "via":
            sides = []
            for layer, rect in element.rects:
                if tech.kind.get(layer) == "ROUTING":
                    sides.append(any(layer == l2 and touch(rect, r2) for o in alive for l2, r2 in o.rects)
                                 or any(layer == l2 and overlap(rect, r2)
                                        for p in pin_of[id(element)] for l2, r2 in pins[p]))
            if all(sides):
                continue
            element.kept = False
        elif element.kind == "seg":
            places = sorted({attach(element, shapes) for shapes in reached} - {None})
            width = tech.width[element.layer]
            single = not places or places[-1] - places[0] <= width
            if single and all(contacts(a, b) for a in alive for b in alive if a is not b) \
                    and not pin_of[id(element)]:
                # a via left with no wire on this layer keeps a piece of the
                # segment of the layer's minimum area
                def on_layer(o):
                    rect = [r for l, r in o.rects if l == element.layer][0]
                    return [n for n in neighbours[id(o)] if n.kept and n is not element
                            and any(l == element.layer and touch(rect, r) for l, r in n.rects)]
                lone = [o for o in alive if o.kind == "via" and on_layer(o)
                        and all(n.kind == "via" for n in on_layer(o))]
                if not lone:
                    element.kept = False
                else:
                    (x1, y1, _), (x2, y2, _) = element.points
                    horizontal = y1 == y2
                    lo, hi = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
                    at = lone[0].points[0][0] if horizontal else lone[0].points[0][1]
                    least = -(-int(tech.area.get(element.layer, 0)) // width) - width
                    new_lo, new_hi = (at, min(hi, at + least)) if hi - at >= at - lo else (max(lo, at - least), at)
                    if (new_lo, new_hi) != (lo, hi):
                        if horizontal:
                            element.points = [(new_lo, y1, None), (new_hi, y1, None)]
                        else:
                            element.points = [(x1, new_lo, None), (x1, new_hi, None)]
                        element.rects = [(element.layer, segment_rect(tech, element.layer, element.points))]
                        element.trimmed = True
                    continue
            else:
                (x1, y1, e1), (x2, y2, e2) = element.points
                horizontal = y1 == y2
                lo, hi = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
                new_lo, new_hi = max(lo, places[0]), min(hi, places[-1])
                if (new_lo, new_hi) == (lo, hi) or new_hi <= new_lo:
                    continue
                # a trimmed end keeps the layer's minimum area, within the old extent
                least = -(-int(tech.area.get(element.layer, 0)) // width) - width
                if new_hi - new_lo < least:
                    grow = least - (new_hi - new_lo)
                    if new_hi < hi:
                        new_hi = min(hi, new_hi + grow)
                    if new_hi - new_lo < least and new_lo > lo:
                        new_lo = max(lo, new_hi - least)
                if (new_lo, new_hi) == (lo, hi):
                    continue
                if horizontal:
                    element.points = [(new_lo, y1, None), (new_hi, y1, None)]
                else:
                    element.points = [(x1, new_lo, None), (x1, new_hi, None)]
                element.rects = [(element.layer, segment_rect(tech, element.layer, element.points))]
                element.trimmed = True
        else:
            continue
        queue.extend(o for o in neighbours[id(element)] if o.kept)
    for patch in (e for e in elements if e.kind == "patch"):
        patch.kept = any(o.kept and contacts(patch, o) for o in wires)


def main():
    if len(sys.argv) < 7:
        fail("usage: keep_plan.py CHANGE.def BASE.def NETS.txt REPORTS_DIR KEPT.def LEF...")
    change_path, base_path, nets_path, reports, kept_path = sys.argv[1:6]
    lef_paths = sys.argv[6:]

    change = Def(change_path)
    base = Def(base_path)
    tech = Tech(lef_paths, change.dbu)
    change.vias(tech)
    fixed_level = tech.level("V4")
    landing_area = tech.area["M4"]
    routing_top = tech.level("M4")

    touched = [line.strip() for line in open(nets_path) if line.strip()]
    escaped = {name.replace("[", "\\[").replace("]", "\\]"): name for name in touched}

    places = change.components()
    io_pins = change.io_pins()
    change_nets = change.entries("NETS")
    base_nets = base.entries("NETS")

    def shapes_of(pin):
        inst, term = pin
        if inst == "PIN":
            if term not in io_pins:
                fail("port %s has no shapes" % term)
            return io_pins[term]
        if inst not in places:
            fail("cell %s is not placed" % inst)
        master, origin, orient = places[inst]
        size, terms = tech.macros[master]
        if term not in terms:
            fail("%s has no pin %s" % (master, term))
        return [(layer, place(rect, origin, orient, size)) for layer, rect in terms[term]]

    def split_entry(defn, first, last):
        """Header lines (name, pins, properties) and wiring lines of a net entry."""
        head, wiring = [], []
        in_wiring = False
        for number in range(first, last + 1):
            line = defn.lines[number]
            if re.match(r"\s*\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", line) or in_wiring:
                if not in_wiring and re.match(r"\s*\+\s*(FIXED|COVER|NOSHIELD)\b", line):
                    fail("wiring kind not read in %r" % line)
                in_wiring = True
                wiring.append(line)
            else:
                head.append(line)
        if wiring and wiring[-1].rstrip().endswith(";"):
            wiring[-1] = wiring[-1].rstrip()[:-1].rstrip()
            return head, wiring, True
        return head, wiring, False

    plan = {}
    stubs = []
    summary = collections.Counter()
    reports_lines = []
    for name in escaped:
        if name not in change_nets:
            fail("touched net %s is not in %s" % (escaped[name], change_path))
        first, last = change_nets[name]
        head, wiring, _ = split_entry(change, first, last)
        pins_now = net_pins(" ".join(head))
        if name in base_nets:
            bfirst, blast = base_nets[name]
            bhead, _, _ = split_entry(base, bfirst, blast)
            pins_base = net_pins(" ".join(bhead))
        else:
            pins_base = []
        leaving = [p for p in pins_base if p not in pins_now]
        joining = [p for p in pins_now if p not in pins_base]
        staying = [p for p in pins_now if p in pins_base]
        if any(re.search(r"\+\s*(NONDEFAULTRULE|SHAPE)", line) for line in head):
            fail("net %s has a rule or shape that is not read" % escaped[name])
        elements = parse_wiring(wiring, tech, escaped[name])
        # the wiring of the remaining pins, with no limit of layer, to find stubs
        pins = {p: shapes_of(p) for p in staying}
        gone = [shape for p in leaving for shape in shapes_of(p)]
        seeds = [e for e in elements if e.kind != "patch" and pin_contacts(e, gone)]
        prune(elements, pins, fixed_level, tech, seeds)
        # A pin that leaves this net joins another one. Kept M2 over such a
        # pin would shut the new net out of it: that wiring goes too, with
        # what then serves nothing, and the router joins the pieces that are
        # left again (role rejoin).
        over = []
        for pin in leaving:
            for layer, rect in shapes_of(pin):
                if layer != "M1":
                    continue
                for e in elements:
                    if e.kept and e.kind != "patch" and tech.level(e.layer) < fixed_level \
                            and any(l == "M2" and overlap(r, rect) for l, r in e.rects):
                        over.append(e)
        for e in over:
            e.kept = False
        if over:
            seeds = [o for o in elements if o.kept and o.kind != "patch" and any(contacts(o, e) for e in over)]
            prune(elements, pins, fixed_level, tech, seeds)
        removed = [e for e in elements if not e.kept]

        # Stubs: kept parts at V4 and above that lead only to a V4 whose M4
        # lost its wiring. Each such V4 keeps an M4 landing.
        landings = []
        kept = [e for e in elements if e.kept]
        for via in (e for e in kept if e.kind == "via" and e.layer == "V4"):
            m4 = [r for l, r in via.rects if l == "M4"][0]
            # a patch is no wire: a V4 whose M4 keeps only a patch needs a landing
            below = [o for o in kept if o is not via and o.kind != "patch"
                     and any(l == "M4" and touch(m4, r) for l, r in o.rects)]
            if below:
                continue
            # landing: keep the removed M4 segment at the via, cut to the
            # length that gives the layer's minimum area
            lost = [o for o in removed if o.kind == "seg" and o.layer == "M4" and touch(m4, o.rects[0][1])]
            x, y, _ = via.points[0]
            width = tech.width["M4"]
            half = width // 2
            length = int(-(-landing_area // width)) - width + 1
            if lost:
                (x1, y1, _), (x2, y2, _) = lost[0].points
                far = (x2, y2) if (x1, y1) == (x, y) else (x1, y1)
                if far[1] != y:
                    fail("net %s: M4 segment at a V4 is not horizontal" % escaped[name])
                end = x + length if far[0] > x else x - length
            else:
                end = x + length
            landings.append(("M4", (x, y), (end, y)))

        # Stubs: the kept wiring at V4 and above that no remaining pin needs,
        # found by pruning a copy with no layer kept; one stub for each
        # connected piece, with its layers and length.
        if landings:
            trial = parse_wiring(wiring, tech, escaped[name])
            for t, e in zip(trial, elements):
                t.kept = e.kept
            fours = [t for t, e in zip(trial, elements) if e.kept and e.kind == "via" and e.layer == "V4"
                     and (e.points[0][0], e.points[0][1]) in [(x1, y1) for _, (x1, y1), _ in landings]]
            for t in fours:
                t.kept = False
            seeds = [o for o in trial if o.kept and o.kind != "patch" and any(contacts(o, f) for f in fours)]
            prune(trial, pins, len(tech.order), tech, seeds)
            loose = [t for t, e in zip(trial, elements) if e.kept and not t.kept and t.kind != "patch"]
            pieces = []
            for element in loose:
                joined = [piece for piece in pieces if any(contacts(element, o) for o in piece)]
                merged = [element] + [o for piece in joined for o in piece]
                pieces = [piece for piece in pieces if piece not in joined] + [merged]
            for piece in pieces:
                length_um = sum(abs(t.points[0][0] - t.points[1][0]) + abs(t.points[0][1] - t.points[1][1])
                                for t in piece if t.kind == "seg") / change.dbu
                layers = sorted({t.layer for t in piece} | {"M4"}, key=tech.level)
                fours = [t for t in piece if t.kind == "via" and t.layer == "V4"]
                x, y, _ = fours[0].points[0] if fours else piece[0].points[0]
                stubs.append((escaped[name], x, y, "-".join(layers), length_um, len(fours)))

        kept_lines = []
        for e in elements:
            if not e.kept:
                continue
            if getattr(e, "trimmed", False):
                (x1, y1, _), (x2, y2, _) = e.points
                kept_lines.append("      NEW %s ( %d %d ) ( %d %d )" % (e.layer, x1, y1, x2, y2))
                summary["segments_trimmed"] += 1
            else:
                kept_lines.append(wiring[e.line])
        for layer, (x1, y1), (x2, y2) in landings:
            kept_lines.append("      NEW %s ( %d %d ) ( %d * )" % (layer, x1, y1, x2))
        has_metal_low = any(e.kept and e.kind != "via" and tech.level(e.layer) <= routing_top for e in elements) \
            or bool(landings)
        if joining and has_metal_low:
            role = "branch"
        elif joining or (len(pins_now) > 1 and not kept_lines):
            role = "route"
        elif over:
            role = "rejoin"
        else:
            role = "hold"
        plan[name] = dict(head=head, kept=kept_lines, elements=elements, landings=landings, role=role,
                          joining=joining, staying=staying, leaving=leaving, pins=pins_now)
        summary["nets"] += 1
        summary["nets_" + role] += 1
        summary["pins_left"] += len(leaving)
        summary["pins_joined"] += len(joining)
        summary["elements_removed"] += len(removed)
        summary["elements_kept"] += len(elements) - len(removed)
        summary["removed_above_M4"] += sum(1 for e in removed if tech.level(e.layer) >= fixed_level)
        reports_lines.append("%-40s %-6s left %3d joined %3d staying %3d removed %4d kept %4d landings %d"
                             % (escaped[name], role, len(leaving), len(joining), len(staying),
                                len(removed), len(elements) - len(removed), len(landings)))
    if summary["removed_above_M4"]:
        fail("wiring at V4 or above would be removed")

    # ------------------------------------------------------------------
    # KEPT.def: the touched nets' entries with their reduced wiring
    # ------------------------------------------------------------------
    def entry(head, wiring_lines):
        lines = [line for line in head]
        if wiring_lines:
            first = re.sub(r"^\s*NEW\s+", "      + ROUTED ", wiring_lines[0]) \
                if not re.match(r"\s*\+\s*ROUTED", wiring_lines[0]) else wiring_lines[0]
            lines.append(first)
            lines.extend(re.sub(r"^\s*\+\s*ROUTED\s+", "      NEW ", l) for l in wiring_lines[1:])
        if lines[-1].rstrip().endswith(";"):
            return lines
        lines[-1] = lines[-1].rstrip() + " ;"
        return lines

    by_first = {change_nets[name][0]: name for name in plan}
    start, end = change.section["NETS"]
    out = change.lines[:start + 1]
    number = start + 1
    while number < end:
        if number in by_first:
            name = by_first[number]
            out.extend(entry(plan[name]["head"], plan[name]["kept"]))
            number = change_nets[name][1] + 1
        else:
            out.append(change.lines[number])
            number += 1
    out.extend(change.lines[end:])
    open(kept_path, "w").write("\n".join(out))

    route_nets = [escaped[name] for name in plan if plan[name]["role"] != "hold"]

    # The router removes regular wire that ends in nothing, so each stub of a
    # net that is routed ends in a terminal of its own net on its M4
    # landing, for the routing only.
    terminals = []
    for name in plan:
        if plan[name]["role"] == "hold":
            continue
        half = tech.width["M4"] // 2
        for layer, (x1, y1), (x2, y2) in plan[name]["landings"]:
            terminals.append("%s %s %d %d %d %d" % (name.replace("\\", ""), layer, min(x1, x2) - half, y1 - half,
                                                   max(x1, x2) + half, y1 + half))

    with open(reports + "/keep_nets.txt", "w") as out:
        out.write("# Written by eco/keep_plan.py: each touched net, its role in the routing (branch:\n"
                  "# new pins joined to its kept wiring; route: all pins; hold: no new pin; rejoin:\n"
                  "# no new pin, its M2 over a pin that left it removed, its pieces joined again)\n")
        out.write("\n".join(reports_lines) + "\n")
    with open(reports + "/keep_stubs.txt", "w") as out:
        out.write("# Written by eco/keep_plan.py: wiring kept above a V4 whose pin left, with an M4 landing\n")
        out.write("# net x y layers length_um v4_vias\n")
        for stub in stubs:
            out.write("%s %d %d %s %.3f %d\n" % stub)
        out.write("stubs %d, length %.3f um\n" % (len(stubs), sum(s[4] for s in stubs)))
    with open(reports + "/route_nets.txt", "w") as out:
        out.write("\n".join(route_nets) + "\n")
    summary["stubs"] = len(stubs)
    with open(reports + "/keep_terminals.txt", "w") as out:
        out.write("\n".join(terminals) + ("\n" if terminals else ""))
    with open(reports + "/keep_summary.txt", "w") as out:
        for key in sorted(summary):
            out.write("%s %d\n" % (key, summary[key]))
    print("keep_plan: " + ", ".join("%s %d" % (k, summary[k]) for k in sorted(summary)))


if __name__ == "__main__":
    main()
