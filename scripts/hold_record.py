#!/usr/bin/env python3
"""Hold-repair area by domain pair, against the netlist before hold repair, and hold at the typical corner."""

import argparse
import re
import sys

CLOCKS = ("core_clk", "fab_clk", "link_clk")
PAIRS = ("core_clk->core_clk", "core_clk->fab_clk", "fab_clk->core_clk", "fab_clk->fab_clk", "link_clk->link_clk")
MAX_HOLD_AREA_PCT = 10.0
LEAST_PERIOD_PS = 100.0

# The repair names each buffer that it inserts for hold holdN. Setup and
# design repair name theirs otherwise (rebufferN, splitN, wireN and so on).
HOLD_NAME = re.compile(r"^hold\d+$")


class Unreadable(Exception):
    pass


def read_rows(path, kinds):
    """Rows by their first field; every line must be of a known kind with its field count."""
    rows = {kind: [] for kind in kinds}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise Unreadable("%s:%d: text after the end: %s" % (path, number, line.strip()))
            if kind == "end":
                ended = True
                rows["end"] = fields[1:]
                continue
            if kind not in kinds or len(fields) - 1 not in kinds[kind]:
                raise Unreadable("%s:%d: unknown line: %s" % (path, number, line.strip()))
            rows[kind].append(fields[1:])
    if not ended:
        raise Unreadable("%s ends before its end line, so it was cut short" % path)
    return rows


def read_before(path):
    rows = read_rows(path, {"design": (1,), "instance": (4,)})
    if len(rows["end"]) != 1 or int(rows["end"][0]) != len(rows["instance"]):
        raise Unreadable("%s lists %d instances, but its end line says %s" % (path, len(rows["instance"]), rows["end"]))
    if not rows["instance"]:
        raise Unreadable("%s lists no instance" % path)
    cells = {}
    for name, master, area, role in rows["instance"]:
        if role not in ("cell", "macro", "physical"):
            raise Unreadable("%s: %s has the unknown role %s" % (path, name, role))
        cells[name] = (master, float(area), role)
    return rows["design"][0][0] if rows["design"] else None, cells


def read_final(path):
    rows = read_rows(path, {"design": (1,), "before": (1,), "wires": (1,), "clock": (2,), "typical_hold": (3,),
                            "added": (5, 11), "total": (3,)})
    added = []
    for fields in rows["added"]:
        name, master, area, role, buffer = fields[:5]
        if role not in ("cell", "macro", "physical") or buffer not in ("0", "1"):
            raise Unreadable("%s: added cell %s is unreadable" % (path, name))
        if buffer == "1" and len(fields) != 11:
            raise Unreadable("%s: buffer %s has no path" % (path, name))
        cell = {"name": name, "master": master, "area": float(area), "role": role, "buffer": buffer == "1"}
        if cell["buffer"]:
            cell.update(launch=fields[5], capture=fields[6], kind=fields[7], slack=fields[8], endpoint=fields[10])
            if cell["kind"] not in ("register", "macro", "scan", "port", "untimed"):
                raise Unreadable("%s: buffer %s has the unknown path kind %s" % (path, name, cell["kind"]))
        added.append(cell)
    typical = {}
    for clock, slack, endpoint in rows["typical_hold"]:
        typical[clock] = (None if slack == "none" else float(slack), endpoint)
    totals = {role: (int(count), float(area)) for role, count, area in rows["total"]}
    periods = {clock: float(period) for clock, period in rows["clock"]}
    return {"design": rows["design"], "wires": rows["wires"], "added": added, "typical": typical,
            "totals": totals, "periods": periods}


def pair_of(cell):
    if cell["kind"] == "scan":
        return "scan paths"
    if cell["kind"] == "untimed":
        return "on no timed path"
    return "%s->%s" % (cell["launch"], cell["capture"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="instance list of the netlist before hold repair")
    parser.add_argument("--final", required=True, help="added cells and typical hold written by hold_record.tcl")
    args = parser.parse_args()

    try:
        before_design, before = read_before(args.before)
        final = read_final(args.final)
    except (OSError, ValueError, Unreadable) as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1

    failures = []
    passes = 0

    def expect(condition, message):
        nonlocal passes
        if condition:
            passes += 1
        else:
            failures.append(message)
        return condition

    for clock in CLOCKS:
        period = final["periods"].get(clock)
        if expect(period is not None, "%s is not defined" % clock):
            expect(period >= LEAST_PERIOD_PS, "%s has a period of %g, so the times are not in ps" % (clock, period))

    base = sum(area for _, area, role in before.values() if role == "cell")
    expect(base > 0, "the netlist before hold repair has no standard cells")
    hold = [c for c in final["added"] if c["buffer"] and HOLD_NAME.match(c["name"])]
    other_buffers = [c for c in final["added"] if c["buffer"] and not HOLD_NAME.match(c["name"])]
    other_cells = [c for c in final["added"] if not c["buffer"]]

    print("Hold repair, %s against %s" % (final["design"][0][0], before_design))
    print("Standard cells before hold repair: %.1f um2 (taps, fill, decap and macros aside)" % base)
    print()
    print("%-20s %7s %10s %8s %11s %10s" % ("domain pair", "cells", "area um2", "% of std", "into macros", "macro um2"))
    pairs = {pair: [] for pair in PAIRS}
    for cell in hold:
        pairs.setdefault(pair_of(cell), []).append(cell)
    for pair, cells in pairs.items():
        area = sum(c["area"] for c in cells)
        macros = [c for c in cells if c["kind"] == "macro"]
        print("%-20s %7d %10.1f %8.2f %11d %10.1f" % (pair, len(cells), area, 100 * area / base if base else 0,
                                                    len(macros), sum(c["area"] for c in macros)))
    total = sum(c["area"] for c in hold)
    share = 100 * total / base if base else float("inf")
    print("%-20s %7d %10.1f %8.2f" % ("all", len(hold), total, share))
    print()
    expect(share < MAX_HOLD_AREA_PCT, "hold cells take %.2f%% of the standard-cell area, not under %.0f%%"
           % (share, MAX_HOLD_AREA_PCT))

    print("Also added since the netlist before hold repair, not counted above:")
    print("  %d buffers with other names (setup, design and clock tree repair), %.1f um2"
          % (len(other_buffers), sum(c["area"] for c in other_buffers)))
    for role in ("cell", "physical", "macro"):
        cells = [c for c in other_cells if c["role"] == role]
        label = {"cell": "other logic cells", "physical": "taps, fill and decap", "macro": "macros"}[role]
        print("  %d %s, %.1f um2" % (len(cells), label, sum(c["area"] for c in cells)))
    print()

    print("Hold at the typical corner (TT), wires from the %s" % final["wires"][0][0])
    print("%-10s %10s  %s" % ("clock", "slack ps", "endpoint"))
    for clock in CLOCKS:
        slack, endpoint = final["typical"].get(clock, (None, "-"))
        print("%-10s %10s  %s" % (clock, "none" if slack is None else "%.1f" % slack, endpoint))
        if expect(slack is not None, "%s has no hold path at TT" % clock):
            expect(slack >= 0, "%s misses hold at TT by %.1f ps at %s" % (clock, -slack, endpoint))
    print()

    for message in failures:
        print("FAIL " + message)
    print("%d passed, %d failed" % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
