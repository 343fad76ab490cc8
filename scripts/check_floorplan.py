#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = (0.50, 0.58)
ASPECT = (1.40, 1.60)
MIN_ROW_UM = 14.0
CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
MESH_LAYERS = ("M8", "M9")
PASS_WIDTH = 288

PORT_BUFFER = "fakeram7_256x256"
FIFO = "fakeregfile_64x64"
SMALL_RAM = "fakeram_256x64"
PIN_ORIENTS = ("R0", "MY", "N", "FN")
WEST_PIN_ORIENTS = ("R0", "N")

CLOCK_PORTS = ("core_clk", "fab_clk", "link_clk")
# a chain's last flop also drives scan_out: no synchronizer's first stage and
# no register that launches a crossing
CHAIN_END_AVOID = re.compile(r"(?:\.capture|_gray|\.(?:connected|flush_ack|open_ack|open_rejected|close_request"
                             r"|flush_request|open_request|destination|frame_records))(?:\[\d+\])*\$")


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Sizes, classes and pin directions of the cells."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count * step / self.dbu))

        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
                             r"(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement, re.S)
            if not match:
                continue
            name, master, status, x, y, orient = match.groups()
            position = (int(x) / self.dbu, int(y) / self.dbu) if x is not None else None
            self.components[name.replace("\\", "")] = (master, status, position, orient)

        self.pins = {}
        for statement in statements(section(text, "PINS")):
            name = re.match(r"- (\S+)", statement).group(1)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = (layer.group(1) if layer else None,
                               (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                               "USE POWER" in statement or "USE GROUND" in statement)

        self.nets = {}
        self.routed_layers = set()
        for statement in statements(section(text, "NETS")):
            name = re.match(r"- (\S+)", statement).group(1)
            ends = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            self.nets[name] = ends
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                self.routed_layers.add(layer)

        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE STRIPE", section(text, "SPECIALNETS")))
        self.regions = {}
        for statement in statements(section(text, "REGIONS")):
            match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                self.regions[match.group(1)] = [int(v) / self.dbu for v in match.groups()[1:]]


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
            print("FAIL " + message)
        return condition


def box_of(cells, component):
    master, _, position, orient = component
    width, height = cells[master]["size"]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (position[0], position[1], position[0] + width, position[1] + height)


def check_outline(check, design, settings, cells):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    width = core[2] - core[0]
    height = core[3] - core[1]
    check.expect(ASPECT[0] <= width / height <= ASPECT[1],
                 "outline %.2f x %.2f um is not near 3:2 and wider than tall" % (width, height))

    cell_area = 0.0
    for master, status, position, _ in design.components.values():
        if master in cells and position is not None:
            size = cells[master]["size"]
            cell_area += size[0] * size[1]
    utilization = cell_area / (width * height)
    print("utilization %.1f%% of a %.2f x %.2f um core" % (100 * utilization, width, height))
    check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 "utilization %.1f%% outside %.0f to %.0f%%" % (100 * utilization, 100 * UTILIZATION[0], 100 * UTILIZATION[1]))
    return core


def check_macros(check, design, settings, cells, core):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    macros = {name: c for name, c in design.components.items()
              if c[0] in cells and cells[c[0]]["class"].startswith("BLOCK")}
    counts = {}
    for component in macros.values():
        counts[component[0]] = counts.get(component[0], 0) + 1
    check.expect(counts == {PORT_BUFFER: 8, FIFO: 8, SMALL_RAM: 7}, "macro count %s" % counts)

    boxes = {}
    for name, component in macros.items():
        master, status, position, orient = component
        if not check.expect(position is not None and status in ("FIRM", "FIXED"), "%s is not placed and fixed" % name):
            continue
        box = box_of(cells, component)
        boxes[name] = box
        check.expect(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                     "%s lies outside the core" % name)
        site_x = (position[0] - core[0]) / 0.054
        row_y = (position[1] - core[1]) / 0.27
        check.expect(abs(site_x - round(site_x)) < 1e-3 and abs(row_y - round(row_y)) < 1e-3,
                     "%s at (%.3f, %.3f) is off the placement grid" % (name, position[0], position[1]))
        check.expect(orient in PIN_ORIENTS, "%s is turned %s, so its pins leave the vertical edge" % (name, orient))
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check.expect(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                         "%s overlaps %s" % (first, second))

    # port buffers and FIFOs
    def port_of(name):
        match = re.match(r"port\[(\d+)\]\.", name)
        return int(match.group(1)) if match else None

    buffers = {port_of(n): n for n, c in macros.items() if c[0] == PORT_BUFFER and n in boxes}
    fifos = {port_of(n): n for n, c in macros.items() if c[0] == FIFO and n in boxes}
    if not check.expect(sorted(buffers) == list(range(8)) and sorted(fifos) == list(range(8)),
                        "port buffers or FIFOs are not numbered 0 to 7"):
        return boxes
    columns = sorted({round(boxes[n][0], 2) for n in buffers.values()})
    check.expect(len(columns) == 4, "port buffers stand in %d columns, not 4" % len(columns))
    width = core[2] - core[0]
    check.expect(columns and columns[0] > core[0] + width / 3,
                 "the buffer bank reaches into the west third")
    for port in range(8):
        name = buffers[port]
        box = boxes[name]
        column = columns.index(round(box[0], 2)) if round(box[0], 2) in columns else -1
        check.expect(column == port // 2, "port buffer %d is in column %d, not %d" % (port, column + 1, port // 2 + 1))
        pins_west = macros[name][3] in WEST_PIN_ORIENTS
        check.expect(pins_west == (port // 2 in (0, 2)),
                     "port buffer %d is turned %s, so its pins face the wrong channel" % (port, macros[name][3]))
        north = box[1] > (core[1] + core[3]) / 2
        check.expect(north == (port % 2 == 0), "port buffer %d is in the wrong row" % port)
        fifo = boxes[fifos[port]]
        facing = box[0] if pins_west else box[2]
        gap = facing - fifo[2] if pins_west else fifo[0] - facing
        check.expect(0 <= gap <= 25.0 and fifo[1] < box[3] and fifo[3] > box[1],
                     "FIFO %d is not in the channel beside its buffer" % port)
        fifo_pins_west = macros[fifos[port]][3] in WEST_PIN_ORIENTS
        check.expect(fifo_pins_west != pins_west, "FIFO %d does not face its buffer" % port)

    for name, component in macros.items():
        if component[0] != SMALL_RAM or name not in boxes:
            continue
        box = boxes[name]
        west = box[2] <= core[0] + width / 3
        north = box[1] > (core[1] + core[3]) / 2
        if re.match(r"contexts\.", name):
            check.expect(west and not north, "context RAM %s is not in the south-west" % name)
        elif re.match(r"walker\.", name):
            check.expect(west and north, "SGE RAM %s is not in the north-west" % name)
        else:
            check.expect(False, "%s is neither a context nor an SGE RAM" % name)

    # keep-outs
    for cell_name, component in design.components.items():
        master, status, position, orient = component
        if cell_name in macros or position is None or master not in cells:
            continue
        x0, y0, x1, y1 = box_of(cells, component)
        for macro_name, box in boxes.items():
            if x0 < box[2] + halo_x and x1 > box[0] - halo_x and y0 < box[3] + halo_y and y1 > box[1] - halo_y:
                check.expect(False, "%s lies in the keep-out of %s" % (cell_name, macro_name))
    short = [row for row in design.rows if row[2] < MIN_ROW_UM - 1e-6]
    check.expect(not short, "%d rows are shorter than %.0f um, for example at (%.2f, %.2f)"
                 % (len(short), MIN_ROW_UM, short[0][0] if short else 0, short[0][1] if short else 0))
    return boxes


def check_pass_stages(check, design, cells, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    low_x = core[0] + width / 3
    high_x = core[0] + 2 * width / 3
    for stage, north in (("north", True), ("south", False)):
        registers = [(n, c) for n, c in design.components.items()
                     if re.match(r"pass_%s\." % stage, n)
                     and re.match(r"SDF|DFF", c[0])]
        check.expect(len(registers) == PASS_WIDTH, "pass-through %s has %d registers" % (stage, len(registers)))
        for name, component in registers:
            box = box_of(cells, component)
            strip = box[1] >= core[1] + height - 25.0 if north else box[3] <= core[1] + 25.0
            check.expect(low_x <= box[0] and box[2] <= high_x and strip,
                         "pass-through register %s at (%.1f, %.1f) is outside its strip's middle third"
                         % (name, box[0], box[1]))


def check_pins(check, design, core):
    die = design.die
    width = die[2] - die[0]
    third = width / 3

    def side(position):
        x, y = position
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    rules = [
        (r"^axi_", "west", None),
        (r"^(desc_|ahb_|core_rst_n$|core_clk$|fab_clk$)", "south", (0, 1)),
        (r"^pt_in\[", "north", (1, 2)),
        (r"^pt_out\[", "south", (1, 2)),
        (r"^(port_|link_clk$|link_rst_n$)", "east", None),
        (r"^(scan_in|scan_en$|test_mode$)", "north", (0, 1)),
        (r"^scan_out", "north", (2, 3)),
    ]
    for name, (layer, position, supply) in design.pins.items():
        if supply:
            continue
        if not check.expect(position is not None, "pin %s is not placed" % name):
            continue
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if not check.expect(rule is not None, "pin %s belongs to no interface" % name):
            continue
        where = side(position)
        check.expect(where == rule[1], "pin %s is on the %s edge, not the %s" % (name, where, rule[1]))
        if rule[2] is not None:
            low, high = rule[2]
            check.expect(die[0] + low * third <= position[0] <= die[0] + high * third,
                         "pin %s at x %.1f is outside its third" % (name, position[0]))
        check.expect(layer is not None and layer_number(layer) <= layer_number(TOP_SIGNAL_LAYER),
                     "pin %s is on %s" % (name, layer))

    for bit in range(PASS_WIDTH):
        top = design.pins.get("pt_in[%d]" % bit)
        bottom = design.pins.get("pt_out[%d]" % bit)
        if top and bottom and top[1] and bottom[1]:
            check.expect(abs(top[1][0] - bottom[1][0]) < 1e-3, "pt_in[%d] and pt_out[%d] do not line up" % (bit, bit))

    # one band per port, north row first, each row west to east
    widths = {}
    for name in design.pins:
        match = re.match(r"^(port_\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    spans = {}
    for name, (layer, position, _) in design.pins.items():
        match = re.match(r"^(port_\w+)\[(\d+)\]$", name)
        if match and position:
            port = int(match.group(2)) // (widths[match.group(1)] // 8)
            low, high = spans.get(port, (position[1], position[1]))
            spans[port] = (min(low, position[1]), max(high, position[1]))
    order = [0, 2, 4, 6, 1, 3, 5, 7]
    if check.expect(sorted(spans) == list(range(8)), "link ports do not form eight bands"):
        for upper, lower in zip(order, order[1:]):
            check.expect(spans[upper][0] > spans[lower][1],
                         "band of port %d does not lie above that of port %d" % (upper, lower))


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 99


def check_layers(check, design, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                 "MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
    above = [layer for layer in design.routed_layers if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)]
    check.expect(not above, "signal wires on %s" % ", ".join(sorted(above)))
    for layer in MESH_LAYERS:
        check.expect(layer in design.supply_layers, "no supply straps on %s" % layer)
    supply_pins = {layer for layer, _, supply in design.pins.values() if supply}
    check.expect(supply_pins == {MESH_LAYERS[-1]}, "supply pins on %s, not %s" % (supply_pins, MESH_LAYERS[-1]))


def check_chains(check, design, cells):
    loads = {}
    driver = {}
    net_of = {}
    for net, ends in design.nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                net_of[("PIN", pin)] = net
                if pin in CLOCK_PORTS or pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
                continue
            net_of[(inst, pin)] = net
            master = design.components.get(inst, (None,))[0]
            direction = cells.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def domain(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = cells[design.components[source[0]][0]]["pins"]
            entry = "CLK" if "CLK" in pins else "A"
            net = net_of.get((source[0], entry))
        return None

    single_input = {}
    for master, cell in cells.items():
        inputs = [p for p, d in cell["pins"].items() if d == "INPUT"]
        outputs = [p for p, d in cell["pins"].items() if d == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not re.match(r"(DLL|DHL|SDF|DFF|ICG)", master):
            single_input[master] = outputs[0]

    def reach(net, out_net):
        """Chain elements that a net feeds, through buffers and inverters."""
        found = []
        todo = [net]
        visited = set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            if current == out_net:
                found.append(("PIN", "scan_out"))
            for inst, pin in loads.get(current, []):
                master = design.components[inst][0]
                if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                    found.append((inst, pin))
                elif master in single_input:
                    todo.append(net_of.get((inst, single_input[master])))
        return found

    flops = [n for n, c in design.components.items() if re.match(r"SDF[HL]x", c[0])]
    plain = [n for n, c in design.components.items() if re.match(r"DFF", c[0])]
    check.expect(not plain, "%d registers have no scan twin, for example %s" % (len(plain), plain[:3]))
    check.expect(len(flops) > 0, "no scan flops")
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        members = []
        domains = []
        latches = 0
        end = None
        out_net = net_of.get(("PIN", "scan_out[%d]" % chain))
        for _ in range(len(flops) + CHAINS * 4):
            nexts = reach(net, out_net)
            if nexts == [("PIN", "scan_out")]:
                end = "port"
                break
            if len(nexts) != 1:
                end = "%d successors" % len(nexts)
                break
            inst, pin = nexts[0]
            if pin == "SI":
                if inst in seen:
                    end = "loop"
                    break
                seen.add(inst)
                members.append(inst)
                domains.append(domain(inst))
                net = net_of.get((inst, "QN"))
            else:
                latches += 1
                net = net_of.get((inst, "Q"))
        if not check.expect(end == "port", "chain %d stops after %d flops (%s)" % (chain, len(members), end)):
            continue
        lengths.append(len(members))
        crossings = sum(1 for a, b in zip(domains, domains[1:]) if a != b)
        check.expect(None not in domains, "chain %d has a flop without a clock" % chain)
        check.expect(crossings <= 1, "chain %d changes clock tree %d times" % (chain, crossings))
        check.expect(latches == crossings, "chain %d has %d lockup latches for %d tree changes" % (chain, latches, crossings))
        check.expect(not CHAIN_END_AVOID.search(members[-1]),
                     "chain %d ends on %s, a synchronizer's first stage or a crossing's launch" % (chain, members[-1]))
    check.expect(len(seen) == len(flops), "%d of %d scan flops are on no chain" % (len(flops) - len(seen), len(flops)))
    if lengths:
        print("scan chains %d, %d to %d flops" % (len(lengths), min(lengths), max(lengths)))
        check.expect(max(lengths) - min(lengths) <= 1, "chains of %d to %d flops" % (min(lengths), max(lengths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform LEF files")
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    cells = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    design = Design(args.def_file)
    check = Checker()

    core = check_outline(check, design, settings, cells)
    check_macros(check, design, settings, cells, core)
    check_pass_stages(check, design, cells, core)
    check_pins(check, design, core)
    check_layers(check, design, settings)
    check_chains(check, design, cells)

    print("%d passed, %d failed" % (check.passes, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
