#!/usr/bin/env python3
"""Clock latency of the registers at each interface, and each clock's mean, from the views at each corner."""

import argparse
import sys

GROUP_CLOCKS = {"axi_": "core_clk", "desc_": "core_clk", "pt_": "core_clk", "ahb_": "fab_clk", "port_": "link_clk"}
CLOCKS = ("core_clk", "fab_clk", "link_clk")


class Unreadable(Exception):
    pass


def read_corner(path):
    corner = None
    means = {}
    registers = {}
    ports = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, number)
            if ended:
                raise Unreadable("%s: text after the end" % where)
            if fields == ["end"]:
                ended = True
            elif fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "clock" and len(fields) == 4:
                means[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "register" and len(fields) == 6:
                _, group, direction, clock, name, latency = fields
                registers.setdefault((group, direction), []).append((clock, name, float(latency)))
            elif fields[0] == "ports" and len(fields) == 5:
                ports[(fields[1], fields[2])] = (int(fields[3]), int(fields[4]))
            else:
                raise Unreadable("%s: unknown line: %s" % (where, line.strip()))
    if not ended:
        raise Unreadable("%s ends before its end line, so it was cut short" % path)
    if corner is None:
        raise Unreadable("%s names no corner" % path)
    return corner, means, registers, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="one table from port_latency.tcl for each corner")
    args = parser.parse_args()

    failures = []
    rows = []
    for path in args.tables:
        try:
            corner, means, registers, ports = read_corner(path)
        except (OSError, ValueError, Unreadable) as error:
            failures.append(str(error))
            continue
        for clock in CLOCKS:
            if clock not in means:
                failures.append("%s: %s is not defined" % (corner, clock))
            elif means[clock][1] <= 0:
                failures.append("%s: %s has no propagated latency, so the tree is missing" % (corner, clock))
        for group, clock in GROUP_CLOCKS.items():
            seen = [key for key in ports if key[0] == group]
            if not seen:
                failures.append("%s: no %s* port" % (corner, group))
            for key in sorted(seen):
                found = [entry for entry in registers.get(key, []) if entry[0] == clock]
                if not found or clock not in means:
                    failures.append("%s: no %s register at the %s* %ss" % (corner, clock, group, key[1]))
                    continue
                mean = means[clock][1]
                latencies = [entry[2] for entry in found]
                others = sorted({entry[0] for entry in registers.get(key, []) if entry[0] != clock})
                rows.append((corner, group + "*", key[1], clock, mean, len(found), min(latencies),
                             sum(latencies) / len(latencies), max(latencies),
                             max(abs(value - mean) for value in latencies), " ".join(others)))

    print("%-8s %-8s %-7s %-9s %9s %6s %8s %8s %8s %9s  %s" % ("corner", "ports", "side", "clock", "mean ps",
                                                              "regs", "min ps", "avg ps", "max ps", "from mean",
                                                              "also"))
    for row in rows:
        print("%-8s %-8s %-7s %-9s %9.1f %6d %8.1f %8.1f %8.1f %9.1f  %s" % row)
    print()
    for message in failures:
        print("FAIL " + message)
    print("%d rows, %d failed" % (len(rows), len(failures)))
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
