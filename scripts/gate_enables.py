#!/usr/bin/env python3
"""Judges the enable setup slack of every clock gate, as gate_enables.tcl
measured it on a routed database."""

import argparse
import re
import sys
from collections import Counter

BINS = ((None, 0.0), (0.0, 90.0), (90.0, 120.0), (120.0, 150.0), (150.0, 200.0), (200.0, 300.0), (300.0, None))
COPY = re.compile(r"\.copy\[\d+\]\.gate_cell$")
WORST_SHOWN = 10


class Unreadable(Exception):
    pass


def read_gates(path):
    session = None
    clocks = {}
    gates = []
    unconstrained = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if ended:
                    raise ValueError("text after the end")
                if kind == "session" and len(fields) == 5:
                    session = fields[1:]
                elif kind == "clock" and len(fields) == 3:
                    clocks[fields[1]] = float(fields[2])
                elif kind == "gate" and len(fields) == 9:
                    name, cell, clock = fields[1:4]
                    start, start_clock, path_kind = fields[5:8]
                    if path_kind not in ("timed", "bounded"):
                        raise ValueError("unknown path kind")
                    gates.append({"name": name, "cell": cell, "clock": clock, "slack": float(fields[4]),
                                  "start": start, "start_clock": start_clock, "kind": path_kind,
                                  "arrival": float(fields[8])})
                elif kind == "unconstrained" and len(fields) == 4:
                    unconstrained.append((fields[1], fields[3]))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path} ends before its end line, so the session stopped early")
    if session is None:
        raise Unreadable(f"{path} names no session")
    return session, clocks, gates, unconstrained


def group_of(name):
    return COPY.sub("", name)


def bin_label(low, high):
    if low is None:
        return f"below {high:g}"
    if high is None:
        return f"{low:g} and more"
    return f"{low:g} to {high:g}"


def in_bin(slack, low, high):
    return (low is None or slack >= low) and (high is None or slack < high)


def gate_line(gate):
    bound = ", bounded path" if gate["kind"] == "bounded" else ""
    return (f"  {gate['slack']:8.1f}  {gate['name']} ({gate['cell'].split('_')[0]}, {gate['clock']} at "
            f"{gate['arrival']:.1f} ps{bound}) from {gate['start']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gates", help="file written by gate_enables.tcl")
    parser.add_argument("--rule", type=float, default=90.0, help="enable slack that a gate should keep, in ps")
    parser.add_argument("--count", type=int, help="number of clock gates that the design must hold")
    parser.add_argument("--group", action="append", default=[],
                        help="text in the names of gate groups whose figures are shown together")
    args = parser.parse_args()

    try:
        session, clocks, gates, unconstrained = read_gates(args.gates)
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    corner, design, wires, constraints = session
    print(f"design: {design}, {corner}, wires from {wires}, constraints {constraints}")
    clock_names = sorted(clocks)
    per_clock = Counter(gate["clock"] for gate in gates)
    print(f"clock gates: {len(gates) + len(unconstrained)} "
          f"({', '.join(f'{clock} {per_clock[clock]}' for clock in clock_names)})")
    print()

    # distribution
    header = f"{'Enable slack (ps)':<20}" + "".join(f"{clock:>10}" for clock in clock_names) + f"{'all':>8}"
    print(header)
    for low, high in BINS:
        counts = [sum(1 for gate in gates if gate["clock"] == clock and in_bin(gate["slack"], low, high))
                  for clock in clock_names]
        print(f"{bin_label(low, high):<20}" + "".join(f"{count:>10}" for count in counts) + f"{sum(counts):>8}")
    print()

    ordered = sorted(gates, key=lambda gate: gate["slack"])
    under = [gate for gate in ordered if gate["slack"] < args.rule]
    print(f"under the {args.rule:g} ps rule: {len(under)}")
    for gate in under:
        print(gate_line(gate))
    shown = ordered[len(under):len(under) + max(0, WORST_SHOWN - len(under))]
    if shown:
        print("next worst:")
        for gate in shown:
            print(gate_line(gate))

    for text in args.group:
        members = [gate for gate in gates if text in group_of(gate["name"])]
        if not members:
            print(f"FAIL no gate group matches {text}")
            unconstrained.append((text, "no gate group matches"))
            continue
        slacks = [gate["slack"] for gate in members]
        arrivals = [gate["arrival"] for gate in members]
        groups = len({group_of(gate["name"]) for gate in members})
        print(f"groups with {text}: {groups} groups, {len(members)} gates, enable slack {min(slacks):.1f} to "
              f"{max(slacks):.1f} ps, clock at the gate {min(arrivals):.1f} to {max(arrivals):.1f} ps")
    print()

    failures = []
    for name, reason in unconstrained:
        failures.append(f"{name}: {reason}")
    for gate in ordered:
        if gate["slack"] < 0:
            failures.append(f"{gate['name']} misses enable setup by {-gate['slack']:.1f} ps")
    if not gates:
        failures.append("no clock gate was measured")
    if args.count is not None and len(gates) != args.count:
        failures.append(f"{len(gates)} clock gates measured, where {args.count} are expected")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS every clock gate meets enable setup at {corner}, worst {ordered[0]['slack']:.1f} ps "
          f"at {ordered[0]['name']}, {len(under)} under the {args.rule:g} ps rule")


if __name__ == "__main__":
    main()
