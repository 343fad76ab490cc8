#!/usr/bin/env python3
import argparse
import bisect
import collections
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CLOCK_SLEW_PS = 30.0
MIN_WIDTH = 4
MAX_LOAD_FRACTION = 0.9
ICG_CELL = "ICGx1_ASAP7_75t_L"
MACRO_TABLE_MW = {"fakeram7_256x256": 5.0, "fakeram_256x64": 2.0, "fakeregfile_64x64": 1.0}
MACRO_ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}


def fail(message):
    sys.exit(f"enable baseline: {message}")


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        fail(f"{command[0]} exited {status}, see {log}")


# liberty

def open_text(path):
    path = Path(path)
    text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
    return text.replace("\\\n", " ")


def parse_group(text, start):
    attributes, children = {}, []
    position = start + 1
    token = re.compile(r'\s*(?:(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;?)|([\w.]+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*);)', re.S)
    while True:
        match = token.match(text, position)
        if not match:
            fail(f"unparsed Liberty text near: {text[position:position + 80]!r}")
        if match.group(1):
            return attributes, children, match.end()
        if match.group(2):
            name, argument, opener = match.group(2), match.group(3).strip().strip('"'), match.group(4)
            if opener == "{":
                inner, grand, position = parse_group(text, match.end() - 1)
                children.append((name, argument, inner, grand))
            else:
                attributes.setdefault(name, []).append(argument)
                position = match.end()
        else:
            attributes[match.group(5)] = match.group(6).strip().strip('"')
            position = match.end()


def cell_group(text, cell):
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        return None
    attributes, children, _ = parse_group(text, match.end() - 1)
    return attributes, children


def table_values(group):
    attributes = group[2]

    def numbers(key):
        text = attributes.get(key)
        if text is None:
            return None
        text = " ".join(text) if isinstance(text, list) else text
        return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]

    values = numbers("values")
    if not values:
        fail("a Liberty table without values")
    return numbers("index_1"), numbers("index_2"), values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, fraction


def lookup(group, first, second=0.0):
    index_1, index_2, values = table_values(group)
    if index_1 is None:
        return values[0]
    low, high, fraction = interpolate(index_1, first)
    if index_2 is None:
        return values[low] + (values[high] - values[low]) * fraction
    columns = len(index_2)
    left, right, across = interpolate(index_2, second)
    row = lambda i: values[i * columns + left] + (values[i * columns + right] - values[i * columns + left]) * across
    return row(low) + (row(high) - row(low)) * fraction


def pin_energy(cell, pin, when=None, related=None, slew=CLOCK_SLEW_PS, load=0.0):
    # mean of rise and fall, summed over both rails, as the power tool counts it
    _, children = cell
    total, states = 0.0, set()
    for kind, name, _, grand in children:
        if kind != "pin" or name != pin:
            continue
        for power in grand:
            if power[0] != "internal_power":
                continue
            attributes = power[2]
            if when is not None and attributes.get("when", "") != when:
                continue
            if related is not None and attributes.get("related_pin", "") != related:
                continue
            states.add(attributes.get("when", ""))
            edges = [lookup(table, slew, load) for table in power[3] if table[0] in ("rise_power", "fall_power")]
            total += sum(edges) / 2.0
    if not states:
        fail(f"no internal power on pin {pin} (when {when}) in the Liberty cell")
    return total


def liberty_areas(paths):
    areas = {}
    for path in paths:
        for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)", open_text(path)):
            areas[name] = float(area)
    return areas


# rtl groups

def bits_to_names(module):
    names = {}
    for name, net in module["netnames"].items():
        offset, upto, width = net.get("offset", 0), net.get("upto", 0), len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = offset + (width - 1 - position if upto else position)
            label = name if width == 1 and offset == 0 else f"{name}[{index}]"
            names.setdefault(bit, []).append((bool(net.get("hide_name")), name, index, width, label))
    return names


def public_label(names, bit):
    public = sorted((entry for entry in names.get(bit, []) if not entry[0]), key=lambda entry: (len(entry[1]), entry[1]))
    return public[0] if public else None


def verilog_reference(names, bit):
    entries = sorted(names.get(bit, []), key=lambda entry: (entry[0], len(entry[1])))
    if not entries:
        fail(f"net bit {bit} has no name")
    _, name, index, width, _ = entries[0]
    identifier = name[1:] if name.startswith("\\") else name
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", identifier):
        identifier = "\\" + identifier + " "
    return identifier if width == 1 and index == 0 else f"{identifier}[{index}]"


def parameter(cell, key, default=0):
    value = cell["parameters"].get(key)
    return default if value is None else int(value, 2) if re.fullmatch(r"[01]+", str(value)) else int(value)


def rtl_module(cell):
    source = cell["attributes"].get("src", "")
    match = re.search(r"rtl/(\w+)\.sv", source)
    return match.group(1) if match else "?"


def form_groups(netlist):
    module = netlist["modules"]["figbird_wde"]
    names = bits_to_names(module)
    drivers, readers = {}, collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, int):
                    (drivers.__setitem__(bit, cell_name) if direction == "output" else readers[bit].append(cell_name))

    # clock roots through the existing clock gates
    gate_root = {}
    for cell in module["cells"].values():
        if cell["type"] == ICG_CELL:
            gate_root[cell["connections"]["GCLK"][0]] = cell["connections"]["CLK"][0]

    def root(bit):
        while bit in gate_root:
            bit = gate_root[bit]
        return bit

    groups = {}
    flop_types = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr")
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in flop_types:
            continue
        if kind not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
            fail(f"unexpected register type {kind} at {cell['attributes'].get('src')}")
        connections = cell["connections"]
        clock = connections["CLK"][0]
        enable = connections["EN"][0] if "EN" in connections else None
        reset = connections["SRST"][0] if "SRST" in connections else None
        source = rtl_module(cell)
        if enable is None:
            key = ("none", clock, source, kind)
        else:
            key = ("enable", clock, enable, parameter(cell, "EN_POLARITY", 1), kind, reset,
                   parameter(cell, "SRST_POLARITY", 1) if reset is not None else None)
        group = groups.setdefault(key, {"kind": kind, "clock": clock, "enable": enable, "reset": reset,
                                         "modules": set(), "registers": collections.OrderedDict(),
                                         "bits": [], "aliases": [], "q_bits": []})
        group["modules"].add(source)
        for bit in connections["Q"]:
            label = public_label(names, bit)
            register = label[1] if label else f"(unnamed {cell_name})"
            group["registers"].setdefault(register, 0)
            group["registers"][register] += 1
            group["bits"].append(label[4] if label else None)
            group["aliases"].append([entry[4] for entry in names.get(bit, []) if not entry[0]])
            group["q_bits"].append(bit)

    # registers whose outputs reach a register of another clock through logic alone
    flop_clock = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] in flop_types:
            flop_clock[cell_name] = root(cell["connections"]["CLK"][0])
    cell_outputs = {}
    for cell_name, cell in module["cells"].items():
        cell_outputs[cell_name] = [bit for port, bits in cell["connections"].items()
                                   if cell.get("port_directions", {}).get(port) == "output" for bit in bits
                                   if isinstance(bit, int)]

    def crossing(q_bits, own):
        seen, frontier = set(), list(q_bits)
        while frontier:
            bit = frontier.pop()
            for reader in readers.get(bit, []):
                if reader in seen:
                    continue
                seen.add(reader)
                if reader in flop_clock:
                    if flop_clock[reader] != own:
                        return True
                    continue
                if module["cells"][reader]["type"].startswith("$"):
                    frontier.extend(cell_outputs[reader])
        return False

    result = []
    for key, group in groups.items():
        clock_root = root(group["clock"])
        enable_label = public_label(names, group["enable"]) if group["enable"] is not None else None
        registers = list(group["registers"].items())
        result.append({
            "name": enable_label[4] if enable_label else None,
            "kind": group["kind"],
            "has_enable": group["enable"] is not None,
            "enable_polarity": key[3] if group["enable"] is not None else None,
            "reset_polarity": key[6] if group["enable"] is not None else None,
            "clock": verilog_reference(names, group["clock"]),
            "clock_root": verilog_reference(names, clock_root),
            "gated_clock": clock_root != group["clock"],
            "enable_net": verilog_reference(names, group["enable"]) if group["enable"] is not None else None,
            "reset_net": verilog_reference(names, group["reset"]) if group["reset"] is not None else None,
            "modules": sorted(group["modules"]),
            "registers": registers,
            "width": len(group["bits"]),
            "bits": group["bits"],
            "aliases": group["aliases"],
            "crossing": crossing(group["q_bits"], clock_root),
        })
    result.sort(key=lambda group: (-group["width"], group["registers"][0][0]))
    for number, group in enumerate(result):
        group["id"] = number
        group["ranges"] = register_ranges(group["bits"])
        if group["name"] is None:
            others = len(group["ranges"]) - 1
            group["name"] = group["ranges"][0] + (f" and {others} more" if others else "")
    return result


def register_ranges(bits):
    indices = collections.OrderedDict()
    for bit in bits:
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit or "")
        name, index = (match.group(1), int(match.group(2))) if match else (bit or "(unnamed)", None)
        indices.setdefault(name, []).append(index)
    ranges = []
    for name, values in indices.items():
        values = [value for value in values if value is not None]
        if not values:
            ranges.append(name)
        elif len(values) == 1:
            ranges.append(f"{name}[{values[0]}]")
        else:
            ranges.append(f"{name}[{max(values)}:{min(values)}]")
    return ranges


# enable activity read on the final netlist

AND_TERMS = re.compile(r"^AO(\d+)x")


def trace(cells, drivers, net):
    parity = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, parity, None
        kind, pins = cells[driver[0]]
        if kind.startswith(("BUF", "HB")) and "A" in pins:
            net = pins["A"]
        elif kind.startswith(("INV", "CKINV")) and "A" in pins:
            net, parity = pins["A"], parity ^ 1
        else:
            return net, parity, driver
    fail(f"buffer chain too long at net {net}")


def hold_selects(final_cells):
    # the AND term that holds the register's own output gives its enable
    drivers = {}
    for name, (kind, pins) in final_cells.items():
        for pin_name, net in pins.items():
            if pin_name in ("Y", "QN", "Q", "GCLK", "CON", "SN") and net:
                drivers[net] = (name, pin_name)
    result = {}
    for name, (kind, pins) in final_cells.items():
        match = re.match(r"(.*)\$_(S?DFFE)_\w+_$", name)
        if not match or "D" not in pins:
            continue
        own = pins.get("QN")
        source = drivers.get(pins["D"])
        if source is None:
            continue
        gate_kind, gate_pins = final_cells[source[0]]
        terms_match = AND_TERMS.match(gate_kind)
        if not terms_match:
            result[match.group(1)] = None
            continue
        terms = collections.defaultdict(set)
        for pin_name, net in gate_pins.items():
            if pin_name == "Y":
                continue
            terms[pin_name[0]].add(trace(final_cells, drivers, net))
        select = None
        for letter, sources in terms.items():
            roots = {(net, parity) for net, parity, _ in sources}
            if (own, 1) in roots:
                others = roots - {(own, 1)}
                if len(others) == 1:
                    net, parity = others.pop()
                    driver = next(driver for root, p, driver in sources if root == net)
                    select = (net, parity, driver)
        result[match.group(1)] = select
    return result


def yosys_flatten(args, work):
    design = json.loads((args.repo / "design.json").read_text())
    blackboxes = work / "blackboxes.v"
    ports = {
        "fakeram_256x64": "input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out",
        "fakeram7_256x256": "input clk, input ce_in, input we_in, input [7:0] addr_in, input [255:0] wd_in, output [255:0] rd_out",
        "fakeregfile_64x64": "input rclk, input wclk, input wen_in, input ren_in, input [5:0] raddr_in, input [5:0] waddr_in, "
                             "input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out",
        ICG_CELL: "input CLK, input ENA, input SE, output GCLK",
    }
    blackboxes.write_text("".join(f"(* blackbox *) module {name}({text}); endmodule\n" for name, text in ports.items()))
    files = " ".join(str(args.repo / name) for name in design["files"])
    script = (f"read_slang {blackboxes} {files} --top {design['top']}; hierarchy -top {design['top']}; proc; flatten; "
              f"delete t:$check; opt_clean; opt_dff; opt_clean; "
              f"write_json {work / 'flat.json'}")
    run(["yosys", "-q", "-p", script], work / "yosys.log")
    return json.loads((work / "flat.json").read_text())


# synthesized netlist

def parse_structural(path):
    text = Path(path).read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = {}
    for match in instance.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (kind, {p: n.strip() for p, n in pin.findall(match.group(3))})
    return cells


def enable_gates(cells, areas):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin_name, net in pins.items():
            if not net:
                continue
            if pin_name in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers[net] = name
            else:
                loads[net].append((name, pin_name))
    result = {}
    for name, (kind, pins) in cells.items():
        match = re.match(r"(.*)\$_(S?DFFE)_\w+_$", name)
        if not match:
            continue
        gate = drivers.get(pins.get("D"))
        if gate is None:
            result[match.group(1)] = (None, [], 0.0)
            continue
        gate_kind, gate_pins = cells[gate]
        own = pins.get("QN")
        feedback = set()
        for pin_name, net in gate_pins.items():
            source = drivers.get(net)
            if source and cells[source][0].startswith("INV") and cells[source][1].get("A") == own:
                if all(reader == gate for reader, _ in loads[net]):
                    feedback.add(source)
        shared = len({reader for reader, _ in loads[pins["D"]]}) > 1
        area = areas.get(gate_kind, 0.0) + sum(areas.get(cells[inverter][0], 0.0) for inverter in feedback)
        result[match.group(1)] = (gate, feedback, area, gate_kind, shared)
    return result


# sign-off power

def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    result = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed activity line {line!r}")
            result[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not result:
        fail(f"no activity in {path}")
    return result


def pin_states(cell, pin):
    return sorted({power[2].get("when", "") for kind, name, _, grand in cell[1] if kind == "pin" and name == pin
                   for power in grand if power[0] == "internal_power"})


def holds(state):
    # functional mode with D equal to Q
    terms = set(re.findall(r"!?\w+", state))
    functional = "SE" not in terms
    return functional and (({"D", "!QN"} <= terms) or ({"!D", "QN"} <= terms))


def pin_capacitance(cell, pin):
    for kind, name, attributes, _ in cell[1]:
        if kind == "pin" and name == pin:
            return float(attributes["capacitance"])
    fail(f"no pin {pin}")


def main():
    parser = argparse.ArgumentParser(description="Register enable groups and the power baseline for clock gating")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the release run")
    parser.add_argument("--synth", required=True, type=Path, help="synthesized netlist of the release")
    parser.add_argument("--final", required=True, type=Path, help="final netlist of the release")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--repo", default=Path("."), type=Path)
    parser.add_argument("--period-ns", type=float, default=0.941)
    args = parser.parse_args()
    args.repo = args.repo.resolve()
    work = args.build.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.signoff / "report.json", args.signoff / "power/instances.tsv",
                 args.signoff / "activity/activity.tcl", args.synth, args.final):
        if not path.exists():
            fail(f"missing input {path}")

    frequency = 1e9 / args.period_ns
    report = json.loads((args.signoff / "report.json").read_text())
    figures = report["figures"]
    libraries = sorted(Path(args.platform, "lib/NLDM").glob("asap7sc7p5t_*_TT_nldm_*"))
    areas = liberty_areas(libraries)

    # power split
    by_instance = {}
    with open(args.signoff / "power/instances.tsv") as handle:
        header = handle.readline().split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail("instances.tsv has an unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed instances.tsv line {line!r}")
            by_instance[fields[0]] = (fields[1], *map(float, fields[2:]))
    macros = {name: entry for name, entry in by_instance.items() if entry[0] in MACRO_TABLE_MW}
    if len(macros) != 23:
        fail(f"found {len(macros)} memory macros in instances.tsv, expected 23")
    table_mw = sum(MACRO_TABLE_MW[entry[0]] for entry in macros.values())
    liberty_mw = sum(entry[4] for entry in macros.values()) * 1e3
    split = {
        "total": figures["power_mw"],
        "clock": figures["clock_power_mw"],
        "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"],
        "macro": figures["macro_power_mw"],
        "macro_liberty": liberty_mw,
        "macro_table": table_mw,
        "internal": figures["internal_power_mw"],
        "switching": figures["switching_power_mw"],
        "leakage": figures["leakage_power_mw"],
    }
    if abs(split["macro"] - liberty_mw - table_mw) > 0.05:
        fail(f"macro power {split['macro']:.3f} mW is not the Liberty part {liberty_mw:.3f} plus the table part {table_mw:.1f}")

    # memories by type and pin
    activity = read_activity(args.signoff / "activity/activity.tcl")
    macro_libs = {kind: cell_group(open_text(Path(args.platform, f"lib/NLDM/{kind}.lib")), kind) for kind in MACRO_TABLE_MW}
    memories = collections.OrderedDict()
    for instance, (kind, internal, switching, leakage, total) in sorted(macros.items()):
        entry = memories.setdefault(kind, collections.defaultdict(float))
        entry["count"] += 1
        entry["internal"] += internal * 1e3
        entry["switching"] += switching * 1e3
        entry["leakage"] += leakage * 1e3
        for clock_pin, enable_pin in MACRO_ENABLES.items():
            rate = activity.get(f"{instance}.{clock_pin}")
            if rate is None:
                continue
            energy = pin_energy(macro_libs[kind], clock_pin)
            clock_mw = energy * 1e-12 * rate[0] * 1e3
            enable = activity.get(f"{instance}.{enable_pin}")
            if enable is None:
                fail(f"no activity on {instance}.{enable_pin}")
            entry["clock_pin"] += clock_mw
            entry["clock_pin_accessed"] += clock_mw * enable[1]
            entry[f"access_{enable_pin}"] += enable[1]
            entry[f"pins_{enable_pin}"] += 1
            entry["energy_pj"] = energy
        entry["other_internal"] = entry["internal"] - entry["clock_pin"]

    # rtl enable groups
    netlist = yosys_flatten(args, work)
    groups = form_groups(netlist)

    # enable gates of the synthesized netlist
    gates = enable_gates(parse_structural(args.synth), areas)
    by_module = collections.OrderedDict()
    bit_group = {}
    for group in groups:
        for aliases in group["aliases"]:
            for alias in aliases:
                bit_group[alias] = group
    unmatched = 0
    for register, entry in gates.items():
        group = bit_group.get(register)
        module = "/".join(group["modules"]) if group else "(no rtl register)"
        if group is None:
            unmatched += 1
        row = by_module.setdefault(module, collections.defaultdict(float))
        row["registers"] += 1
        if entry[0] is not None:
            row["gates"] += 1
            row["inverters"] += len(entry[1])
            row["area"] += entry[2]
            row["shared"] += entry[4]

    # enable activity at the hold term of each register on the final netlist
    selects = hold_selects(parse_structural(args.final))

    # clock pin energy of the placed flops and of the gate
    seq = open_text(next(Path(args.platform, "lib/NLDM").glob("asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib")))
    flop = cell_group(seq, "SDFHx1_ASAP7_75t_L")
    holding = [state for state in pin_states(flop, "CLK") if holds(state)]
    if not holding:
        fail("no holding state on the flop's clock pin")
    flop_fj = sum(pin_energy(flop, "CLK", when=state) for state in holding) / len(holding)
    gate = cell_group(seq, ICG_CELL)
    gate_states = pin_states(gate, "CLK")
    gate_clock_fj = sum(pin_energy(gate, "CLK", when=state) for state in gate_states) / len(gate_states)
    gclk_states = pin_states(gate, "GCLK")
    enabled_state = next(state for state in gclk_states if state.startswith("(ENA)"))
    disabled_state = next(state for state in gclk_states if state.startswith("(!ENA * !SE)"))
    flop_capacitance = pin_capacitance(flop, "CLK")
    idle = sorted(entry[1] for name, entry in by_instance.items() if entry[0] == "SDFHx1_ASAP7_75t_L"
                  and activity.get(name + ".D", (1, 0))[0] == 0 and activity.get(name + ".SE", (1, 0))[0] == 0)
    idle_fj = idle[len(idle) // 2] / frequency * 1e15 / 2 if idle else None
    periods = {clock["port"]: clock["period_ns"] for clock in json.loads((args.repo / "design.json").read_text())["clocks"]}

    rows = []
    for group in groups:
        width = group["width"]
        registers = [next((alias for alias in aliases if alias in gates), None) for aliases in group["aliases"]]
        registers = [bit for bit in registers if bit]
        mux = [gates[bit] for bit in registers if gates[bit][0] is not None]
        mux_area = sum(entry[2] for entry in mux)
        clock = group["clock_root"].strip().lstrip("\\")
        clock_hz = 1e9 / periods[clock] if clock in periods else None
        # copies of one enable made by synthesis or repair are weighted by the registers they serve
        load_fraction = toggle_rate = None
        measured = []
        for bit in registers:
            select = selects.get(bit)
            if select is None or not group["has_enable"] or not clock_hz:
                continue
            net, parity, driver = select
            key = f"{driver[0]}.{driver[1]}" if driver else net
            if key in activity:
                rate, probability = activity[key]
                measured.append((probability if parity == 1 else 1 - probability, rate / clock_hz))
        coverage = len(measured) / width
        if measured:
            load_fraction = sum(load for load, _ in measured) / len(measured)
            toggle_rate = sum(toggles for _, toggles in measured) / len(measured)
        saved_mw = cost_mw = None
        if load_fraction is not None:
            saved_mw = width * 2 * flop_fj * 1e-15 * clock_hz * (1 - load_fraction) * 1e3
            load = width * flop_capacitance
            gclk_fj = (load_fraction * pin_energy(gate, "GCLK", when=enabled_state, load=load) +
                       (1 - load_fraction) * pin_energy(gate, "GCLK", when=disabled_state, load=load))
            cost_mw = 2 * (gate_clock_fj + gclk_fj) * 1e-15 * clock_hz * 1e3
        source_files = set(group["modules"])
        if not group["has_enable"]:
            reason = ("synchronizer stage" if "wde_sync" in source_files else
                      "pass-through stage" if "wde_pass_stage" in source_files else
                      "already behind a clock gate" if group["gated_clock"] else "not an enable")
            decision = "keep"
        elif "wde_sync" in source_files:
            decision, reason = "keep", "synchronizer stage"
        elif group["crossing"]:
            decision, reason = "keep", "launches a clock-domain crossing"
        elif group["gated_clock"]:
            decision, reason = "keep", "already behind a clock gate"
        elif not mux:
            decision, reason = "keep", "no enable multiplexer after synthesis"
        elif width < MIN_WIDTH or mux_area < areas[ICG_CELL]:
            decision, reason = "keep", "too narrow"
        elif load_fraction is None:
            decision, reason = "keep", "enable not found on the final netlist"
        elif load_fraction >= MAX_LOAD_FRACTION or saved_mw <= cost_mw:
            decision, reason = "keep", "nearly always enabled"
        else:
            decision, reason = "gate", "idle clock pins outweigh the gate"
        rows.append({
            "id": group["id"], "name": group["name"], "kind": group["kind"], "clock": clock,
            "modules": group["modules"], "registers": group["ranges"],
            "width": width, "mux_gates": len(mux), "mux_area": mux_area, "load_fraction": load_fraction,
            "toggle_rate": toggle_rate, "coverage": coverage, "synthesized": len(registers),
            "saved_mw": saved_mw, "cost_mw": cost_mw, "decision": decision, "reason": reason,
        })

    results = {
        "split_mw": split, "memories": memories, "by_module": by_module, "unmatched_enable_flops": unmatched,
        "groups": rows,
        "flop_clock_fj_per_edge": flop_fj, "idle_flop_fj_per_edge": idle_fj, "gate_clock_fj_per_edge": gate_clock_fj,
        "gate_area": areas[ICG_CELL], "clock_slew_ps": CLOCK_SLEW_PS,
    }
    (work / "enable_baseline.json").write_text(json.dumps(results, indent=1, default=list))
    print_tables(results)


def print_tables(results):
    split = results["split_mw"]
    print("power at the workload, TT (mW)")
    for key in ("total", "clock", "sequential", "combinational", "macro", "macro_liberty", "macro_table",
                "internal", "switching", "leakage"):
        print(f"  {key:<16}{split[key]:9.2f}")
    print("memories, Liberty part (mW); access is the mean fraction of cycles with the enable pin high")
    print(f"  {'macro':<20}{'count':>6}{'internal':>10}{'clock pin':>10}{'gated':>8}{'access':>15}{'switching':>10}{'leakage':>9}")
    for kind, entry in results["memories"].items():
        access = "/".join(f"{entry['access_' + pin] / entry['pins_' + pin]:.3f}"
                          for pin in ("ce_in", "wen_in", "ren_in") if entry.get("pins_" + pin))
        print(f"  {kind:<20}{int(entry['count']):>6}{entry['internal']:10.2f}{entry['clock_pin']:10.2f}"
              f"{entry['clock_pin_accessed']:8.2f}{access:>15}{entry['switching']:10.3f}{entry['leakage']:9.2f}")
    print("enable multiplexers of the synthesized netlist")
    print(f"  {'module':<22}{'registers':>10}{'gates':>7}{'inverters':>10}{'area um2':>10}")
    for module, row in results["by_module"].items():
        print(f"  {module:<22}{int(row['registers']):>10}{int(row['gates']):>7}{int(row['inverters']):>10}{row['area']:10.2f}")
    print(f"clock pin energy of SDFHx1 holding: {results['flop_clock_fj_per_edge']:.3f} fJ an edge from Liberty, "
          f"{results['idle_flop_fj_per_edge']:.3f} fJ from idle flops in the sign-off power")
    gated = [row for row in results["groups"] if row["decision"] == "gate"]
    print(f"groups to gate: {len(gated)} of {len(results['groups'])}, {sum(row['width'] for row in gated)} registers, "
          f"{sum(row['saved_mw'] - row['cost_mw'] for row in gated):.2f} mW and "
          f"{sum(row['mux_area'] for row in gated) - len(gated) * results['gate_area']:.1f} um2 saved")
    print("enable groups of 32 bits or more (loads and toggles a cycle of the group's clock, power in mW)")
    print(f"  {'group':<40}{'clock':<10}{'width':>6}{'found':>6}{'loads':>7}{'toggles':>8}{'mux um2':>8}{'saved':>7}{'cost':>7}  decision")
    for row in results["groups"]:
        if row["width"] < 32:
            continue
        number = lambda value, digits: f"{value:.{digits}f}" if value is not None else "-"
        print(f"  {row['name'][:39]:<40}{row['clock']:<10}{row['width']:>6}{number(row['coverage'], 2):>6}"
              f"{number(row['load_fraction'], 3):>7}{number(row['toggle_rate'], 3):>8}{row['mux_area']:8.2f}"
              f"{number(row['saved_mw'], 3):>7}{number(row['cost_mw'], 3):>7}  {row['decision']} ({row['reason']})")


if __name__ == "__main__":
    main()
