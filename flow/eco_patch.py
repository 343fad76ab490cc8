#!/usr/bin/env python3
"""Netlist difference for a functional ECO on the routed database.

The routed netlist and the netlist synthesized from the patched RTL share
register, port and macro names, but not gate or net names. Both are simulated
on the same random values of every register, input and macro output. A
register, macro or output whose input differs between the two is a root of
the change. Its new cone is copied from the synthesized netlist gate by gate,
and each gate output whose values equal those of a net of the routed netlist
is taken from that net instead, so only the logic that is really new is
added. Gates of the routed netlist that then drive nothing are removed.

The result is a Tcl script of database edits and a report. Random values can
take two different functions for one, so the patched netlist must be proved
equal to the patched RTL afterwards.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ICG|fake)")
# synthesis names a register after its RTL signal with a suffix for the
# mapped flip-flop kind, which can differ between the two runs
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance):
    return KIND_SUFFIX.sub("", instance)


HOLD_PREFIX = "hold"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % re.escape(pin), "v['%s']" % pin, text)
    return eval("lambda v, m: (%s) & m" % text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|\[\s*\d+\s*\]|[();,.=:{}\[\]]|\S")


def net_name(tokens, index):
    token = tokens[index]
    name = token[1:] if token.startswith("\\") else token
    if index + 1 < len(tokens) and re.match(r"\[\s*\d+\s*\]$", tokens[index + 1]):
        return name + tokens[index + 1].replace(" ", ""), index + 2
    return name, index + 1


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    ports = {"input": [], "output": []}
    instances = {}
    assigns = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout", "wire"):
            kind = token
            index += 1
            width = None
            if tokens[index] == "[":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                width = (msb, lsb)
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index][1:] if tokens[index].startswith("\\") else tokens[index]
                    if kind in ports:
                        if width:
                            low, high = min(width), max(width)
                            ports[kind] += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                        else:
                            ports[kind].append(name)
                index += 1
            index += 1
        elif token == "assign":
            left, index = net_name(tokens, index + 1)
            right, index = net_name(tokens, index + 1)
            assigns.append((left, right))
            index += 1
        elif token in ("module", "endmodule"):
            index += 1
            if token == "module":
                while tokens[index] != ";":
                    index += 1
                index += 1
        elif re.match(r"[A-Za-z_]", token) and index + 2 < len(tokens) and tokens[index + 2] == "(":
            cell = token
            name = tokens[index + 1]
            name = name[1:] if name.startswith("\\") else name
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        pins[pin] = None
                    elif tokens[index] == "{":
                        bits = []
                        index += 1
                        while tokens[index] != "}":
                            if tokens[index] == ",":
                                index += 1
                            else:
                                bit, index = net_name(tokens, index)
                                bits.append(bit)
                        for position, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
                        index += 1
                    else:
                        pins[pin], index = net_name(tokens, index)
                    index += 1
                else:
                    index += 1
            instances[name] = (cell, pins)
            index += 2
        else:
            index += 1
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.alias = dict(assigns)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, cell, pin):
        pin = pin.split("[")[0]
        pins = self.library.get(cell)
        if pins is None or pin not in pins:
            raise SystemExit("no Liberty pin %s/%s" % (cell, pin))
        return pins[pin][0]

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


class Simulator:
    def __init__(self, netlist, sources, width, constants):
        self.netlist = netlist
        self.sources = sources
        self.mask = (1 << width) - 1
        self.constants = constants
        self.values = {}
        self.functions = {}

    def source(self, key):
        if key not in self.sources:
            raise KeyError(key)
        return self.sources[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, None
        if net in ("1'b1", "1'h1"):
            return self.mask, None
        if net in self.constants:
            return (self.mask if self.constants[net] else 0), None
        if net in self.netlist.alias:
            target = self.netlist.resolve(net)
            if target in self.values:
                return self.values[target], None
            return None, [target]
        if net not in self.netlist.driver:
            if net in self.netlist.ports["input"]:
                return self.source(("port", net)), None
            raise SystemExit("net %s has no driver" % net)
        instance, pin = self.netlist.driver[net]
        cell, pins = self.netlist.instances[instance]
        if SEQUENTIAL.match(cell):
            if cell.startswith(("SDFH", "SDFL", "DFF")):
                state = self.source(("register", register_name(instance)))
                return (state ^ self.mask if pin == "QN" else state), None
            return self.source(("output", instance, pin)), None
        function = self.netlist.library[cell][pin][1]
        if cell.startswith("TIEHI"):
            return self.mask, None
        if cell.startswith("TIELO"):
            return 0, None
        inputs = [p for p, (direction, _) in self.netlist.library[cell].items() if direction == "input"]
        missing = []
        values = {}
        for input_pin in inputs:
            input_net = pins.get(input_pin)
            if input_net is None:
                raise SystemExit("%s/%s unconnected" % (instance, input_pin))
            input_net = self.netlist.resolve(input_net)
            if input_net in self.values:
                values[input_pin] = self.values[input_net]
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(function, inputs)
        return self.functions[key](values, self.mask), None


def sinks(netlist):
    """Every point whose value the function depends on: register and latch
    data, clock gate enables, macro inputs and output ports."""
    result = {}
    instances = {}
    for name, (cell, pins) in netlist.instances.items():
        key = register_name(name)
        instances[key] = name
        if cell.startswith(("SDFH", "SDFL", "DFF", "DHL", "DLL")):
            result[("pin", key, "D")] = pins.get("D")
        elif cell.startswith("ICG"):
            result[("pin", key, "ENA")] = pins.get("ENA")
        elif cell.startswith("fake"):
            for pin, net in pins.items():
                if net is not None and netlist.direction(cell, pin) == "input":
                    result[("pin", key, pin)] = net
    for port in netlist.ports["output"]:
        result[("port", port)] = port
    return result, instances


def smt_function(expression, operands):
    """A Liberty function as an SMT-LIB term over the given operands."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]", expression)
    precedence = {"+": 1, "^": 2, "*": 3}
    terms = []
    operators = []

    def apply(operator):
        if operator == "!":
            terms.append("(not %s)" % terms.pop())
        else:
            right = terms.pop()
            left = terms.pop()
            terms.append("(%s %s %s)" % ({"+": "or", "*": "and", "^": "xor"}[operator], left, right))

    for token in tokens:
        if token == "(" or token == "!":
            operators.append(token)
        elif token == ")":
            while operators[-1] != "(":
                apply(operators.pop())
            operators.pop()
            while operators and operators[-1] == "!":
                apply(operators.pop())
        elif token in precedence:
            while operators and operators[-1] in precedence and precedence[operators[-1]] >= precedence[token]:
                apply(operators.pop())
            operators.append(token)
        else:
            terms.append(operands[token])
            while operators and operators[-1] == "!":
                apply(operators.pop())
    while operators:
        apply(operators.pop())
    return terms[0]


class Encoder:
    """SMT-LIB definitions of the cones of a netlist, with the same free
    variables as the simulation's sources."""

    def __init__(self, netlist, tag, constants, sources, gates=None):
        self.netlist = netlist
        self.tag = tag
        self.constants = constants
        self.sources = sources
        self.gates = gates or {}
        self.terms = {}
        self.lines = []

    def source(self, key):
        name = "s%d" % len(self.sources) if key not in self.sources else self.sources[key]
        self.sources.setdefault(key, name)
        return self.sources[key]

    def constant(self, net):
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        if net in self.constants:
            return "true" if self.constants[net] else "false"
        return None

    def term(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            item = stack[-1]
            if item in self.terms or self.constant(item):
                stack.pop()
                continue
            if item in self.gates:
                cell, pins, output = self.gates[item]
            elif item in self.netlist.driver:
                instance, output = self.netlist.driver[item]
                cell, pins = self.netlist.instances[instance]
                if SEQUENTIAL.match(cell):
                    if cell.startswith(("SDFH", "SDFL", "DFF")):
                        state = self.source(("register", register_name(instance)))
                        self.terms[item] = "(not %s)" % state if output == "QN" else state
                    else:
                        self.terms[item] = self.source(("output", instance, output))
                    stack.pop()
                    continue
            else:
                self.terms[item] = self.source(("port", item))
                stack.pop()
                continue
            if cell.startswith(("TIEHI", "TIELO")):
                self.terms[item] = "true" if cell.startswith("TIEHI") else "false"
                stack.pop()
                continue
            inputs = [p for p, (direction, _) in self.netlist.library[cell].items() if direction == "input"]
            operands = {}
            waiting = []
            for pin in inputs:
                operand = self.netlist.resolve(pins[pin])
                value = self.constant(operand) or self.terms.get(operand)
                if value is None:
                    waiting.append(operand)
                operands[pin] = value
            if waiting:
                stack.extend(waiting)
                continue
            name = "%s%d" % (self.tag, len(self.lines))
            self.lines.append("(define-fun %s () Bool %s)" % (name, smt_function(
                self.netlist.library[cell][output][1], operands)))
            self.terms[item] = name
            stack.pop()
        return self.constant(net) or self.terms[net]


def prove(pairs, base, new, gates, constants):
    """Asks the solver whether a patched sink and its synthesized twin can
    differ. Returns the values of the sources for a difference, or None."""
    sources = {}
    patched = Encoder(base, "a", constants, sources, gates)
    synthesized = Encoder(new, "b", constants, sources)
    differences = ["(xor %s %s)" % (patched.term(left), synthesized.term(right)) for left, right in pairs]
    text = ["(declare-const %s Bool)" % name for name in sources.values()]
    text += patched.lines + synthesized.lines
    text.append("(assert (or %s))" % " ".join(differences))
    text.append("(check-sat)")
    text.append("(get-model)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(text) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", "-T:900", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    verdict = result.stdout.split("\n", 1)[0].strip()
    if verdict == "unsat":
        return None
    if verdict != "sat":
        raise SystemExit("the solver decided nothing: %s %s" % (verdict, result.stderr.strip()))
    names = {name: key for key, name in sources.items()}
    values = {}
    for name, value in re.findall(r"\(define-fun (\S+) \(\) Bool\s+(true|false)\)", result.stdout):
        if name in names:
            values[names[name]] = value == "true"
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, held in both netlists")
    parser.add_argument("--ignore-port", action="append", default=[], help="output left out of the comparison")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--attempts", type=int, default=20, help="proofs before the patch is given up")
    options = parser.parse_args()

    library = read_liberty(options.lib)
    base = Netlist(options.base, library)
    new = Netlist(options.new, library)
    constants = {}
    for item in options.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    # Random values in segments, each with one chance of a 1 for every source,
    # so that besides uniform values the simulation reaches states in which
    # nearly every register holds 0 or nearly every one holds 1, where wide
    # decodes and comparisons change. Uniform values alone took a net that
    # differs only there for a net of the new logic.
    generator = random.Random(options.seed)
    width = options.width
    mask = (1 << width) - 1
    segments = [(3, False), (3, True), (6, False), (6, True), (10, False), (10, True)]
    share = width // (len(segments) + 2)
    cache = {}

    def biased_word(bits, depth, towards_one):
        value = generator.getrandbits(bits)
        for _ in range(depth - 1):
            value = (value | generator.getrandbits(bits)) if towards_one else (value & generator.getrandbits(bits))
        return value

    def draw(key):
        if key not in cache:
            value = generator.getrandbits(width - share * len(segments))
            position = width - share * len(segments)
            for depth, towards_one in segments:
                value |= biased_word(share, depth, towards_one) << position
                position += share
            cache[key] = value
        return cache[key]

    base_sinks, base_names = sinks(base)
    new_sinks, _ = sinks(new)
    only_base = sorted(str(k) for k in base_sinks if k not in new_sinks and k[0] == "pin")
    only_new = sorted(str(k) for k in new_sinks if k not in base_sinks)
    registers_base = {register_name(n) for n, (c, _) in base.instances.items() if c.startswith(("SDFH", "DFF"))}
    registers_new = {register_name(n) for n, (c, _) in new.instances.items() if c.startswith(("SDFH", "DFF"))}
    compared = [key for key in sorted(new_sinks, key=str) if key in base_sinks and not (
        key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in options.ignore_port))]

    def plan(counterexamples):
        """One patch from the simulation, with each counterexample of an
        earlier patch's proof as one more value of every source."""
        total = width + len(counterexamples)
        full = (1 << total) - 1

        class Sources(dict):
            def __contains__(self, key):
                return True

            def __getitem__(self, key):
                value = draw(key)
                for index, values in enumerate(counterexamples):
                    if values.get(key, False):
                        value |= 1 << (width + index)
                return value

        base_sim = Simulator(base, Sources(), total, constants)
        new_sim = Simulator(new, Sources(), total, constants)
        roots = [key for key in compared if new_sim.value(new_sinks[key]) != base_sim.value(base_sinks[key])]

        # Every net of the routed netlist by its values. Of the nets with the
        # same values, outputs of hold delay chains come last, since they
        # carry the signal late; one of the logic that the change replaces
        # comes first, since it lies by the sinks and reached them in time;
        # then the one with the fewest loads, so a new gate hangs on a leaf
        # of a buffer tree and not on its trunk. Taken from the reset tree's
        # trunk, the first patches cost 50 ps of setup on paths that the
        # change does not touch.
        replaced = set()
        stack = [base_sinks[key] for key in roots]
        while stack:
            net = base.resolve(stack.pop())
            if net in replaced or net not in base.driver:
                continue
            replaced.add(net)
            cell, pins = base.instances[base.driver[net][0]]
            if not SEQUENTIAL.match(cell):
                stack.extend(n for p, n in pins.items() if n and base.direction(cell, p) == "input")
        by_value = {}
        for net in list(base.driver) + base.ports["input"]:
            instance = base.driver.get(net)
            rank = (1 if instance and instance[0].startswith(HOLD_PREFIX) else 0, 0 if net in replaced else 1,
                    len(base.loads.get(net, [])))
            value = base_sim.value(net)
            if value in (0, full):
                continue
            if value not in by_value or rank < by_value[value][0]:
                by_value[value] = (rank, net)

        added = []
        new_nets = {}

        def take(net):
            net = new.resolve(net)
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return net
            value = new_sim.value(net)
            if value in by_value:
                return by_value[value][1]
            if net in new_nets:
                return new_nets[net]
            if net not in new.driver:
                raise SystemExit("input %s of the new logic has no match in the routed netlist" % net)
            instance, pin = new.driver[net]
            cell, pins = new.instances[instance]
            if SEQUENTIAL.match(cell):
                raise SystemExit("register or macro output %s/%s of the new logic has no match" % (instance, pin))
            number = len(added) + 1
            gate = "%s_gate_%d" % (options.prefix, number)
            output = "%s_net_%d" % (options.prefix, number)
            new_nets[net] = output
            added.append(None)
            connections = {}
            for input_pin, input_net in pins.items():
                if input_net is not None and new.direction(cell, input_pin) == "input":
                    connections[input_pin] = take(input_net)
            connections[pin] = output
            for other_pin, other_net in pins.items():
                if other_pin != pin and other_net is not None and new.direction(cell, other_pin) == "output":
                    connections[other_pin] = None
            added[number - 1] = (gate, cell, connections, pin)
            return output

        rewired = []
        for key in roots:
            if key[0] != "pin":
                raise SystemExit("output port %s changes: not handled by a pin rewire" % key[1])
            rewired.append((base_names[key[1]], key[2], base_sinks[key], take(new_sinks[key]), key))
        return roots, added, rewired

    # Values that agree on every random draw can still belong to different
    # functions, so each patch is proved against the synthesized netlist
    # sink by sink, and a difference that the solver finds becomes one more
    # value of the simulation, until none is left.
    counterexamples = []
    while True:
        roots, added, rewired = plan(counterexamples)
        gates = {connections[pin]: (cell, connections, pin) for _, cell, connections, pin in added}
        difference = prove([(net, new_sinks[key]) for _, _, _, net, key in rewired], base, new, gates, constants) \
            if rewired else None
        if difference is None:
            break
        counterexamples.append(difference)
        print("proof %d found a difference; simulating it too" % len(counterexamples))
        if len(counterexamples) == options.attempts:
            raise SystemExit("the patch still differs after %d counterexamples" % options.attempts)
    added = [(gate, cell, connections) for gate, cell, connections, _ in added]
    rewired = [(instance, pin, old_net, net) for instance, pin, old_net, net, _ in rewired]

    # gates of the routed netlist left without a load
    loads = {net: list(items) for net, items in base.loads.items()}
    for instance, pin, old_net, _ in rewired:
        loads[old_net] = [item for item in loads.get(old_net, []) if item != (instance, pin)]
    used = set()
    for _, _, connections in added:
        used.update(n for n in connections.values() if n)
    removed = []
    queue = [net for _, _, net, _ in rewired]
    outputs = set(base.ports["output"])
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net in outputs or net not in base.driver:
            continue
        instance, _ = base.driver[net]
        cell, pins = base.instances[instance]
        if SEQUENTIAL.match(cell) or instance in {r[0] for r in removed}:
            continue
        driven = [n for p, n in pins.items() if n and base.direction(cell, p) == "output"]
        if any(loads.get(n) or n in used or n in outputs for n in driven):
            continue
        removed.append((instance, cell))
        for input_pin, input_net in pins.items():
            if input_net and base.direction(cell, input_pin) == "input":
                loads[input_net] = [item for item in loads.get(input_net, []) if item != (instance, input_pin)]
                queue.append(input_net)

    with open(options.tcl, "w") as tcl:
        tcl.write("# generated by flow/eco_patch.py from %s and %s\n" % (options.base, options.new))
        for gate, cell, connections in added:
            tcl.write("eco_add_gate %s %s {%s}\n" % (gate, cell, " ".join(
                "%s %s" % (pin, "{%s}" % net if net else "{}") for pin, net in sorted(connections.items()))))
        for instance, pin, old_net, net in rewired:
            tcl.write("eco_rewire {%s} %s {%s}\n" % (instance, pin, net))
        for instance, cell in removed:
            tcl.write("eco_remove_gate {%s}\n" % instance)

    with open(options.report, "w") as report:
        report.write("routed netlist: %s, %d instances\n" % (options.base, len(base.instances)))
        report.write("patched synthesis: %s, %d instances\n" % (options.new, len(new.instances)))
        report.write("random values per net: %d, and %d counterexamples of the proof\n" % (width, len(counterexamples)))
        report.write("every changed sink proved equal to the patched synthesis\n")
        report.write("registers only in the routed netlist: %d\n" % len(registers_base - registers_new))
        report.write("registers only in the patched synthesis: %d\n" % len(registers_new - registers_base))
        for name in sorted(registers_new - registers_base):
            report.write("  new register %s\n" % name)
        report.write("sinks only in the routed netlist: %d\n" % len(only_base))
        report.write("sinks only in the patched synthesis: %d\n" % len(only_new))
        for name in only_new:
            report.write("  %s\n" % name)
        report.write("changed sinks: %d\n" % len(roots))
        for instance, pin, old_net, net in rewired:
            report.write("  %s/%s: %s -> %s\n" % (instance, pin, old_net, net))
        report.write("gates added: %d\n" % len(added))
        for gate, cell, connections in added:
            report.write("  %s %s %s\n" % (gate, cell, " ".join("%s=%s" % item for item in sorted(connections.items()))))
        report.write("gates removed: %d\n" % len(removed))
        for instance, cell in removed:
            report.write("  %s %s\n" % (instance, cell))
    print("changed sinks %d, gates added %d, gates removed %d" % (len(roots), len(added), len(removed)))
    if registers_new - registers_base:
        sys.exit("the patched synthesis has registers that the routed netlist lacks")


if __name__ == "__main__":
    main()
