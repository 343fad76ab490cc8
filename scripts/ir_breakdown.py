#!/usr/bin/env python3
"""Static drop of one supply net, rebuilt from the resistor currents of the sign-off solver and taken
apart by layer along the path of largest current."""

import argparse
import heapq
import math
import re
import sys
import tomllib

import numpy as np

# Sheet resistance of each metal (ohm per square) and resistance of one cut (ohm), as the sign-off
# solver sets them on the layers.
LAYER_OHMS = {
    "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2, "M4": 0.487, "V4": 11.8,
    "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401, "V7": 8.2, "M8": 0.401, "V8": 6.3,
    "M9": 0.401,
}

GRID = 10000
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# A node of a via resistor can lie beyond the cut array, because the solver merges the nodes of the
# cuts on each layer, and the merged node may come from the next via's array.
VIA_REACH = 0.5

# The solver splits a rail's row of V1 cuts into resistors between nearby M1 and M2 nodes. The cuts
# are shared by the nearest node on each side, which matches the solver's pairs for about 99% of
# them, and a resistor that gets no cut here takes one.
MIN_CUTS = 1.0

PIN_REACH = 2.0

FIFO_MASTER = "fakeregfile_64x64"
BUFFER_MASTER = "fakeram7_256x256"

GROUPS = [
    ("m9", "M9 straps"),
    ("v8", "V8 cuts (M8 to M9)"),
    ("m8", "M8 straps"),
    ("v7", "V7 cuts (M7 to M8)"),
    ("m7", "M7 straps"),
    ("v6", "V6 cuts (M6 to M7)"),
    ("m6", "M6 straps"),
    ("v5", "V5 cuts (M5 to M6)"),
    ("m5", "M5 straps"),
    ("stack", "via stacks M2 to M5"),
    ("macro", "M4 macro pins and their V4 cuts"),
    ("rails", "M1 and M2 rails with V1"),
]


class Unreadable(Exception):
    pass


def read_currents(path):
    layers = ([], [])
    coords = []
    amps = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != CURRENT_HEADER:
            raise Unreadable("%s: header is not %s" % (path, ",".join(CURRENT_HEADER)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise Unreadable("%s:%d: %d fields: %s" % (path, number, len(fields), line.strip()[:80]))
            try:
                coords.append((float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])))
                amps.append(float(fields[6]))
            except ValueError:
                raise Unreadable("%s:%d: not a number: %s" % (path, number, line.strip()[:80]))
            layers[0].append(fields[0])
            layers[1].append(fields[3])
    if not amps:
        raise Unreadable("%s holds no resistors" % path)
    coords = np.rint(np.array(coords) * GRID).astype(np.int64)
    return layers, coords, np.array(amps)


def read_voltages(path, net):
    names = []
    places = []
    volts = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            raise Unreadable("%s: header is not %s" % (path, ",".join(VOLTAGE_HEADER)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6 or fields[1] != net:
                raise Unreadable("%s:%d: not a %s pin: %s" % (path, number, net, line.strip()[:80]))
            try:
                places.append((float(fields[3]), float(fields[4])))
                volts.append(float(fields[5]))
            except ValueError:
                raise Unreadable("%s:%d: not a number: %s" % (path, number, line.strip()[:80]))
            names.append(fields[0])
    if not names:
        raise Unreadable("%s holds no pins" % path)
    return names, np.rint(np.array(places) * GRID).astype(np.int64), np.array(volts)


def read_lef(paths):
    order = []
    cut_classes = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            order.append((name, kind.group(1)))
            classes = re.search(r'LEF58_CUTCLASS\s+"(.*?)"', body, re.S)
            if classes:
                for item in classes.group(1).split(";"):
                    words = item.split()
                    if len(words) < 4 or words[0] != "CUTCLASS" or "WIDTH" not in words:
                        continue
                    width = float(words[words.index("WIDTH") + 1])
                    length = float(words[words.index("LENGTH") + 1]) if "LENGTH" in words else width
                    cuts = int(words[words.index("CUTS") + 1]) if "CUTS" in words else 1
                    cut_classes.setdefault(name, []).append((width, length, cuts))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\S+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.S | re.M):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        rects.append((layer,) + tuple(float(v) for v in words[1:5]))
                pins[pin.group(1)] = rects
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "class": kind.group(1) if kind else "", "pins": pins}
    routing = [name for name, kind in order if kind == "ROUTING"]
    cut_between = {}
    for index, (name, kind) in enumerate(order):
        if kind == "CUT" and 0 < index < len(order) - 1:
            below, above = order[index - 1], order[index + 1]
            if below[1] == "ROUTING" and above[1] == "ROUTING":
                cut_between[(below[0], above[0])] = name
    return routing, cut_between, cut_classes, macros


def cut_count(layer, width, height, cut_classes):
    # A bar cut counts as the CUTS of its LEF58 cut class, as it does for the solver, so a V5 bar of
    # 0.024 x 0.288 um is 8 cuts.
    short, long = sorted((width, height))
    for class_width, class_length, cuts in cut_classes.get(layer, []):
        if abs(short - class_width) < 1e-4 and abs(long - class_length) < 1e-4:
            return cuts
    return 1


def def_section(text, name, path):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.find("\nEND %s" % name)
    if not start or end < 0:
        raise Unreadable("%s has no %s section" % (path, name))
    return text[start.end():end]


def read_via_definitions(section, dbu):
    vias = {}
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.replace("(", " ").replace(")", " ").split()
        if words[0] != "-":
            raise Unreadable("unreadable via definition: %s" % statement[:80])
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            def numbers(key, count):
                if key not in words:
                    return None
                at = words.index(key)
                return [int(v) for v in words[at + 1:at + 1 + count]]
            if "PATTERN" in words:
                raise Unreadable("via %s has a cut pattern, which is not read" % name)
            cut_x, cut_y = numbers("CUTSIZE", 2)
            at = words.index("LAYERS")
            bottom, cut, top = words[at + 1:at + 4]
            space_x, space_y = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rows, cols = numbers("ROWCOL", 2) or (1, 1)
            origin = numbers("ORIGIN", 2) or (0, 0)
            offset = numbers("OFFSET", 4) or (0, 0, 0, 0)
            span_x = cols * cut_x + (cols - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for row in range(rows):
                for col in range(cols):
                    x0 = origin[0] - span_x / 2 + col * (cut_x + space_x)
                    y0 = origin[1] - span_y / 2 + row * (cut_y + space_y)
                    shapes.append((cut, x0, y0, x0 + cut_x, y0 + cut_y))
            for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                          (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                x0 = origin[0] + dx - span_x / 2 - ex
                y0 = origin[1] + dy - span_y / 2 - ey
                shapes.append((layer, x0, y0, x0 + span_x + 2 * ex, y0 + span_y + 2 * ey))
        else:
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                layer = match.group(1)
                x0, y0, x1, y1 = (int(v) for v in match.groups()[1:])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if not shapes:
                raise Unreadable("via %s has neither a rule nor rectangles" % name)
        vias[name] = [(layer,) + tuple(v / dbu for v in box) for layer, *box in shapes]
    return vias


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_special_net(section, net, dbu, via_definitions):
    match = re.search(r"^\s*- %s\b(.*?);" % re.escape(net), section, re.S | re.M)
    if not match:
        raise Unreadable("SPECIALNETS has no net %s" % net)
    body = match.group(1)
    start = re.search(r"\+ (ROUTED|FIXED|COVER)\b", body)
    if not start:
        raise Unreadable("special net %s has no routing" % net)
    wires = []
    vias = []
    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", body[start.start():]):
        segment = re.split(r"\+ (?!SHAPE|STYLE|MASK)[A-Z]+", segment)[0]
        segment = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", " ", segment)
        head = segment.split()
        if len(head) < 2:
            continue
        layer, width = head[0], int(head[1]) / dbu
        rest = segment.split(None, 2)[2] if len(head) > 2 else ""
        points = []
        last = [None, None]
        for token in re.finditer(r"\([^)]*\)|\S+", rest):
            text = token.group(0)
            if text.startswith("("):
                point = POINT.fullmatch(text)
                if not point:
                    raise Unreadable("unreadable point %s in special net %s" % (text, net))
                for axis in (0, 1):
                    value = point.group(axis + 1)
                    if value != "*":
                        last[axis] = int(value)
                points.append((last[0] / dbu, last[1] / dbu))
            elif text in via_definitions:
                vias.append((text, points[-1][0], points[-1][1]))
            else:
                raise Unreadable("special net %s: unknown via or keyword %s" % (net, text))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wires.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
    if not wires:
        raise Unreadable("special net %s has no wires" % net)
    return wires, vias


def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    px, py = origin
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "FE":
            corners.append((y, x))
        elif orient == "FW":
            corners.append((height - y, width - x))
        else:
            raise Unreadable("unknown orientation %s" % orient)
    (ax, ay), (bx, by) = corners
    return (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))


def read_def(path, net, macros):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("%s has no units" % path)
    dbu = float(units.group(1))
    via_definitions = read_via_definitions(def_section(text, "VIAS", path), dbu)
    wires, vias = read_special_net(def_section(text, "SPECIALNETS", path), net, dbu, via_definitions)

    blocks = [name for name, cell in macros.items() if cell["class"] == "BLOCK"]
    placed = []
    if blocks:
        pattern = re.compile(r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;"
                             % "|".join(re.escape(name) for name in blocks), re.M)
        for match in pattern.finditer(def_section(text, "COMPONENTS", path)):
            name, master, x, y, orient = match.groups()
            placed.append((name, master, (int(x) / dbu, int(y) / dbu), orient))
    return {"via_definitions": via_definitions, "wires": wires, "vias": vias, "macros": placed}


def read_pins(path, net):
    """The net's block pin shapes from the DEF, as (layer, x0, y0, x1, y1) in um."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    boxes = []
    for statement in def_section(text, "PINS", path).split(";"):
        if not re.search(r"\+ NET %s\b" % re.escape(net), statement):
            continue
        for port in statement.split("+ PORT")[1:] or [statement]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise Unreadable("a pin of %s in %s has no place" % (net, path))
            if place.group(3) != "N":
                raise Unreadable("a pin of %s in %s is turned %s" % (net, path, place.group(3)))
            px, py = int(place.group(1)), int(place.group(2))
            for shape in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(v) for v in shape.groups()[1:])
                boxes.append((shape.group(1), (px + x0) / dbu, (py + y0) / dbu, (px + x1) / dbu, (py + y1) / dbu))
    return boxes


def contained(low, high, rects):
    """Index of the first rectangle that holds each box (low, high), or -1."""
    found = np.full(len(low), -1)
    if not len(low):
        return found
    orders = [np.argsort(low[:, axis], kind="stable") for axis in (0, 1)]
    keys = [low[orders[axis], axis] for axis in (0, 1)]
    for index, (x0, y0, x1, y1) in enumerate(rects):
        axis = 1 if (y1 - y0) <= (x1 - x0) else 0
        lower = (x0, y0)[axis]
        upper = (x1, y1)[axis]
        chosen = orders[axis][np.searchsorted(keys[axis], lower, "left"):np.searchsorted(keys[axis], upper, "right")]
        if not len(chosen):
            continue
        inside = ((low[chosen, 0] >= x0) & (low[chosen, 1] >= y0) & (high[chosen, 0] <= x1) & (high[chosen, 1] <= y1)
                  & (found[chosen] < 0))
        found[chosen[inside]] = index
    return found


class Rail:
    def __init__(self, args):
        self.net = args.net
        self.supply = args.supply
        self.routing, self.cut_between, self.cut_classes, self.cells = read_lef(args.lef)
        if not self.routing:
            raise Unreadable("no routing layers in the LEF files")
        self.design = read_def(args.def_file, args.net, self.cells)
        config = tomllib.load(open(args.config, "rb"))
        # Without feed points of its own, sign-off feeds the net over its block pins.
        self.sources = config.get("power", {}).get("sources", {}).get(args.net)
        self.pin_boxes = []
        if self.sources is None:
            # fed over its pins on their highest layer
            shapes = [shape for shape in read_pins(args.def_file, args.net) if shape[0] in self.routing]
            if not shapes:
                raise Unreadable("%s has no [power] sources.%s and the DEF no pin of %s"
                                 % (args.config, args.net, args.net))
            self.pin_layer = max((shape[0] for shape in shapes), key=self.routing.index)
            self.pin_boxes = [shape[1:] for shape in shapes if shape[0] == self.pin_layer]
            self.sources = [(self.pin_layer, (x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in self.pin_boxes]
        self.layers, self.coords, self.current = read_currents(args.currents)
        self.pin_names, self.pin_places, self.pin_volts = read_voltages(args.voltages, args.net)

    def build(self):
        level = {name: index for index, name in enumerate(self.routing)}
        for side in (0, 1):
            unknown = set(self.layers[side]) - set(level)
            if unknown:
                raise Unreadable("resistors on unknown layers %s" % ", ".join(sorted(unknown)))
        level0 = np.array([level[name] for name in self.layers[0]])
        level1 = np.array([level[name] for name in self.layers[1]])
        del self.layers
        self.routing = self.routing[:max(level0.max(), level1.max()) + 1]

        # nodes from both ends of every resistor
        keys = np.concatenate([(level0 << 48) | (self.coords[:, 0] << 24) | self.coords[:, 1],
                               (level1 << 48) | (self.coords[:, 2] << 24) | self.coords[:, 3]])
        unique, inverse = np.unique(keys, return_inverse=True)
        count = len(level0)
        self.node0, self.node1 = inverse[:count], inverse[count:]
        self.node_level = unique >> 48
        self.node_x = ((unique >> 24) & ((1 << 24) - 1)) / GRID
        self.node_y = (unique & ((1 << 24) - 1)) / GRID
        del self.coords

        if np.any(self.current < 0):
            raise Unreadable("negative currents; the direction would have to come from the sign")
        same = level0 == level1
        if np.any(np.abs(level0 - level1) > 1):
            raise Unreadable("resistors that skip a layer")

        # resistance of every resistor
        self.edge_low = np.minimum(level0, level1)
        self.is_via = ~same
        self.resistance = np.full(count, np.nan)
        self.macro_of_node = self.macro_areas()
        self.metal_resistance(same)
        self.via_resistance()
        missing = np.isnan(self.resistance)
        if missing.any():
            first = np.flatnonzero(missing)[0]
            raise Unreadable("%d resistors lie on no shape of %s, first at %s (%.4f, %.4f)"
                             % (missing.sum(), self.net, self.routing[self.edge_low[first]],
                                self.node_x[self.node0[first]], self.node_y[self.node0[first]]))
        self.drop = self.current * self.resistance

    def macro_areas(self):
        owner = np.full(len(self.node_level), -1)
        self.macro_list = []
        for name, master, origin, orient in self.design["macros"]:
            cell = self.cells[master]
            box = place((0, 0) + cell["size"], origin, orient, cell["size"])
            layers = [self.routing.index(rect[0]) for rect in cell["pins"].get(self.net, []) if rect[0] in self.routing]
            if not layers:
                raise Unreadable("macro %s has no %s pin shapes" % (master, self.net))
            inside = ((self.node_x >= box[0]) & (self.node_x <= box[2]) & (self.node_y >= box[1]) &
                      (self.node_y <= box[3]) & np.isin(self.node_level, layers))
            owner[inside] = len(self.macro_list)
            self.macro_list.append((name, master, box))
        return owner

    def metal_resistance(self, same):
        rects = {}
        for layer, x0, y0, x1, y1, width in self.design["wires"]:
            half = width / 2
            rects.setdefault(layer, [[], []])[0].append((x0 - half, y0 - half, x1 + half, y1 + half, width))
        for name, master, origin, orient in self.design["macros"]:
            cell = self.cells[master]
            for layer, *rect in cell["pins"].get(self.net, []):
                box = place(rect, origin, orient, cell["size"])
                rects.setdefault(layer, [[], []])[0].append(box + (min(box[2] - box[0], box[3] - box[1]),))
        for name, x, y in self.design["vias"]:
            for layer, x0, y0, x1, y1 in self.design["via_definitions"][name]:
                if layer in LAYER_OHMS and layer.startswith("M"):
                    rects.setdefault(layer, [[], []])[1].append((x + x0, y + y0, x + x1, y + y1,
                                                                 min(x1 - x0, y1 - y0)))
        slack = 1e-4
        for index, layer in enumerate(self.routing):
            chosen = np.flatnonzero(same & (self.edge_low == index))
            if not len(chosen):
                continue
            a, b = self.node0[chosen], self.node1[chosen]
            low = np.stack([np.minimum(self.node_x[a], self.node_x[b]) + slack,
                            np.minimum(self.node_y[a], self.node_y[b]) + slack], 1)
            high = np.stack([np.maximum(self.node_x[a], self.node_x[b]) - slack,
                             np.maximum(self.node_y[a], self.node_y[b]) - slack], 1)
            widths = np.full(len(chosen), np.nan)
            # wires and pins first, then via pads
            for shapes in rects.get(layer, [[], []]):
                left = np.isnan(widths)
                if not left.any() or not shapes:
                    continue
                shapes = np.array(shapes)
                found = contained(low[left], high[left], shapes[:, :4])
                hit = found >= 0
                widths[np.flatnonzero(left)[hit]] = shapes[found[hit], 4]
            length = np.hypot(self.node_x[b] - self.node_x[a], self.node_y[b] - self.node_y[a])
            self.resistance[chosen] = LAYER_OHMS[layer] * length / widths

    def via_resistance(self):
        per_layer = {}
        for name, x, y in self.design["vias"]:
            definition = self.design["via_definitions"][name]
            metals = sorted({layer for layer, *_ in definition if layer in self.routing}, key=self.routing.index)
            if len(metals) != 2:
                raise Unreadable("via %s does not join two routing layers" % name)
            cut = self.cut_between.get(tuple(metals))
            cuts = [(x + x0, y + y0, x + x1, y + y1, cut_count(cut, x1 - x0, y1 - y0, self.cut_classes))
                    for layer, x0, y0, x1, y1 in definition if layer == cut]
            if not cuts:
                raise Unreadable("via %s has no cuts on %s" % (name, cut))
            per_layer.setdefault(self.routing.index(metals[0]), []).append(np.array(cuts))
        self.cut_report = {}
        for low_level, instances in per_layer.items():
            chosen = np.flatnonzero(self.is_via & (self.edge_low == low_level))
            if not len(chosen):
                continue
            lower = np.where(self.node_level[self.node0[chosen]] == low_level, self.node0[chosen], self.node1[chosen])
            upper = np.where(self.node_level[self.node0[chosen]] == low_level, self.node1[chosen], self.node0[chosen])
            middle = np.stack([(self.node_x[lower] + self.node_x[upper]) / 2,
                               (self.node_y[lower] + self.node_y[upper]) / 2], 1)
            boxes = np.array([[c[:, 0].min(), c[:, 1].min(), c[:, 2].max(), c[:, 3].max()] for c in instances])
            owner = self.nearest_box(middle, boxes)
            if np.any(owner < 0):
                first = chosen[np.flatnonzero(owner < 0)[0]]
                raise Unreadable("%d %s resistors have no via within %.1f um, first at (%.4f, %.4f)"
                                 % ((owner < 0).sum(), self.cut_between[(self.routing[low_level],
                                                                         self.routing[low_level + 1])],
                                    VIA_REACH, self.node_x[self.node0[first]], self.node_y[self.node0[first]]))
            order = np.argsort(owner, kind="stable")
            bounds = np.searchsorted(owner[order], np.arange(len(instances) + 1))
            ohms = LAYER_OHMS[self.cut_between[(self.routing[low_level], self.routing[low_level + 1])]]
            methods = set()
            for index, cuts in enumerate(instances):
                mine = order[bounds[index]:bounds[index + 1]]
                if not len(mine):
                    continue
                weights = cuts[:, 4].astype(float)
                if len(mine) == 1:
                    self.resistance[chosen[mine]] = ohms / weights.sum()
                    methods.add("whole via")
                elif np.ptp(cuts[:, 1]) < 1e-6 or np.ptp(cuts[:, 0]) < 1e-6:
                    counts = self.share_cuts(cuts, lower[mine], upper[mine])
                    self.resistance[chosen[mine]] = ohms / np.maximum(counts, MIN_CUTS)
                    methods.add("nearest nodes")
                else:
                    # The solver merges the cut nodes of a large array into a few nodes on each
                    # side, in an order that is not rebuilt here. The array is taken as one
                    # resistor of all its cuts between two sides of even voltage, so each of its
                    # resistors drops the same voltage.
                    amps = self.current[chosen[mine]]
                    share = amps / amps.sum() if amps.sum() > 0 else np.full(len(mine), 1.0 / len(mine))
                    self.resistance[chosen[mine]] = ohms / np.maximum(weights.sum() * share, 1e-12)
                    methods.add("even drop")
            cut = self.cut_between[(self.routing[low_level], self.routing[low_level + 1])]
            self.cut_report[cut] = (len(chosen), len(instances), ", ".join(sorted(methods)))

    def nearest_box(self, points, boxes):
        owner = np.full(len(points), -1)
        best = np.full(len(points), np.inf)
        orders = [np.argsort(points[:, axis], kind="stable") for axis in (0, 1)]
        keys = [points[orders[axis], axis] for axis in (0, 1)]
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            axis = 1 if (y1 - y0) <= (x1 - x0) else 0
            lower, upper = (x0, y0)[axis] - VIA_REACH, (x1, y1)[axis] + VIA_REACH
            chosen = orders[axis][np.searchsorted(keys[axis], lower):np.searchsorted(keys[axis], upper, "right")]
            if not len(chosen):
                continue
            dx = np.maximum(np.maximum(x0 - points[chosen, 0], points[chosen, 0] - x1), 0)
            dy = np.maximum(np.maximum(y0 - points[chosen, 1], points[chosen, 1] - y1), 0)
            distance = np.hypot(dx, dy)
            better = (distance <= VIA_REACH) & (distance < best[chosen])
            best[chosen[better]] = distance[better]
            owner[chosen[better]] = index
        return owner

    def share_cuts(self, cuts, lower, upper):
        axis = 0 if np.ptp(cuts[:, 1]) < 1e-6 else 1
        coords = (self.node_x, self.node_y)[axis]
        centres = (cuts[:, axis] + cuts[:, axis + 2]) / 2
        nearest = []
        for nodes in (lower, upper):
            unique = np.unique(nodes)
            unique = unique[np.argsort(coords[unique])]
            spots = coords[unique]
            after = np.minimum(np.searchsorted(spots, centres), len(spots) - 1)
            before = np.maximum(after - 1, 0)
            closer = np.abs(spots[before] - centres) <= np.abs(spots[after] - centres)
            nearest.append(unique[np.where(closer, before, after)])

        size = len(self.node_level)
        pairs = lower.astype(np.int64) * size + upper
        order = np.argsort(pairs)
        wanted = nearest[0].astype(np.int64) * size + nearest[1]
        at = np.minimum(np.searchsorted(pairs[order], wanted), len(pairs) - 1)
        found = pairs[order][at] == wanted
        owner = np.where(found, order[at], -1)
        for miss in np.flatnonzero(~found):
            options = np.flatnonzero(lower == nearest[0][miss])
            owner[miss] = options[np.argmin(np.abs(coords[upper[options]] - centres[miss]))]
        return np.bincount(owner, cuts[:, 4], len(lower))

    def feeds(self):
        straps = [w for w in self.design["wires"] if w[0] == self.routing[-1]]
        top = np.flatnonzero(self.node_level == len(self.routing) - 1)
        self.feed_point = np.full(len(self.node_level), -1)
        pins = np.flatnonzero(self.node_level == self.routing.index(self.pin_layer)) if self.pin_boxes else top
        for index, box in enumerate(self.pin_boxes):
            inside = pins[(self.node_x[pins] >= box[0] - 1e-6) & (self.node_x[pins] <= box[2] + 1e-6) &
                          (self.node_y[pins] >= box[1] - 1e-6) & (self.node_y[pins] <= box[3] + 1e-6)]
            if not len(inside):
                raise Unreadable("no %s node in the pin (%.3f, %.3f) (%.3f, %.3f)" % (self.pin_layer, *box))
            self.feed_point[inside] = index
        if self.pin_boxes:
            return np.flatnonzero(self.feed_point >= 0)
        for index, (layer, x, y) in enumerate(self.sources):
            if layer != self.routing[-1]:
                raise Unreadable("source on %s; only %s sources are read" % (layer, self.routing[-1]))
            holder = [s for s in straps if s[1] - s[5] / 2 <= x <= s[3] + s[5] / 2 and
                      s[2] - s[5] / 2 <= y <= s[4] + s[5] / 2]
            if not holder:
                raise Unreadable("source (%.3f, %.3f) is on no %s strap" % (x, y, layer))
            _, x0, y0, x1, y1, width = holder[0]
            # The solver holds every node in a square of the strap's width at the supply, moved
            # along the strap where it would stick out past the strap's end.
            half = width / 2
            if x1 > x0:
                cx, cy = min(max(x, x0 + half), x1 - half), y0
            else:
                cx, cy = x0, min(max(y, y0 + half), y1 - half)
            box = (cx - half, cy - half, cx + half, cy + half)
            inside = top[(self.node_x[top] >= box[0] - 1e-6) & (self.node_x[top] <= box[2] + 1e-6) &
                         (self.node_y[top] >= box[1] - 1e-6) & (self.node_y[top] <= box[3] + 1e-6)]
            if not len(inside):
                raise Unreadable("no %s node in the source at (%.3f, %.3f)" % (layer, x, y))
            self.feed_point[inside] = np.where(self.feed_point[inside] < 0, index, self.feed_point[inside])
        return np.flatnonzero(self.feed_point >= 0)

    def solve(self):
        nodes = len(self.node_level)
        ends = np.concatenate([self.node0, self.node1])
        others = np.concatenate([self.node1, self.node0])
        edges = np.concatenate([np.arange(len(self.drop)), np.arange(len(self.drop))])
        order = np.argsort(ends, kind="stable")
        start = np.searchsorted(ends[order], np.arange(nodes + 1)).tolist()
        others = others[order].tolist()
        weights = self.drop[edges[order]].tolist()

        # smallest drop from the sources
        feeds = self.feeds()
        distance = [math.inf] * nodes
        for node in feeds:
            distance[node] = 0.0
        heap = [(0.0, int(node)) for node in feeds]
        heapq.heapify(heap)
        settled = bytearray(nodes)
        popped = []
        reached_by = [-1] * nodes
        edge_of_slot = edges[order].tolist()
        while heap:
            here, node = heapq.heappop(heap)
            if settled[node]:
                continue
            settled[node] = 1
            popped.append(node)
            for slot in range(start[node], start[node + 1]):
                there = here + weights[slot]
                other = others[slot]
                if there < distance[other]:
                    distance[other] = there
                    reached_by[other] = edge_of_slot[slot]
                    heapq.heappush(heap, (there, other))
        if len(popped) != nodes:
            raise Unreadable("%d nodes of %s are not joined to any source" % (nodes - len(popped), self.net))
        distance = np.array(distance)
        self.order = np.array(popped)

        # directions from the smallest drop
        forward = distance[self.node0] < distance[self.node1]
        self.flowing = (distance[self.node0] != distance[self.node1]) & (self.current > 0)
        self.upstream = np.where(forward, self.node0, self.node1)
        self.downstream = np.where(forward, self.node1, self.node0)
        self.forward_share = float(np.mean(forward[self.flowing]))
        self.load = (np.bincount(self.downstream, self.current * self.flowing, nodes) -
                     np.bincount(self.upstream, self.current * self.flowing, nodes))

        # largest inflow of each node
        ranked = np.flatnonzero(self.flowing)
        ranked = ranked[np.lexsort((self.current[ranked], self.downstream[ranked]))]
        heads = self.downstream[ranked]
        first = np.searchsorted(heads, np.arange(nodes + 1))
        largest = ranked[np.r_[heads[1:] != heads[:-1], True]]
        self.parent = np.full(nodes, -1)
        self.parent[self.downstream[largest]] = largest
        self.parent[feeds] = -1

        # A node's drop is the current-weighted mean, over the resistors that feed it, of the drop
        # upstream plus I x R. The same sum with every top-layer node held at the supply gives
        # the drop below the top layer.
        mean = [0.0] * nodes
        below = [0.0] * nodes
        first = first.tolist()
        ranked = ranked.tolist()
        upstream = self.upstream.tolist()
        amps = self.current.tolist()
        drops = self.drop.tolist()
        levels = self.node_level.tolist()
        last = len(self.routing) - 1
        is_feed = (self.feed_point >= 0).tolist()
        node0 = self.node0.tolist()
        node1 = self.node1.tolist()
        for node in popped:
            if is_feed[node]:
                continue
            total = weighted = weighted_below = 0.0
            for slot in range(first[node], first[node + 1]):
                edge = ranked[slot]
                total += amps[edge]
                weighted += amps[edge] * (mean[upstream[edge]] + drops[edge])
                weighted_below += amps[edge] * (below[upstream[edge]] + drops[edge])
            if total > 0:
                mean[node] = weighted / total
                if levels[node] != last:
                    below[node] = weighted_below / total
            else:
                edge = reached_by[node]
                other = node0[edge] if node1[edge] == node else node1[edge]
                mean[node] = mean[other] + drops[edge]
                if levels[node] != last:
                    below[node] = below[other] + drops[edge]
        self.node_drop = np.array(mean)
        self.below_top = np.array(below)

    def pins(self):
        sign = 1.0 if self.supply > 0 else -1.0
        self.pin_solver = sign * (self.supply - self.pin_volts)
        macro_index = {name: index for index, (name, _, _) in enumerate(self.macro_list)}
        self.pin_is_macro = np.array([name in macro_index for name in self.pin_names])

        # The solver's point for a standard-cell pin is the middle of the cell. Taking the rail
        # node at or west of it matches the solver better than the nearest node does.
        rail_nodes = np.flatnonzero(self.node_level == 0)
        key = np.rint(self.node_y[rail_nodes] * GRID).astype(np.int64) * (1 << 24) + \
            np.rint(self.node_x[rail_nodes] * GRID).astype(np.int64)
        order = np.argsort(key)
        key, rail_nodes = key[order], rail_nodes[order]
        query = self.pin_places[:, 1] * (1 << 24) + self.pin_places[:, 0]
        at = np.clip(np.searchsorted(key, query, "right"), 1, len(key) - 1)
        west, east = rail_nodes[at - 1], rail_nodes[at]
        px = self.pin_places[:, 0] / GRID
        py = self.pin_places[:, 1] / GRID
        west_ok = np.abs(self.node_y[west] - py) < 1e-6
        east_ok = np.abs(self.node_y[east] - py) < 1e-6
        node = np.where(west_ok, west, east)
        unmatched = ~self.pin_is_macro & (~(west_ok | east_ok) | (np.abs(self.node_x[node] - px) > PIN_REACH))
        if unmatched.any():
            first = np.flatnonzero(unmatched)[0]
            raise Unreadable("%d standard-cell pins have no M1 rail node within %.1f um, first %s at (%.3f, %.3f)"
                             % (unmatched.sum(), PIN_REACH, self.pin_names[first], px[first], py[first]))
        rebuilt = self.node_drop[node]

        # The solver joins a macro's supply pin to the nodes of its pin shapes through resistors
        # that the current file leaves out, so the pin is compared with the mean of those nodes,
        # weighted by the current each one passes to the macro.
        self.macro_pin = {}
        for index, (name, master, box) in enumerate(self.macro_list):
            mine = np.flatnonzero((self.macro_of_node == index) & (self.load > 0))
            if not len(mine):
                raise Unreadable("macro %s draws no current from the grid" % name)
            weighted = float(np.sum(self.node_drop[mine] * self.load[mine]) / np.sum(self.load[mine]))
            self.macro_pin[name] = (weighted, mine[np.argmax(self.load[mine])])
        for index in np.flatnonzero(self.pin_is_macro):
            rebuilt[index], node[index] = self.macro_pin[self.pin_names[index]]
        self.pin_node = node
        self.pin_rebuilt = rebuilt
        self.error = rebuilt - self.pin_solver

    def inflow(self, inside):
        entering = self.flowing & inside[self.downstream] & ~inside[self.upstream]
        leaving = self.flowing & inside[self.upstream] & ~inside[self.downstream]
        return float(self.current[entering].sum() - self.current[leaving].sum())

    def path_groups(self, node):
        totals = {key: 0.0 for key, _ in GROUPS}
        steps = []
        while self.parent[node] >= 0:
            edge = self.parent[node]
            totals[self.group(edge)] += self.drop[edge]
            steps.append(edge)
            node = self.upstream[edge]
        return totals, node, steps

    def group(self, edge):
        low = self.edge_low[edge]
        name = self.routing[low]
        in_macro = self.macro_of_node[self.node0[edge]] >= 0 or self.macro_of_node[self.node1[edge]] >= 0
        if not self.is_via[edge]:
            if low <= 1:
                return "rails"
            if low in (2, 3):
                return "macro" if in_macro and low == 3 else "stack"
            return name.lower()
        if low == 0:
            return "rails"
        if low in (1, 2):
            return "stack"
        if low == 3:
            return "macro" if in_macro else "stack"
        return "v%d" % (low + 1)


def table(headers, rows):
    widths = [max(len(str(v)) for v in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                               for i, (v, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def trace_feeds(rail, edges):
    """Share of each source in the current of the given resistors, and the V8 resistors where that
    current last came down to M8, by splitting every node's current over its inflows."""
    low = {}
    high = {}
    for edge in edges:
        node = int(rail.upstream[edge])
        low[node] = low.get(node, 0.0) + float(rail.current[edge])
    rank = np.empty(len(rail.node_level), dtype=np.int64)
    rank[rail.order] = np.arange(len(rail.order))
    by_node = np.argsort(rail.downstream, kind="stable")
    bounds = np.searchsorted(rail.downstream[by_node], np.arange(len(rail.node_level) + 1))
    heap = [(-int(rank[node]), node) for node in low]
    heapq.heapify(heap)
    queued = set(low)
    at_feed = {}
    through = {}
    v8_level = len(rail.routing) - 2
    while heap:
        _, node = heapq.heappop(heap)
        queued.discard(node)
        parts = (low.pop(node, 0.0), high.pop(node, 0.0))
        if rail.feed_point[node] >= 0:
            point = int(rail.feed_point[node])
            at_feed[point] = at_feed.get(point, 0.0) + sum(parts)
            continue
        incoming = by_node[bounds[node]:bounds[node + 1]]
        incoming = incoming[rail.flowing[incoming] & (rail.current[incoming] > 0)]
        total = rail.current[incoming].sum()
        if total <= 0:
            continue
        for edge in incoming:
            fraction = rail.current[edge] / total
            source = int(rail.upstream[edge])
            if parts[0] and rail.is_via[edge] and rail.edge_low[edge] == v8_level:
                through[edge] = through.get(edge, 0.0) + parts[0] * fraction
                high[source] = high.get(source, 0.0) + parts[0] * fraction
            elif parts[0]:
                low[source] = low.get(source, 0.0) + parts[0] * fraction
            if parts[1]:
                high[source] = high.get(source, 0.0) + parts[1] * fraction
            if source not in queued:
                queued.add(source)
                heapq.heappush(heap, (-int(rank[source]), source))
    return at_feed, through


def report(rail, args):
    std = ~rail.pin_is_macro
    masters = {name: master for name, master, _ in rail.macro_list}
    supplied = -float(rail.load[rail.feed_point >= 0].sum())
    lines = ["%s static drop rebuilt from %s" % (rail.net, args.currents), ""]
    lines.append("The model holds %d resistors and %d nodes, and %d nodes in %d %s deliver %.2f mA."
                 % (len(rail.drop), len(rail.node_level), int((rail.feed_point >= 0).sum()), len(rail.sources),
                    "block pins" if rail.pin_boxes else "source squares", 1e3 * supplied))
    lines.append("Current runs from Node0 to Node1 in %.1f%% of the resistors that carry it, so the file gives "
                 "magnitudes only and the direction comes from the rebuilt voltages."
                 % (100 * rail.forward_share))
    lines.append("")
    rows = [(cut, total, vias, "%.2f" % LAYER_OHMS[cut], method)
            for cut, (total, vias, method) in sorted(rail.cut_report.items())]
    lines.append(table(["cut", "resistors", "vias", "ohm per cut", "cuts shared by"], rows))

    lines.append("")
    rows = []
    for label, chosen in (("standard cells", std), ("macros", ~std)):
        worst = np.flatnonzero(chosen)[np.argmax(np.abs(rail.error[chosen]))]
        rows.append((label, int(chosen.sum()), "%.3f" % (1e3 * rail.error[chosen].mean()),
                     "%.3f" % (1e3 * rail.error[worst]), rail.pin_names[worst]))
    lines.append(table(["pins", "count", "mean error mV", "largest error mV", "at"], rows))
    worst = int(np.argmax(np.abs(rail.error)))
    pins_pass = abs(rail.error[worst]) <= args.bound_mv * 1e-3
    lines.append("")
    lines.append("%s: largest disagreement with the solver %.3f mV at %s, bound %.3f mV"
                 % ("PASS" if pins_pass else "FAIL", 1e3 * abs(rail.error[worst]), rail.pin_names[worst],
                    args.bound_mv))

    # Each resistor's rebuilt voltage difference is held to its own I x R. A current that does
    # not fit the rest of the grid shows here even where the pins do not see it.
    residual = np.abs(np.abs(rail.node_drop[rail.node0] - rail.node_drop[rail.node1]) - rail.drop)
    rows = []
    for level, name in enumerate(rail.routing):
        for via in (False, True):
            chosen = (rail.edge_low == level) & (rail.is_via == via)
            if level + 1 == len(rail.routing) and via or not chosen.any():
                continue
            label = rail.cut_between[(name, rail.routing[level + 1])] if via else name
            rows.append((label, int(chosen.sum()), "%.3f" % (1e3 * np.percentile(residual[chosen], 99.9)),
                         "%.3f" % (1e3 * residual[chosen].max())))
    lines.append("")
    lines.append(table(["layer", "resistors", "99.9% of them within mV", "largest mV"], rows))
    worst = int(np.argmax(residual))
    fits = residual[worst] <= args.consistency_mv * 1e-3
    lines.append("")
    lines.append("%s: largest misfit of a resistor's voltage to its I x R %.3f mV, on %s at (%.3f, %.3f), "
                 "bound %.3f mV" % ("PASS" if fits else "FAIL", 1e3 * residual[worst],
                                    rail.routing[rail.edge_low[worst]] if not rail.is_via[worst] else
                                    rail.cut_between[(rail.routing[rail.edge_low[worst]],
                                                      rail.routing[rail.edge_low[worst] + 1])],
                                    rail.node_x[rail.node0[worst]], rail.node_y[rail.node0[worst]],
                                    args.consistency_mv))
    passed = pins_pass and fits

    # The macros' share is the net current through the cuts onto their pin shapes, which are large
    # enough that the rebuilt directions hold. The standard cells draw the rest.
    rows = []
    for master in sorted(set(masters.values())):
        inside = np.isin(rail.macro_of_node, [i for i, (_, m, _) in enumerate(rail.macro_list) if m == master])
        rows.append(("%d %s" % (sum(m == master for m in masters.values()), master), rail.inflow(inside)))
    rows.insert(0, ("standard cells", supplied - sum(amps for _, amps in rows)))
    lines.append("")
    lines.append(table(["load", "mA", "%"], [(label, "%.2f" % (1e3 * amps), "%.1f" % (100 * amps / supplied))
                                            for label, amps in rows]))

    picks = []
    for label, chosen in (("standard cell", std),
                          ("FIFO", np.array([masters.get(n) == FIFO_MASTER for n in rail.pin_names])),
                          ("port buffer", np.array([masters.get(n) == BUFFER_MASTER for n in rail.pin_names]))):
        if not chosen.any():
            raise Unreadable("no %s pins" % label)
        index = np.flatnonzero(chosen)[np.argmax(rail.pin_solver[chosen])]
        totals, feed, steps = rail.path_groups(rail.pin_node[index])
        picks.append((label, index, totals, feed, steps))
    lines.append("")
    for label, index, totals, feed, steps in picks:
        node = rail.pin_node[index]
        point = (None, rail.node_x[feed], rail.node_y[feed]) if rail.pin_boxes else rail.sources[rail.feed_point[feed]]
        lines.append("Worst %s: %s at (%.3f, %.3f), reached in %d resistors from the source at (%.3f, %.3f) "
                     "through the %s node at (%.3f, %.3f)."
                     % (label, rail.pin_names[index], rail.pin_places[index, 0] / GRID,
                        rail.pin_places[index, 1] / GRID, len(steps), point[1], point[2],
                        rail.routing[rail.node_level[node]], rail.node_x[node], rail.node_y[node]))
    lines.append("The rest is the solver's pin drop less the path. The last row's percentages are of the "
                 "%.2f V supply, the others of the pin's drop." % args.nominal)
    headers = ["drop along the path"]
    for label, *_ in picks:
        headers += ["%s mV" % label, "%"]
    rows = []
    for key, title in GROUPS:
        if all(abs(pick[2][key]) < 5e-7 for pick in picks):
            continue
        row = [title]
        for label, index, totals, feed, steps in picks:
            row += ["%.2f" % (1e3 * totals[key]), "%.0f" % (100 * totals[key] / rail.pin_solver[index])]
        rows.append(row)
    for title, value in (("rest", lambda i, t: rail.pin_solver[i] - sum(t.values())),
                         ("solver's pin drop", lambda i, t: rail.pin_solver[i])):
        row = [title]
        for label, index, totals, feed, steps in picks:
            amount = value(index, totals)
            if title == "rest":
                share = 100 * amount / rail.pin_solver[index]
                row += ["%.2f" % (1e3 * amount), "%.0f" % share if abs(share) >= 0.5 else "0"]
            else:
                row += ["%.2f" % (1e3 * amount), "%.2f" % (100 * amount / args.nominal)]
        rows.append(row)
    lines.append("")
    lines.append(table(headers, rows))
    lines.append("")
    lines.extend(feeds_of_worst_cell(rail, picks[0]))
    lines.append("")
    lines.extend(fed_along_straps(rail, args))
    return passed, "\n".join(lines) + "\n"


def feeds_of_worst_cell(rail, pick):
    label, index, totals, feed, steps = pick
    node = rail.pin_node[index]
    v7_level = len(rail.routing) - 3
    v7 = np.flatnonzero(rail.is_via & (rail.edge_low == v7_level))
    lower = np.where(rail.node_level[rail.node0[v7]] == v7_level, rail.node0[v7], rail.node1[v7])
    spots = np.stack([rail.node_x[lower], rail.node_y[lower]], 1)
    near = np.hypot(spots[:, 0] - rail.node_x[node], spots[:, 1] - rail.node_y[node])
    closest = spots[np.argmin(near)]
    mine = v7[np.hypot(spots[:, 0] - closest[0], spots[:, 1] - closest[1]) < VIA_REACH + 1.6]
    centre = spots[np.isin(v7, mine)].mean(0)
    total = float(rail.current[mine].sum())
    at_feed, through = trace_feeds(rail, mine)
    lines = ["The M7 to M8 via nearest the worst standard cell is at (%.2f, %.2f), %.1f um away, and carries "
             "%.3f mA. Split in proportion at every node, its current comes from these sources:"
             % (centre[0], centre[1], float(near.min()), 1e3 * total), ""]
    ranked = sorted(at_feed.items(), key=lambda item: -item[1])
    rows = []
    for point, amps in ranked[:6]:
        _, x, y = rail.sources[point]
        rows.append(("(%.2f, %.2f)" % (x, y), "%.1f" % math.hypot(x - centre[0], y - centre[1]),
                     "%.3f" % (1e3 * amps), "%.1f" % (100 * amps / total)))
    rest = sum(amps for _, amps in ranked[6:])
    rows.append(("%d other sources" % len(ranked[6:]), "", "%.3f" % (1e3 * rest), "%.1f" % (100 * rest / total)))
    lines.append(table(["source", "distance um", "mA", "%"], rows))
    local = sum(amps for edge, amps in through.items()
                if abs(rail.node_x[rail.downstream[edge]] - centre[0]) < 1.6 and
                abs(rail.node_y[rail.downstream[edge]] - centre[1]) < 1.6)
    lines.append("")
    lines.append("%.1f%% of it comes down the V8 cuts of this crossing and %.1f%% comes along the M8 strap "
                 "from other crossings." % (100 * local / total, 100 * (total - local) / total))
    return lines


def fed_along_straps(rail, args):
    below = rail.below_top[rail.pin_node].copy()
    for index in np.flatnonzero(rail.pin_is_macro):
        owner = [i for i, (name, _, _) in enumerate(rail.macro_list) if name == rail.pin_names[index]][0]
        mine = np.flatnonzero((rail.macro_of_node == owner) & (rail.load > 0))
        below[index] = float(np.sum(rail.below_top[mine] * rail.load[mine]) / np.sum(rail.load[mine]))
    masters = {name: master for name, master, _ in rail.macro_list}
    rows = []
    for label, chosen in [("standard cells", ~rail.pin_is_macro)] + \
            [(master, np.array([masters.get(n) == master for n in rail.pin_names]))
             for master in sorted(set(masters.values()))]:
        index = np.flatnonzero(chosen)[np.argmax(below[chosen])]
        rows.append((label, rail.pin_names[index], "%.2f" % (1e3 * below[index]),
                     "%.2f" % (100 * below[index] / args.nominal),
                     "%.2f" % (1e3 * rail.pin_rebuilt[index])))
    top = rail.routing[-1]
    return ["Held at the supply over the whole length of every %s strap, a rail would lose only the drop below "
            "%s. Rebuilt with this run's currents and directions, which such a feed would change, that "
            "estimate is:" % (top, top), "",
            table(["pins", "worst pin", "mV below %s" % top, "% of supply", "mV from the sources"], rows)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", required=True)
    parser.add_argument("--currents", required=True, help="resistor currents of the net (CSV)")
    parser.add_argument("--voltages", required=True, help="pin voltages of the net (CSV)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and macro LEF files")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--supply", type=float, required=True, help="voltage of the net, 0 for ground")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply voltage for percentages")
    parser.add_argument("--bound-mv", type=float, default=0.5, help="largest pin disagreement with the solver")
    parser.add_argument("--consistency-mv", type=float, default=0.75,
                        help="largest misfit of a resistor's rebuilt voltage to its I x R")
    args = parser.parse_args()

    try:
        rail = Rail(args)
        rail.build()
        rail.solve()
        rail.pins()
        passed, text = report(rail, args)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
