#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("axi", "desc", "ahb", "pt", "port")
DIRECTIONS = ("input", "output")
CHECKS = ("setup", "hold")


def read_slacks(path):
    if not path.is_file():
        raise SystemExit(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["port", "dir", "setup_ps", "hold_ps"]:
        raise SystemExit(f"{path} has no table of port slacks")
    slacks = {}
    for line in lines[1:]:
        port, direction, setup, hold = line.split()
        slacks[port] = {
            "direction": direction,
            "setup": None if setup == "-" else float(setup),
            "hold": None if hold == "-" else float(hold),
        }
    return slacks


def group_of(port):
    match = re.match(r"([a-z]+)_", port)
    if match and match.group(1) in GROUPS:
        return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    outside = []
    for corner in args.corners:
        flat = read_slacks(args.dir / f"flat_{corner}.rpt")
        model = read_slacks(args.dir / f"model_{corner}.rpt")
        if set(flat) != set(model):
            only_flat = sorted(set(flat) - set(model))[:5]
            only_model = sorted(set(model) - set(flat))[:5]
            failures.append(f"{corner}: ports only in the netlist {only_flat}, only in the model {only_model}")
            continue

        for group in GROUPS:
            for direction in DIRECTIONS:
                ports = [p for p in flat if group_of(p) == group and flat[p]["direction"] == direction]
                if not ports:
                    failures.append(f"{corner} {group} {direction}: no such ports")
                    continue
                for check in CHECKS:
                    label = f"{corner} {group} {direction} {check}"
                    one_sided = [p for p in ports if (flat[p][check] is None) != (model[p][check] is None)]
                    if one_sided:
                        port = one_sided[0]
                        side = "netlist" if model[port][check] is None else "model"
                        failures.append(f"{label}: {len(one_sided)} ports with paths in one side only, "
                                        f"such as {port} in the {side}")
                    timed = [p for p in ports if flat[p][check] is not None and model[p][check] is not None]
                    if not timed:
                        failures.append(f"{label}: no paths")
                        continue
                    worst_flat = min(flat[p][check] for p in timed)
                    worst_model = min(model[p][check] for p in timed)
                    differences = {p: model[p][check] - flat[p][check] for p in timed}
                    worst_port = max(differences, key=lambda p: abs(differences[p]))
                    rows.append((corner, group, direction, check, len(timed), worst_flat, worst_model,
                                 worst_model - worst_flat, worst_port, differences[worst_port]))
                    if abs(worst_model - worst_flat) > args.bound:
                        failures.append(f"{label}: worst slack {worst_model:.2f} ps in the model, "
                                        f"{worst_flat:.2f} ps in the netlist")
                    if abs(differences[worst_port]) > args.bound:
                        failures.append(f"{label}: {worst_port} differs by {differences[worst_port]:.2f} ps")

        # ports outside the groups, shown where they differ
        for port in sorted(p for p in flat if group_of(p) is None):
            for check in CHECKS:
                a = flat[port][check]
                b = model[port][check]
                if (a is None) != (b is None) or (a is not None and abs(b - a) > args.bound):
                    outside.append((corner, port, check, a, b))

    print(f"Timing model against the flat netlist, worst slack in ps, bound {args.bound:g} ps.")
    print("Port budgets count from the clock edge at the clock port on both sides, not from the mean")
    print("register arrival as in sign-off, so the slacks are not the sign-off margins.")
    print()
    print(f"{'corner':<8} {'group':<5} {'dir':<6} {'check':<5} {'ports':>5} {'flat':>9} {'model':>9} {'diff':>6}"
          f"   largest port difference")
    for corner, group, direction, check, count, worst_flat, worst_model, difference, port, port_difference in rows:
        print(f"{corner:<8} {group:<5} {direction:<6} {check:<5} {count:>5} {worst_flat:>9.2f} {worst_model:>9.2f}"
              f" {difference:>6.2f}   {port_difference:6.2f} {port}")

    if outside:
        print()
        print("Ports outside the groups that differ, not held to the bound:")
        for corner, port, check, a, b in outside:
            shown = [("-" if value is None else f"{value:.2f}") for value in (a, b)]
            print(f"  {corner:<8} {port:<16} {check:<5} flat {shown[0]:>9} model {shown[1]:>9}")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS {len(rows)} comparisons over {len(args.corners)} corners within {args.bound:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
