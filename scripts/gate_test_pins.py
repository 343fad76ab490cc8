#!/usr/bin/env python3
"""Checks that every clock gate of a flat netlist takes test_mode on its SE
pin, through the buffers and inverters of the test_mode tree alone and with
an even number of inversions."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from scan_chains import BUFFER, INVERTER, NetlistError, Parser, connectivity, output_net, tokenize

CLOCK_GATE = re.compile(r"^ICGx\d+")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def repeaters_text(count):
    return f"{count} repeater" + ("" if count == 1 else "s")


def is_repeater(cell):
    return bool(BUFFER.match(cell) or INVERTER.match(cell))


def drivers_of(loads):
    drivers = defaultdict(list)
    for net, pins in loads.items():
        for name, pin in pins:
            if pin in OUTPUT_PINS:
                drivers[net].append((name, pin))
    return drivers


def trace_tree(parser, resolve, loads, drivers, port):
    """Nets reached from the port through repeaters, with their inversion
    and depth, the repeaters, the other loads and any fault of the tree."""
    root = resolve(port)
    reached = {root: (0, 0)}
    repeaters = []
    endpoints = []
    faults = []
    pending = [root]
    while pending:
        net = pending.pop()
        parity, depth = reached[net]
        for name, pin in loads.get(net, []):
            if pin in OUTPUT_PINS:
                continue
            cell = parser.cells[name][0]
            if not (is_repeater(cell) and pin == "A"):
                endpoints.append((name, pin, net))
                continue
            repeaters.append(name)
            following = output_net(parser, resolve, name, "Y")
            if following is None:
                continue
            inverted = parity ^ bool(INVERTER.match(cell))
            if following in reached:
                faults.append(f"the {port} tree meets itself again at net {following}")
                continue
            others = [item for item in drivers.get(following, []) if item != (name, "Y")]
            if others:
                other_name, other_pin = others[0]
                faults.append(f"net {following} of the {port} tree is also driven by {plain(other_name)}/{other_pin}")
            reached[following] = (inverted, depth + 1)
            pending.append(following)
    if root in drivers:
        other_name, other_pin = drivers[root][0]
        faults.append(f"the {port} port net is also driven by {plain(other_name)}/{other_pin}")
    return reached, repeaters, endpoints, faults


def source_of(parser, resolve, drivers, net):
    """Where a net comes from, followed back through repeaters."""
    hops = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return f"the constant {net}"
        if parser.ports.get(net.split("[")[0]) == "input":
            return f"the input {net}" + (f" through {repeaters_text(hops)}" if hops else "")
        found = drivers.get(net, [])
        if not found:
            return f"net {net}, which has no driver"
        name, pin = found[0]
        cell = parser.cells[name][0]
        if not (is_repeater(cell) and pin == "Y"):
            return f"{plain(name)}/{pin} ({cell})"
        following = output_net(parser, resolve, name, "A")
        if following is None:
            return f"{plain(name)} ({cell}), whose input is not connected"
        net = following
        hops += 1
    return f"a loop of repeaters at net {net}"


def check(parser, port, gate_count):
    resolve, loads, _ = connectivity(parser)
    if parser.ports.get(port) != "input" or port in parser.vectors:
        raise NetlistError(f"no single-bit input port {port}")
    drivers = drivers_of(loads)
    reached, repeaters, endpoints, faults = trace_tree(parser, resolve, loads, drivers, port)

    gates = {name: cell for name, (cell, _, _) in parser.cells.items() if CLOCK_GATE.match(cell)}
    if not gates:
        faults.append("the netlist has no clock gate")
    if gate_count is not None and len(gates) != gate_count:
        faults.append(f"{len(gates)} clock gates, where {gate_count} are expected")

    depths = []
    for name in sorted(gates):
        bits = parser.cells[name][1].get("SE", [])
        if len(bits) != 1:
            faults.append(f"{plain(name)}: SE has {len(bits)} connected bits")
            continue
        net = resolve(bits[0])
        if net not in reached:
            faults.append(f"{plain(name)}: SE is on {source_of(parser, resolve, drivers, net)}, not on {port}")
        elif reached[net][0]:
            faults.append(f"{plain(name)}: SE takes {port} inverted")
        else:
            depths.append(reached[net][1])

    gate_pins = {(name, "SE") for name in gates}
    others = [(name, pin, net) for name, pin, net in endpoints if (name, pin) not in gate_pins]
    return {"gates": gates, "repeaters": repeaters, "depths": depths, "others": others,
            "inverters": sum(1 for name in repeaters if INVERTER.match(parser.cells[name][0])),
            "faults": faults}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--port", default="test_mode")
    parser.add_argument("--gates", type=int, help="number of clock gates that the netlist must hold")
    args = parser.parse_args()

    try:
        netlist = Parser(tokenize(args.netlist.read_text()))
        netlist.parse()
        result = check(netlist, args.port, args.gates)
    except (NetlistError, OSError) as error:
        print(f"FAIL {args.netlist}: {error}")
        sys.exit(1)

    gates = result["gates"]
    cells = Counter(cell.split("_")[0] for cell in gates.values())
    repeaters = result["repeaters"]
    print(f"netlist: {args.netlist}")
    print(f"{args.port} tree: {len(repeaters) - result['inverters']} buffers, {result['inverters']} inverters")
    print(f"clock gates: {len(gates)} ({', '.join(f'{cell} {count}' for cell, count in sorted(cells.items()))})")
    depths = result["depths"]
    if not depths:
        print(f"SE on {args.port}: 0")
    elif min(depths) == max(depths):
        print(f"SE on {args.port}: {len(depths)}, through {repeaters_text(max(depths))}")
    else:
        print(f"SE on {args.port}: {len(depths)}, through {min(depths)} to {repeaters_text(max(depths))}")

    # other loads are listed for review only
    others = result["others"]
    print(f"other loads of {args.port}: {len(others) or 'none'}")
    for name, pin, net in others:
        print(f"  {plain(name)}/{pin} ({netlist.cells[name][0]}) on net {net}")

    for fault in result["faults"]:
        print(f"FAIL {fault}")
    if result["faults"]:
        print(f"FAIL {len(depths)} of {len(gates)} clock gates take {args.port} on SE as intended, "
              f"{len(result['faults'])} faults")
        sys.exit(1)
    print(f"PASS every clock gate takes {args.port} on SE, {len(depths)} of {len(gates)}")


if __name__ == "__main__":
    main()
