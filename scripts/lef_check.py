#!/usr/bin/env python3
"""Checks the LEF abstract of a block against its final DEF and GDS."""

import argparse
import math
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from fractions import Fraction

import klayout.db as db

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5

TOKEN = re.compile(r'\s*("[^"]*"|#[^\n]*|[^\s"]+)')

# DEF orientations as klayout transformations
ORIENTS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                  "COMPONENTMASKSHIFT")
DEF_SKIPPED = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
               "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS")


class Unreadable(Exception):
    pass


class Tokens:
    """Words of a LEF file, quoted strings whole and comments dropped."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.words = []
        position = 0
        while True:
            match = TOKEN.match(self.text, position)
            if not match:
                if self.text[position:].strip():
                    self.fail("cannot read the text here", position)
                break
            position = match.end()
            if not match.group(1).startswith("#"):
                self.words.append((match.group(1), match.start(1)))
        self.index = 0

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.words[min(self.index, len(self.words)) - 1][1] if self.words else 0
        line = self.text.count("\n", 0, offset) + 1
        raise Unreadable("%s:%d: %s" % (self.path, line, message))

    def done(self):
        return self.index >= len(self.words)

    def next(self):
        if self.done():
            self.fail("the file ends early")
        self.index += 1
        return self.words[self.index - 1][0]

    def peek(self):
        return None if self.done() else self.words[self.index][0]

    def expect(self, word):
        if self.next() != word:
            self.fail("%s expected" % word)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def number(text, where):
    try:
        return Fraction(text)
    except ValueError:
        where.fail("%s is not a number" % text)


# routing layers of the tech LEF, with the rules that size a pin channel

def read_spacing_table(words, tokens):
    """Run lengths and (width, spacings) rows of a PARALLELRUNLENGTH table."""
    if "WIDTH" not in words:
        tokens.fail("SPACINGTABLE PARALLELRUNLENGTH without a WIDTH row")
    first = words.index("WIDTH")
    lengths = [number(value, tokens) for value in words[2:first]]
    rows = []
    for word in words[first:]:
        if word == "WIDTH":
            rows.append([])
        else:
            rows[-1].append(number(word, tokens))
    for row in rows:
        if len(row) != len(lengths) + 1:
            tokens.fail("SPACINGTABLE row with %d values for %d run lengths" % (len(row) - 1, len(lengths)))
    return lengths, [(row[0], row[1:]) for row in rows]


def read_tech_lef(path):
    tokens = Tokens(path)
    layers = {}
    while not tokens.done():
        word = tokens.next()
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens.next()
            if word != "LAYER":
                tokens.skip_block(name)
                continue
            layer = {"type": None, "direction": None, "pitch": None, "width": None, "spacing": None, "table": None}
            while True:
                if tokens.peek() == "END":
                    tokens.next()
                    if tokens.next() != name:
                        tokens.fail("END %s expected" % name)
                    break
                words = tokens.statement()
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DIRECTION":
                    layer["direction"] = words[1]
                elif words[0] == "PITCH" and layer["pitch"] is None:
                    layer["pitch"] = [number(value, tokens) for value in words[1:]]
                elif words[0] == "WIDTH" and len(words) == 2 and layer["width"] is None:
                    layer["width"] = number(words[1], tokens)
                elif words[0] == "SPACING" and len(words) == 2:
                    value = number(words[1], tokens)
                    layer["spacing"] = value if layer["spacing"] is None else min(layer["spacing"], value)
                elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                    layer["table"] = read_spacing_table(words, tokens)
            layers[name] = layer
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(word)
        elif word == "END":
            tokens.expect("LIBRARY")
        else:
            tokens.statement()
    if not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise Unreadable("%s has no routing layers" % path)
    return layers


def channel_growth(layer, name, length):
    """Room between a signal pin of this length and the obstruction on its layer, in um.

    The least of it is the track pitch or the minimum spacing plus the minimum
    width. The obstruction is wide metal to a router, so the spacing that the
    layer's table gives its widest row at the pin's length as parallel run
    applies as well (72 nm on the M4 and M5 of ASAP7, against a pitch of 48).
    """
    if layer["pitch"] is None or layer["width"] is None or layer["spacing"] is None:
        raise Unreadable("routing layer %s lacks a PITCH, WIDTH or SPACING, so its pin channels are unknown" % name)
    pitch = layer["pitch"][0]
    if len(layer["pitch"]) > 1 and layer["direction"] == "HORIZONTAL":
        pitch = layer["pitch"][1]
    growth = max(pitch, layer["spacing"] + layer["width"])
    if layer["table"]:
        lengths, rows = layer["table"]
        column = max([index for index, run in enumerate(lengths) if run <= length] or [0])
        growth = max(growth, rows[-1][1][column])
    return growth


# LEF abstract

def read_geometry(tokens):
    """RECT and POLYGON shapes of a PORT or OBS block, as (layer, points in um)."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("WIDTH", "CLASS"):
            pass
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail("%s before any LAYER" % word)
            if words[0] == "MASK":
                words = words[2:]
            values = [number(value, tokens) for value in words]
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                tokens.fail("%s has %d coordinates" % (word, len(values)))
            if word == "RECT":
                x1, y1, x2, y2 = values
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            shapes.append((layer, points))
        else:
            tokens.fail("%s shapes are not read" % word)


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail("END %s expected" % name)
            return pin
        if word == "PORT":
            pin["shapes"] += read_geometry(tokens)
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0]
        elif word == "USE":
            pin["use"] = words[0]
        elif word in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "PROPERTY") or word.startswith("ANTENNA"):
            pass
        else:
            tokens.fail("PIN %s has an unknown statement %s" % (name, word))


def read_macro(tokens, name):
    macro = {"size": None, "origin": (Fraction(0), Fraction(0)), "foreign": None, "pins": {}, "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail("END %s expected" % name)
            return macro
        if word == "PIN":
            pin_name = tokens.next()
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if word == "OBS":
            macro["obstructions"] += read_geometry(tokens)
            continue
        words = tokens.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE w BY h expected")
            macro["size"] = (number(words[0], tokens), number(words[2], tokens))
        elif word == "ORIGIN":
            macro["origin"] = (number(words[0], tokens), number(words[1], tokens))
        elif word == "FOREIGN":
            offset = (number(words[1], tokens), number(words[2], tokens)) if len(words) >= 3 else (0, 0)
            orient = words[3] if len(words) >= 4 else "N"
            macro["foreign"] = (words[0], offset, orient)
        elif word in ("CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY"):
            pass
        else:
            tokens.fail("MACRO %s has an unknown statement %s" % (name, word))


def read_lef(path):
    tokens = Tokens(path)
    units = None
    macros = {}
    ended = False
    while not tokens.done():
        if ended:
            tokens.fail("text after END LIBRARY")
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            tokens.next()
            tokens.expect("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            tokens.skip_block(word)
        elif word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            tokens.expect("LIBRARY")
            ended = True
        else:
            tokens.fail("unknown statement %s" % word)
    if not macros:
        raise Unreadable("%s has no MACRO" % path)
    return units, macros


# outline, rows, pins and special wiring of the DEF

def def_points(words, start, where):
    """Points ( x y ) from words[start] on, and the index after them."""
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable("%s: point with other than two values" % where)
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise Unreadable("%s: point ( %s %s ) is not two integers" % (where, words[index + 1], words[index + 2]))
        index += 4
    return points, index


def read_def_pin(words, where):
    name = words[1]
    pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable("%s: pin %s has %s where + was expected" % (where, name, words[index]))
        key = words[index + 1]
        index += 2
        if key in ("PORT",) or port is None and key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if key == "PORT":
                continue
        if key == "NET":
            pin["net"] = words[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif key.startswith("ANTENNA"):
            while index < len(words) and words[index] != "+":
                index += 1
        elif key in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = def_points(words, index, where)
            if key == "LAYER" and len(points) == 2:
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            elif key == "LAYER" or len(points) < 3:
                raise Unreadable("%s: pin %s has a %s with %d points" % (where, name, key, len(points)))
            port["shapes"].append((layer, points))
        elif key in ("PLACED", "FIXED", "COVER"):
            points, index = def_points(words, index, where)
            orient = words[index]
            if len(points) != 1 or orient not in ORIENTS:
                raise Unreadable("%s: pin %s has a placement that is not read" % (where, name))
            port["place"] = (points[0], orient)
            index += 1
        else:
            raise Unreadable("%s: pin %s has + %s, which is not read" % (where, name, key))
    return name, pin


def special_segment(layer, width, start, end, where):
    (x1, y1), (x2, y2) = start, end
    half = Fraction(width, 2)
    if x1 == x2:
        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    elif y1 == y2:
        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    else:
        raise Unreadable("%s: diagonal wire on %s" % (where, layer))
    return layer, box


def read_special_wires(words, index, wires, where):
    """Wires of one ROUTED, FIXED, COVER or SHIELD statement and its NEW parts, without vias."""
    layer = words[index]
    width = int(words[index + 1])
    index += 2
    current = None
    while index < len(words):
        word = words[index]
        if word == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return index
        if word == "NEW":
            layer = words[index + 1]
            width = int(words[index + 2])
            current = None
            index += 3
        elif word == "MASK":
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) != 2:
                raise Unreadable("%s: special wire point with %d values" % (where, len(values)))
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            if current is not None:
                wires.append(special_segment(layer, width, current, (x, y), where))
            current = (x, y)
            index = close + 1
        elif word == "DO":
            if words[index + 2] != "BY" or words[index + 4] != "STEP":
                raise Unreadable("%s: via array that is not read" % where)
            index += 7
        else:
            if current is None:
                raise Unreadable("%s: via %s before any point" % (where, word))
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
    return index


def read_special_net(words, where):
    name = words[1]
    net = {"use": None, "wires": []}
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    while index < len(words):
        if words[index] != "+":
            raise Unreadable("%s: net %s has %s where + was expected" % (where, name, words[index]))
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_special_wires(words, index, net["wires"], where)
        elif key == "USE":
            net["use"] = words[index]
            index += 1
        elif key in ("SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "VOLTAGE"):
            index += 1
        elif key == "FIXEDBUMP":
            pass
        elif key in ("PROPERTY", "VIA"):
            while index < len(words) and words[index] != "+":
                index += 1
        elif key in ("RECT", "POLYGON"):
            layer = words[index]
            index += 1
            if words[index] == "+":
                index += 3
            points, index = def_points(words, index, where)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if key == "POLYGON":
                raise Unreadable("%s: net %s has a POLYGON, which is not read" % (where, name))
            net["wires"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            raise Unreadable("%s: net %s has + %s, which is not read" % (where, name, key))
    return name, net


def read_def(path):
    design = {"name": None, "units": None, "die": None, "rows": [], "pins": None, "special": None}
    section = None
    declared = 0
    skipping = None
    ended = False
    words = []
    start = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if skipping:
                if line.startswith("END ") and line.split() == ["END", skipping]:
                    skipping = None
                continue
            line_words = [match for match in TOKEN.findall(line) if not match.startswith("#")]
            if not line_words:
                continue
            where = "%s:%d" % (path, line_number)
            if ended:
                raise Unreadable("%s: text after END DESIGN" % where)
            if not words:
                start = line_number
                if line_words[0] == "END":
                    if section and line_words == ["END", section]:
                        found = len(design["pins" if section == "PINS" else "special"])
                        if found != declared:
                            raise Unreadable("%s: %s declares %d items and holds %d" % (where, section, declared, found))
                        section = None
                        continue
                    if not section and line_words == ["END", "DESIGN"]:
                        ended = True
                        continue
                    raise Unreadable("%s: %s is not expected here" % (where, " ".join(line_words)))
            words += line_words
            if words[-1] != ";":
                continue
            statement, words = words[:-1], []
            where = "%s:%d" % (path, start)

            try:
                if section:
                    if statement[0] != "-" or len(statement) < 2:
                        raise Unreadable("%s: %s item does not start with -" % (where, section))
                    if section == "PINS":
                        name, pin = read_def_pin(statement, where)
                        design["pins"][name] = pin
                    else:
                        name, net = read_special_net(statement, where)
                        design["special"][name] = net
                    continue

                keyword = statement[0]
                if keyword in ("PINS", "SPECIALNETS"):
                    section = keyword
                    declared = int(statement[1])
                    design["pins" if keyword == "PINS" else "special"] = {}
                elif keyword in DEF_SKIPPED or keyword == "BEGINEXT":
                    skipping = "ENDEXT" if keyword == "BEGINEXT" else keyword
                elif keyword == "DESIGN":
                    design["name"] = statement[1]
                elif keyword == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"]:
                        raise Unreadable("%s: UNITS line is not read" % where)
                    design["units"] = int(statement[3])
                elif keyword == "DIEAREA":
                    points, index = def_points(statement, 1, where)
                    xs = sorted({x for x, _ in points})
                    ys = sorted({y for _, y in points})
                    if index != len(statement) or len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                        raise Unreadable("%s: DIEAREA is not a rectangle" % where)
                    design["die"] = (xs[0], ys[0], xs[1], ys[1])
                elif keyword == "ROW":
                    if len(statement) < 11 or statement[6] != "DO" or statement[8] != "BY" or statement[10] != "STEP":
                        raise Unreadable("%s: ROW is not read" % where)
                    x, y, columns, rows, step_x, step_y = (int(statement[i]) for i in (3, 4, 7, 9, 11, 12))
                    if rows != 1:
                        raise Unreadable("%s: a vertical ROW is not read" % where)
                    design["rows"].append((x, y, columns, rows, step_x, step_y))
                elif keyword in DEF_STATEMENTS:
                    pass
                else:
                    raise Unreadable("%s: unknown statement %s" % (where, keyword))
            except (ValueError, IndexError):
                raise Unreadable("%s: %s statement is not read" % (where, " ".join(statement[:2])))

    for key, text in (("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS"), ("special", "SPECIALNETS")):
        if design[key] is None:
            raise Unreadable("%s has no %s" % (path, text))
    if not design["rows"]:
        raise Unreadable("%s has no ROW" % path)
    if not ended or words or section or skipping:
        raise Unreadable("%s ends before END DESIGN" % path)
    return design


# layer map and GDS

def read_layer_map(path):
    """Name to (layer, datatype) from a .lyt technology or a file of NAME : L/D entries."""
    with open(path) as handle:
        text = handle.read()
    if text.lstrip().startswith("<"):
        root = ElementTree.fromstring(text)
        text = " ".join(element.text or "" for element in root.iter("layer-map"))
    entries = re.findall(r"([A-Za-z_][\w.]*)\s*:\s*(\d+)\s*/\s*(\d+)", text)
    if not entries:
        raise Unreadable("%s names no layers" % path)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def map_entry(layer_map, name, path):
    if name not in layer_map:
        raise Unreadable("the layer map %s has no entry %s" % (path, name))
    return layer_map[name]


def format_box(box, scale):
    return "(%s %s %s %s)" % tuple(("%.4f" % (value / scale)).rstrip("0").rstrip(".")
                                   for value in (box.left, box.bottom, box.right, box.top))


def format_region(region, scale):
    return " ".join(format_box(polygon.bbox(), scale) for polygon in region.each_merged())


class Check:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.misses = []

    def miss(self, text):
        self.misses.append(text)


def check_abstract(args):
    started = time.time()
    layers = read_tech_lef(args.tech_lef)
    lef_units, macros = read_lef(args.lef)
    design = read_def(args.def_file)
    layer_map = read_layer_map(args.layermap)
    if design["name"] not in macros:
        raise Unreadable("%s has no MACRO %s" % (args.lef, design["name"]))
    macro = macros[design["name"]]
    if macro["size"] is None:
        raise Unreadable("MACRO %s has no SIZE" % design["name"])
    if macro["foreign"] is None:
        raise Unreadable("MACRO %s has no FOREIGN, so its GDS cell is unknown" % design["name"])
    if macro["foreign"][2] != "N":
        raise Unreadable("FOREIGN orientation %s is not read" % macro["foreign"][2])
    for name in args.signal_layers + args.supply_layers:
        if layers.get(name, {}).get("type") != "ROUTING":
            raise Unreadable("%s is not a routing layer of %s" % (name, args.tech_lef))

    layout = db.Layout()
    layout.read(args.gds)
    gds_units = round(1 / layout.dbu)
    if abs(gds_units * layout.dbu - 1) > 1e-9:
        raise Unreadable("GDS unit %g um is not a whole fraction of a micron" % layout.dbu)
    cells = {cell.name: cell for cell in layout.top_cells()}
    if macro["foreign"][0] not in cells:
        raise Unreadable("%s has no top cell %s, only %s" % (args.gds, macro["foreign"][0], " ".join(cells)))
    top = cells[macro["foreign"][0]]

    # Every figure is held in one integer unit that divides the DEF, LEF and
    # GDS grids, so that the comparisons are exact.
    scale = math.lcm(design["units"], gds_units, lef_units or 1)
    def_scale = scale // design["units"]
    gds_scale = scale // gds_units
    die = db.Box(*(value * def_scale for value in design["die"]))

    def lef_value(value):
        result = value * scale
        if result.denominator != 1:
            raise Unreadable("LEF coordinate %s um is off the %g um grid" % (value, 1 / scale))
        return int(result)

    # LEF macro origin at the die's lower left
    shift_x = lef_value(macro["origin"][0]) + die.left
    shift_y = lef_value(macro["origin"][1]) + die.bottom

    def lef_polygon(points):
        return db.Polygon([db.Point(lef_value(x) + shift_x, lef_value(y) + shift_y) for x, y in points])

    def def_polygon(points, place):
        (px, py), orient = place
        transform = db.Trans(ORIENTS[orient], db.Vector(px * def_scale, py * def_scale))
        return db.Polygon([db.Point(x * def_scale, y * def_scale) for x, y in points]).transformed(transform)

    def by_layer(shapes):
        regions = {}
        for layer, polygon in shapes:
            regions.setdefault(layer, db.Region()).insert(polygon)
        return regions

    lef_pins = {name: dict(pin, regions=by_layer((layer, lef_polygon(points)) for layer, points in pin["shapes"]))
                for name, pin in macro["pins"].items()}
    obstructions = by_layer((layer, lef_polygon(points)) for layer, points in macro["obstructions"])
    size = db.Box(shift_x, shift_y, shift_x + lef_value(macro["size"][0]), shift_y + lef_value(macro["size"][1]))
    foreign_x = lef_value(macro["foreign"][1][0]) + shift_x
    foreign_y = lef_value(macro["foreign"][1][1]) + shift_y

    def_pins = {}
    unplaced = []
    for name, pin in design["pins"].items():
        shapes = []
        for port in pin["ports"]:
            if port["shapes"] and port["place"] is None:
                unplaced.append(name)
            for layer, points in port["shapes"]:
                if port["place"] is not None:
                    shapes.append((layer, def_polygon(points, port["place"])))
        def_pins[name] = dict(pin, regions=by_layer(shapes))

    def is_supply(pin):
        return pin["use"] in SUPPLY_USES

    # GDS shapes in the die's frame, by the LEF FOREIGN offset
    to_die = db.ICplxTrans(float(gds_scale), 0, False, foreign_x, foreign_y)
    to_gds = to_die.inverted()
    gds_layers = {}

    def gds_layer(name):
        if name not in gds_layers:
            gds_layers[name] = layout.find_layer(*map_entry(layer_map, name, args.layermap))
        return gds_layers[name]

    def gds_region(name, box, recursive):
        index = gds_layer(name)
        region = db.Region()
        if index is None:
            return region
        query = box.transformed(to_gds).enlarged(1, 1)
        if recursive:
            region.insert(top.begin_shapes_rec_touching(index, query))
        else:
            for shape in top.shapes(index).each_touching(query):
                if not shape.is_text():
                    region.insert(shape.polygon)
        return region.transformed(to_die)

    labels = {}

    def gds_labels(layer):
        name = layer + ".LABEL"
        if name not in labels:
            labels[name] = {}
            index = gds_layer(name)
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        point = to_die * shape.text_pos
                        labels[name].setdefault(shape.text_string, []).append(point)
        return labels[name]

    checks = []

    # outline
    check = Check("outline: LEF SIZE, DEF DIEAREA, GDS box and boundary")
    checks.append(check)
    check.count += 1
    if size != die:
        check.miss("LEF SIZE %s against DEF DIEAREA %s" % (format_box(size, scale), format_box(die, scale)))
    check.count += 1
    gds_box = top.bbox().transformed(to_die)
    if gds_box != die:
        check.miss("GDS %s box %s against DEF DIEAREA %s" % (top.name, format_box(gds_box, scale),
                                                               format_box(die, scale)))
    boundaries = 0
    for name in ("DIEAREA", "BOUNDARY"):
        index = layout.find_layer(*layer_map[name]) if name in layer_map else None
        if index is None or top.shapes(index).is_empty():
            continue
        boundaries += 1
        check.count += 1
        box = db.Region(top.shapes(index)).bbox().transformed(to_die)
        if box != die:
            check.miss("GDS %s layer %s against DEF DIEAREA %s" % (name, format_box(box, scale), format_box(die, scale)))
    if not boundaries:
        check.miss("GDS %s has no shape on the map's DIEAREA or BOUNDARY layer" % top.name)
    outside = []
    for name, pin in lef_pins.items():
        for layer, region in pin["regions"].items():
            if not (region - db.Region(die)).is_empty():
                outside.append("pin %s on %s" % (name, layer))
    for layer, region in obstructions.items():
        if not (region - db.Region(die)).is_empty():
            outside.append("obstruction on %s" % layer)
    check.count += len(lef_pins) + len(obstructions)
    for text in outside:
        check.miss("%s reaches outside the LEF SIZE" % text)

    # signal pins, DEF against LEF
    check = Check("signal pins: name, direction and shapes, DEF against LEF")
    checks.append(check)
    for name in sorted(unplaced):
        check.miss("DEF pin %s has a port without a placement" % name)
    for name, pin in sorted(def_pins.items()):
        if is_supply(pin):
            continue
        check.count += 1
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            check.miss("DEF pin %s is not in the LEF" % name)
            continue
        if lef_pin["direction"] != pin["direction"]:
            check.miss("%s is %s in the LEF and %s in the DEF" % (name, lef_pin["direction"], pin["direction"]))
        if lef_pin["use"] != pin["use"]:
            check.miss("%s has USE %s in the LEF and %s in the DEF" % (name, lef_pin["use"], pin["use"]))
        for layer in sorted(set(lef_pin["regions"]) | set(pin["regions"])):
            lef_region = lef_pin["regions"].get(layer, db.Region())
            def_region = pin["regions"].get(layer, db.Region())
            if not (lef_region ^ def_region).is_empty():
                check.miss("%s on %s: LEF %s, DEF %s" % (name, layer, format_region(lef_region, scale) or "none",
                                                           format_region(def_region, scale) or "none"))
    for name, pin in sorted(lef_pins.items()):
        if name not in def_pins:
            check.count += 1
            check.miss("LEF pin %s is not in the DEF" % name)

    # signal pins in the GDS
    check = Check("signal pins: pin shape and label in the GDS")
    metal = Check("signal pins: metal of the drawing layer under the pin shape in the GDS")
    checks += [check, metal]
    for name, pin in sorted(def_pins.items()):
        if is_supply(pin) or not pin["regions"]:
            continue
        check.count += 1
        metal.count += 1
        labelled = False
        for layer, region in sorted(pin["regions"].items()):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                check.miss("%s is on %s, which is not a routing layer" % (name, layer))
                continue
            box = region.bbox()
            pin_shapes = gds_region(layer + ".PIN", box, False)
            if not (pin_shapes ^ region).is_empty():
                check.miss("%s on %s: DEF %s, GDS pin layer %s" % (name, layer, format_region(region, scale),
                                                                   format_region(pin_shapes, scale) or "none"))
            uncovered = region - gds_region(layer, box, True)
            if not uncovered.is_empty():
                metal.miss("%s on %s: no metal over %s" % (name, layer, format_region(uncovered, scale)))
            for point in gds_labels(layer).get(name.replace("\\", ""), []):
                if any(polygon.inside(point) for polygon in region.each()):
                    labelled = True
        if not labelled:
            check.miss("%s has no GDS label %s inside its shape" % (name, name))

    # pin layers
    check = Check("pin layers: signals on %s to %s, supplies on %s"
                  % (args.signal_layers[0], args.signal_layers[-1], " and ".join(args.supply_layers)))
    checks.append(check)
    used = {}
    for source, pins in (("LEF", lef_pins), ("DEF", def_pins)):
        for name, pin in sorted(pins.items()):
            allowed = args.supply_layers if is_supply(pin) else args.signal_layers
            kind = "supply" if is_supply(pin) else "signal"
            for layer in sorted(pin["regions"]):
                check.count += 1
                if source == "LEF":
                    used.setdefault((kind, layer), 0)
                    used[(kind, layer)] += 1
                if layer not in allowed:
                    check.miss("%s %s pin %s on %s" % (source, kind, name, layer))

    # supply pins against the straps
    check = Check("supply pins: LEF shapes on straps of the DEF special nets, and in the GDS")
    checks.append(check)
    supplies = sorted(name for name, pin in lef_pins.items() if is_supply(pin))
    if not supplies:
        check.miss("the LEF has no pin of USE POWER or GROUND")
    for name in supplies:
        lef_pin = lef_pins[name]
        def_pin = def_pins.get(name)
        if def_pin is None or not is_supply(def_pin) or def_pin["use"] != lef_pin["use"]:
            check.miss("LEF supply pin %s (USE %s) has no DEF pin of the same USE" % (name, lef_pin["use"]))
        else:
            for layer in sorted(set(lef_pin["regions"]) | set(def_pin["regions"])):
                lef_region = lef_pin["regions"].get(layer, db.Region())
                def_region = def_pin["regions"].get(layer, db.Region())
                if not (lef_region ^ def_region).is_empty():
                    check.miss("LEF supply pin %s differs from the DEF pin on %s" % (name, layer))
        net_name = def_pin["net"] if def_pin else name
        net = design["special"].get(net_name)
        if net is None:
            check.miss("supply pin %s has no DEF special net %s" % (name, net_name))
            continue
        straps = {}
        for layer, box in net["wires"]:
            values = [value * def_scale for value in box]
            if any(Fraction(value).denominator != 1 for value in values):
                raise Unreadable("a special wire of net %s on %s is off the grid" % (net_name, layer))
            straps.setdefault(layer, db.Region()).insert(db.Box(*(int(value) for value in values)))
        labelled = False
        for layer, region in sorted(lef_pin["regions"].items()):
            for polygon in region.each():
                check.count += 1
                shape = db.Region(polygon)
                if not (shape - straps.get(layer, db.Region())).is_empty():
                    check.miss("%s shape %s on %s is not on a strap of net %s"
                               % (name, format_box(polygon.bbox(), scale), layer, net_name))
                box = polygon.bbox()
                pin_shapes = gds_region(layer + ".PIN", box, False) & db.Region(box)
                if not (pin_shapes ^ shape).is_empty():
                    check.miss("%s shape %s on %s is not on the GDS pin layer"
                               % (name, format_box(box, scale), layer))
                if not (shape - gds_region(layer, box, True)).is_empty():
                    check.miss("%s shape %s on %s has no metal under it in the GDS"
                               % (name, format_box(box, scale), layer))
                for point in gds_labels(layer).get(name, []):
                    if box.contains(point):
                        labelled = True
        if not labelled:
            check.miss("supply %s has no GDS label %s inside any of its shapes" % (name, name))

    # pin channels, each out to the nearest die edge
    check = Check("pin channels: no obstruction on a signal pin's layer within its channel")
    checks.append(check)
    channels = {}
    channel_boxes = {}
    growths = {}
    blocked = {}
    for name, pin in sorted(lef_pins.items()):
        if is_supply(pin):
            continue
        for layer, region in sorted(pin["regions"].items()):
            if layer not in args.signal_layers:
                continue
            for polygon in region.each_merged():
                box = polygon.bbox()
                length = Fraction(max(box.width(), box.height()), scale)
                growth = lef_value(channel_growth(layers[layer], layer, length))
                growths.setdefault(layer, set()).add(growth)
                channel = box.enlarged(growth, growth) & die
                gaps = [(box.left - die.left, 0), (box.bottom - die.bottom, 1), (die.right - box.right, 2),
                        (die.top - box.top, 3)]
                edges = [channel.left, channel.bottom, channel.right, channel.top]
                side = min(gaps)[1]
                edges[side] = [die.left, die.bottom, die.right, die.top][side]
                channel = db.Box(*edges)
                channels.setdefault(layer, db.Region()).insert(channel)
                channel_boxes.setdefault(layer, []).append(channel)
                check.count += 1
                inside = obstructions.get(layer, db.Region()) & db.Region(channel)
                if not inside.is_empty():
                    blocked[layer] = blocked.get(layer, 0) + 1
                    check.miss("%s on %s: %.4f um2 of its channel %s under an obstruction"
                               % (name, layer, inside.area() / scale ** 2, format_box(channel, scale)))

    # The block's own wiring inside the channels, which the abstract does not
    # show, is counted for the integration notes and not judged.
    hidden = {}
    for layer, boxes in sorted(channel_boxes.items()):
        metal = db.Region()
        for box in boxes:
            metal += gds_region(layer, box, True)
        pin_region = db.Region()
        for pin in lef_pins.values():
            if not is_supply(pin):
                pin_region += pin["regions"].get(layer, db.Region())
        wires = ((metal & channels[layer]) - pin_region).merged()
        hidden[layer] = (wires.interacting(pin_region).count(), wires.not_interacting(pin_region).count())

    # obstructions over the die
    rows = design["rows"]
    heights = sorted({y for _, y, *_ in rows})
    if len(heights) < 2:
        raise Unreadable("the DEF rows are at one height, so the row height is unknown")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = db.Box(min(x for x, *_ in rows) * def_scale, heights[0] * def_scale,
                  max(x + columns * step for x, _, columns, _, step, _ in rows) * def_scale,
                  (heights[-1] + row_height) * def_scale)
    check = Check("obstructions: %s to %s cover the die except the pin channels"
                  % (args.signal_layers[0], args.signal_layers[-1]))
    checks.append(check)
    coverage = []
    for layer in args.signal_layers:
        check.count += 1
        covered = obstructions.get(layer, db.Region())
        open_area = db.Region(die) - covered
        excess = open_area - channels.get(layer, db.Region())
        sizes = ", ".join("%g" % (size / scale) for size in sorted(growths.get(layer, ())))
        coverage.append((layer, (db.Region(die) & covered).area() / scale ** 2, open_area.area() / scale ** 2,
                         excess.area() / scale ** 2, sizes))
        if not excess.is_empty():
            check.miss("%s: %.3f um2 of the die open outside the pin channels, at %s"
                       % (layer, excess.area() / scale ** 2,
                          " ".join(format_box(p.bbox(), scale) for p in list(excess.each_merged())[:3])))

    # report
    failed = sum(len(check.misses) for check in checks)
    print("LEF abstract check of %s" % design["name"])
    print("LEF %s" % args.lef)
    print("DEF %s" % args.def_file)
    print("GDS %s, top cell %s" % (args.gds, top.name))
    print("die %s um, core %s um, unit %g um" % (format_box(die, scale), format_box(core, scale), 1 / scale))
    print()
    print("%-76s %7s %7s" % ("check", "items", "misses"))
    for check in checks:
        print("%-76s %7d %7d" % (check.name, check.count, len(check.misses)))
    print()
    print("%-6s %12s %12s %20s %10s %10s %16s" % ("layer", "covered um2", "open um2", "outside channels um2",
                                                  "channels", "blocked", "grown by um"))
    for layer, covered, open_area, excess, widths in coverage:
        print("%-6s %12.3f %12.3f %20.3f %10d %10d %16s" % (layer, covered, open_area, excess,
                                                          channels.get(layer, db.Region()).count(),
                                                          blocked.get(layer, 0), widths or "-"))
    print()
    print("block wiring in the channels, not in the abstract: %s" % (", ".join(
        "%s %d pieces joined to a pin and %d apart" % (layer, joined, apart)
        for layer, (joined, apart) in sorted(hidden.items())) or "no channels"))
    print("LEF pins by layer: %s" % ", ".join("%s %s %d" % (kind, layer, count)
                                              for (kind, layer), count in sorted(used.items())))
    for check in checks:
        if check.misses:
            print()
            print("%s: %d %s" % (check.name, len(check.misses), "miss" if len(check.misses) == 1 else "misses"))
            for text in check.misses[:SHOWN]:
                print("  " + text)
    print()
    print("run time %.1f s" % (time.time() - started))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--gds", required=True, help="final GDS of the block")
    parser.add_argument("--layermap", required=True, help="platform .lyt or map of layer names to GDS numbers")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for layer types and the channel rules")
    parser.add_argument("--signal-layers", nargs="+", default=SIGNAL_LAYERS)
    parser.add_argument("--supply-layers", nargs="+", default=SUPPLY_LAYERS)
    args = parser.parse_args()
    try:
        return check_abstract(args)
    except (OSError, Unreadable, ElementTree.ParseError, RuntimeError, ValueError) as error:
        print("cannot check: %s" % error)
        print("FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
