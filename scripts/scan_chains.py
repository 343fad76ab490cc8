#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, from scan_in through SI pins,
buffers, inverters and lockup latches to scan_out."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "always",
            "initial", "supply0", "supply1", "tri", "parameter", "localparam", "generate", "function"}
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^D[HL]Lx\d+_")
BUFFER = re.compile(r"^(BUF\w*x\d|HB\dxp)")
INVERTER = re.compile(r"^(INV|CKINV)\w*x\d")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                body = value[1:]
                value = body if SIMPLE_NAME.match(body) and body not in KEYWORDS else value
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.vectors = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            wanted = value or kind or "more text"
            raise NetlistError(f"line {token[2]}: expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token

    def number(self):
        return int(self.take(kind="number")[1])

    def bit_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def parse(self):
        self.take("module")
        self.top = self.take(kind="name")[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token[1] == "assign":
                self.assignment()
            elif token[0] == "name" and token[1] not in KEYWORDS:
                self.instance()
            else:
                raise NetlistError(f"line {token[2]}: unparsed construct starting {token[1]!r}")
        if self.peek()[0] != "end":
            token = self.peek()
            raise NetlistError(f"line {token[2]}: text after endmodule, a hierarchical netlist is not traced")

    def declaration(self):
        kind = self.take()[1]
        if self.peek()[1] == "wire" and kind != "wire":
            self.take()
        bits = self.bit_range()
        while True:
            name = self.take(kind="name")[1]
            if bits is not None:
                self.vectors[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self):
        line = self.take("assign")[2]
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"line {line}: assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            self.aliases[left] = right

    def instance(self):
        cell, line = self.take(kind="name")[1:]
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters on instance of {cell}")
        name = self.take(kind="name")[1]
        if name in self.cells:
            raise NetlistError(f"line {line}: instance {name} defined twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = (cell, pins, line)

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            return constant_bits(token[1], token[2])
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [f"{name}[{bit}]" for bit in span(high, low)]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in span(*self.vectors[name])]
        return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def constant_bits(text, line):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b" or not size:
        raise NetlistError(f"line {line}: constant {text} is not a sized binary constant")
    digits = digits.rjust(int(size), digits[0] if digits[0] in "xz" else "0")
    return [f"1'b{digit}" for digit in digits[-int(size):]]


def connectivity(parser):
    def resolve(net):
        seen = set()
        while net in parser.aliases:
            if net in seen:
                raise NetlistError(f"assign loop through {net}")
            seen.add(net)
            net = parser.aliases[net]
        return net

    loads = defaultdict(list)
    for name, (cell, pins, line) in parser.cells.items():
        for pin, bits in pins.items():
            if len(bits) > 1 and (SCAN_FLOP.match(cell) or LATCH.match(cell) or BUFFER.match(cell)
                                  or INVERTER.match(cell)):
                raise NetlistError(f"line {line}: pin {name}/{pin} has {len(bits)} bits")
            for bit in bits:
                loads[resolve(bit)].append((name, pin))
    output_ports = {}
    for port, direction in parser.ports.items():
        bits = [f"{port}[{bit}]" for bit in span(*parser.vectors[port])] if port in parser.vectors else [port]
        if direction == "output":
            for bit in bits:
                output_ports.setdefault(resolve(bit), []).append(bit)
    return resolve, loads, output_ports


def output_net(parser, resolve, name, pin):
    bits = parser.cells[name][1].get(pin, [])
    return resolve(bits[0]) if bits else None


def successors(parser, resolve, loads, output_ports, start):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    pending = [(start, 0)]
    seen = {start}
    while pending:
        net, parity = pending.pop()
        for port in output_ports.get(net, []):
            found.append(("port", port, parity))
        for name, pin in loads.get(net, []):
            cell = parser.cells[name][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, parity))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, parity))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                following = output_net(parser, resolve, name, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    pending.append((following, parity ^ bool(INVERTER.match(cell))))
    return found


def trace(parser, scan_in, scan_out):
    resolve, loads, output_ports = connectivity(parser)
    if scan_in not in parser.vectors or parser.ports.get(scan_in) != "input":
        raise NetlistError(f"no input vector {scan_in}")
    if scan_out not in parser.vectors or parser.ports.get(scan_out) != "output":
        raise NetlistError(f"no output vector {scan_out}")
    count = abs(parser.vectors[scan_in][0] - parser.vectors[scan_in][1]) + 1
    if abs(parser.vectors[scan_out][0] - parser.vectors[scan_out][1]) + 1 != count:
        raise NetlistError(f"{scan_in} and {scan_out} differ in width")

    faults = []
    owner = {}
    chains = []
    for chain in range(count):
        net = resolve(f"{scan_in}[{chain}]")
        parity = 0
        flops = 0
        latches = 0
        last = f"{scan_in}[{chain}]"
        while True:
            found = successors(parser, resolve, loads, output_ports, net)
            chain_ports = [item for item in found if item[0] == "port" and item[1].startswith(f"{scan_out}[")]
            elements = [item for item in found if item[0] != "port"] + chain_ports
            if not elements:
                faults.append(f"chain {chain} stops after {last} and does not reach {scan_out}[{chain}]")
                break
            if len(elements) > 1:
                listed = ", ".join(item[1] for item in elements[:4])
                faults.append(f"chain {chain} branches after {last} to {listed}, so a flop would be on two chains")
                break
            kind, name, path_parity = elements[0]
            parity ^= path_parity
            if kind == "port":
                if name != f"{scan_out}[{chain}]":
                    faults.append(f"chain {chain} ends at {name}")
                    break
                chains.append((chain, flops, latches, parity))
                break
            if name in owner:
                faults.append(f"{name} is on chain {owner[name]} and on chain {chain}")
                break
            owner[name] = chain
            if kind == "flop":
                flops += 1
                parity ^= 1
                net = output_net(parser, resolve, name, "QN")
            else:
                latches += 1
                net = output_net(parser, resolve, name, "Q")
            last = name
            if net is None:
                faults.append(f"chain {chain} stops at {name}, whose output is not connected")
                break

    unchained = [name for name, (cell, _, _) in parser.cells.items() if FLOP.match(cell) and name not in owner]
    if unchained:
        shown = ", ".join(unchained[:5])
        faults.append(f"{len(unchained)} flops are on no chain, among them {shown}")
    return chains, faults


def write_include(path, chains, netlist):
    lengths = ", ".join(str(flops) for _, flops, _, _ in chains)
    inverts = ", ".join(f"1'b{parity}" for _, _, _, parity in chains)
    latches = ", ".join(str(count) for _, _, count, _ in chains)
    path.write_text(
        f"// traced from {netlist}\n"
        f"localparam int SCAN_CHAINS = {len(chains)};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit SCAN_INVERT [SCAN_CHAINS] = '{{{inverts}}};\n"
        f"localparam int SCAN_LATCHES [SCAN_CHAINS] = '{{{latches}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--include", type=Path, help="SystemVerilog include to write")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        netlist = Parser(tokenize(args.netlist.read_text()))
        netlist.parse()
        chains, faults = trace(netlist, args.scan_in, args.scan_out)
    except (NetlistError, OSError) as error:
        sys.exit(f"scan_chains: {args.netlist}: {error}")

    for chain, flops, latches, parity in chains:
        print(f"chain {chain}: {flops} flops, {latches} lockup latches, {'inverting' if parity else 'not inverting'}")
    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}", file=sys.stderr)
        sys.exit(f"scan_chains: {args.netlist}: {len(faults)} faults")
    total = sum(flops for _, flops, _, _ in chains)
    print(f"scan_chains: {len(chains)} chains, {total} flops, every flop on exactly one chain")
    if args.include:
        write_include(args.include, chains, args.netlist.name)


if __name__ == "__main__":
    main()
