#!/usr/bin/env python3
"""Write a copy of a flat netlist with one known fault for the gate-level checks."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_(\w+)$")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)\w*x\d")


def instances(text):
    """Every instance with its cell, pins and the span of its pin list."""
    found = {}
    start = 0
    for match in re.finditer(r";", text):
        statement = text[start:match.start()]
        parsed = INSTANCE.fullmatch(statement)
        if parsed and parsed.group(1) not in ("module", "input", "output", "wire", "assign"):
            cell, name, body = parsed.groups()
            pins = {pin: (net, start + parsed.start(3) + found_pin.start(2), start + parsed.start(3) + found_pin.end(2))
                    for found_pin in PIN.finditer(body) for pin, net in [found_pin.groups()]}
            found[name] = (cell, pins)
        start = match.end()
    return found


def replace(text, span, value):
    return text[:span[0]] + value + text[span[1]:]


def pick_scan_flop(cells, name):
    if name:
        if name not in cells or not SCAN_FLOP.match(cells[name][0]):
            sys.exit(f"netlist_fault: no scan flop {name}")
        return name
    flops = [name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)]
    if not flops:
        sys.exit("netlist_fault: the netlist has no scan flops")
    return flops[len(flops) // 2]


def tie_low(text, cells, name, pin):
    net, begin, end = cells[name][1][pin]
    print(f"netlist_fault: {name} pin {pin} moved from {net} to 1'b0")
    return replace(text, (begin, end), "1'b0")


def hold_register(text, cells, port):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin][0]] = name
    net = port
    path = []
    while net in drivers:
        name = drivers[net]
        cell, pins = cells[name]
        path.append(name)
        if FLOP.match(cell):
            break
        if not BUFFER_OR_INVERTER.match(cell) or "A" not in pins:
            sys.exit(f"netlist_fault: {port} is driven through {cell} {name}, not straight from a register")
        net = pins["A"][0]
    else:
        sys.exit(f"netlist_fault: no register found behind {port}")

    register = path[-1]
    cell, pins = cells[register]
    output = pins.get("QN", pins.get("Q"))[0]
    flavour = FLOP.match(cell).group(2)
    inverted = "QN" in pins
    held = "fault_hold_net"
    print(f"netlist_fault: {register} ({cell}) drives {port} through {len(path) - 1} cells; "
          f"its D input moved from {pins['D'][0]} to its own output")
    text = replace(text, pins["D"][1:], held)
    if inverted:
        added = (f"  wire {held};\n"
                 f"  INVx1_ASAP7_75t_{flavour} fault_hold (.A({output}), .Y({held}));\n")
    else:
        added = (f"  wire {held};\n"
                 f"  BUFx2_ASAP7_75t_{flavour} fault_hold (.A({output}), .Y({held}));\n")
    position = text.rindex("endmodule")
    return text[:position] + added + text[position:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["scan-enable", "chain-open", "reset"],
                        help="scan-enable ties one scan flop's SE low, so it takes D while shifting; "
                             "chain-open ties its SI low, which cuts the chain; reset makes the "
                             "register behind --port hold its value, so it has lost its reset")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--instance", help="scan flop to break, by default the middle one in the file")
    parser.add_argument("--port", default="desc_ready", help="output whose register loses its reset")
    args = parser.parse_args()

    text = args.netlist.read_text()
    if text.count("module ") != 1 or re.search(r"\\\S*;", text):
        sys.exit(f"netlist_fault: {args.netlist} is not a flat netlist of one module")
    cells = instances(text)
    if args.fault == "reset":
        text = hold_register(text, cells, args.port)
    else:
        pin = "SE" if args.fault == "scan-enable" else "SI"
        text = tie_low(text, cells, pick_scan_flop(cells, args.instance), pin)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
