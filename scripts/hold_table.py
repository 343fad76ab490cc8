#!/usr/bin/env python3
"""Hold at every mode, corner and clock pair, with the hold-repair area of each pair."""

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PAIRS = {
    "func": ("core_clk->core_clk", "fab_clk->fab_clk", "link_clk->link_clk", "core_clk->fab_clk",
             "fab_clk->core_clk"),
    "shift": tuple("scan_clk " + pair for pair in (
        "core->core", "fab->fab", "link->link", "core->fab", "fab->core", "core->link", "link->core",
        "port->core", "port->fab", "port->link", "core->port", "fab->port", "link->port")),
}
LEAST_PERIOD_PS = 100.0
SESSION_KINDS = {"session": (5,), "window": (1,), "clock": (2,), "worst": (3,), "near": (3,), "pair": (5,),
                 "unseen": (2,), "hold": (6,), "added": (6,)}


class Unreadable(Exception):
    pass


def read_rows(path, kinds):
    """Rows by their first field; every line must be of a known kind with its field count."""
    rows = {kind: [] for kind in kinds}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Unreadable("%s:%d: text after the end: %s" % (path, number, line.strip()))
            if fields[0] == "end":
                ended = True
                rows["end"] = fields[1:]
                continue
            if fields[0] not in kinds or len(fields) - 1 not in kinds[fields[0]]:
                raise Unreadable("%s:%d: unknown line: %s" % (path, number, line.strip()))
            rows[fields[0]].append(fields[1:])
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
    design = rows["design"][0][0] if rows["design"] else "-"
    return design, cells


def slack_of(text):
    return None if text == "-" else float(text)


def read_session(path):
    rows = read_rows(path, SESSION_KINDS)
    for kind in ("session", "window", "worst", "unseen"):
        if len(rows[kind]) != 1:
            raise Unreadable("%s has %d %s lines, not one" % (path, len(rows[kind]), kind))
    mode, corner, design, spef, sdc = rows["session"][0]
    if mode not in MODES or corner not in CORNERS:
        raise Unreadable("%s: unknown session %s %s" % (path, mode, corner))
    session = {
        "path": path, "mode": mode, "corner": corner, "design": design, "spef": spef, "sdc": sdc,
        "window": float(rows["window"][0][0]),
        "periods": {name: float(period) for name, period in rows["clock"]},
        "worst": (float(rows["worst"][0][0]), rows["worst"][0][2]),
        "unseen": (int(rows["unseen"][0][0]), rows["unseen"][0][1]),
        "pairs": {}, "near": {}, "cells": {},
    }
    for pair, count, slack, start, end in rows["pair"]:
        if pair in session["pairs"]:
            raise Unreadable("%s lists %s twice" % (path, pair))
        session["pairs"][pair] = {"count": int(count), "slack": float(slack), "start": start, "end": end}
    for pair, slack, end in rows["near"]:
        session["near"].setdefault(pair, []).append(float(slack))
    for kind in ("hold", "added"):
        for name, master, area, before, pair, slack in rows[kind]:
            if before not in ("0", "1"):
                raise Unreadable("%s: %s has the unknown flag %s" % (path, name, before))
            if (pair == "none") != (slack == "-"):
                raise Unreadable("%s: %s has a pair without a slack or a slack without a pair" % (path, name))
            session["cells"][name] = {"kind": kind, "master": master, "area": float(area), "before": before == "1",
                                      "pair": None if pair == "none" else pair, "slack": slack_of(slack)}
    return session


def name_class(name):
    return re.sub(r"\d+$", "", name) or name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="instance list of the netlist before hold repair")
    parser.add_argument("--window", type=float, required=True, help="endpoints with hold slack under this are counted")
    parser.add_argument("--limit", type=float, required=True, help="hold-repair area limit, percent of standard cells")
    parser.add_argument("--rst", help="the table again as reStructuredText")
    parser.add_argument("sessions", nargs="+", help="one file of scripts/hold_table.tcl for each mode and corner")
    args = parser.parse_args()

    try:
        before_design, before = read_before(args.before)
        sessions = {}
        for path in args.sessions:
            session = read_session(path)
            key = (session["mode"], session["corner"])
            if key in sessions:
                raise Unreadable("%s and %s are both the %s mode at %s" % (sessions[key]["path"], path, *key))
            sessions[key] = session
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

    missing = [(mode, corner) for mode in MODES for corner in CORNERS if (mode, corner) not in sessions]
    expect(not missing, "no session for %s" % ", ".join("%s %s" % key for key in missing))
    order = [sessions[(mode, corner)] for mode in MODES for corner in CORNERS if (mode, corner) in sessions]
    designs = sorted({s["design"] for s in order})
    expect(len(designs) == 1, "the sessions read different databases: %s" % ", ".join(designs))
    hold_names = [sorted(n for n, c in s["cells"].items() if c["kind"] == "hold") for s in order]
    expect(all(names == hold_names[0] for names in hold_names), "the sessions list different hold cells")

    for session in order:
        where = "%s %s" % (session["mode"], session["corner"])
        expect(session["window"] == args.window, "%s counts endpoints under %g ps, not %g ps"
               % (where, session["window"], args.window))
        for clock, period in session["periods"].items():
            expect(period >= LEAST_PERIOD_PS, "%s: %s has a period of %g, so the times are not in ps"
                   % (where, clock, period))
        count, example = session["unseen"]
        expect(count == 0, "%s: %d endpoints are in no pair, such as %s" % (where, count, example))
        if session["pairs"]:
            least = min(p["slack"] for p in session["pairs"].values())
            expect(abs(least - session["worst"][0]) < 0.001, "%s: the worst pair has %.3f ps, the session %.3f ps"
                   % (where, least, session["worst"][0]))

    # hold cells, and the standard-cell area of the netlist before hold repair
    cells = order[0]["cells"] if order else {}
    hold = {name: cell for name, cell in cells.items() if cell["kind"] == "hold"}
    early = {name: cell for name, cell in hold.items() if cell["before"]}
    unlisted = [name for name in early if name not in before]
    expect(not unlisted, "hold cells said to be in the netlist before hold repair are not in its list: %s"
           % ", ".join(unlisted[:5]))
    snapshot = sum(area for _, area, role in before.values() if role == "cell")
    base = snapshot - sum(cell["area"] for cell in early.values())
    expect(base > 0, "the netlist before hold repair has no standard cells")
    total = sum(cell["area"] for cell in hold.values())
    share = 100 * total / base if base > 0 else float("inf")
    expect(share < args.limit, "hold cells take %.2f%% of the standard-cell area, not under %g%%" % (share, args.limit))

    # rows
    table = []
    for session in order:
        mode = session["mode"]
        found_pairs = set(session["pairs"]) | {c["pair"] for c in session["cells"].values() if c["pair"]}
        names = list(PAIRS[mode]) + sorted(found_pairs - set(PAIRS[mode]))
        for pair in names:
            found = session["pairs"].get(pair)
            where = "%s %s %s" % (mode, session["corner"], pair)
            if not expect(found is not None and found["count"] > 0, "%s has no hold path" % where):
                table.append((mode, session["corner"], pair, 0, None, 0, 0, 0, 0.0, "-"))
                continue
            near = session["near"].get(pair, [])
            negative = sum(1 for slack in near if slack < 0)
            close = sum(1 for slack in near if 0 <= slack < args.window)
            mine = [cell for cell in session["cells"].values() if cell["kind"] == "hold" and cell["pair"] == pair]
            expect(found["slack"] >= 0, "%s misses hold by %.1f ps at %s" % (where, -found["slack"], found["end"]))
            table.append((mode, session["corner"], pair, found["count"], found["slack"], negative, close, len(mine),
                          sum(cell["area"] for cell in mine), found["end"]))

    # cells off the timed paths of each mode
    untimed = {mode: {name for name in hold
                      if all(s["cells"].get(name, {}).get("pair") is None for s in order if s["mode"] == mode)}
               for mode in MODES}
    nowhere = sorted(untimed["func"] & untimed["shift"])

    width = max([len(row[2]) for row in table] + [4])
    window = "%g" % args.window
    print("Hold by mode, corner and clock pair, %s" % (designs[0] if designs else "-"))
    print()
    print("%-6s %-6s %-*s %9s %9s %5s %7s %7s %9s  %s" % ("mode", "corner", width, "pair", "endpoints", "worst ps",
                                                            "< 0", "0-%s ps" % window, "cells", "area um2",
                                                            "worst endpoint"))
    for mode, corner, pair, ends, slack, negative, close, count, area, end in table:
        print("%-6s %-6s %-*s %9d %9s %5d %7d %7d %9.1f  %s" % (mode, corner, width, pair, ends,
                                                               "none" if slack is None else "%.1f" % slack,
                                                               negative, close, count, area, end))
    print()
    print("A hold cell counts in each mode under the pair of the worst hold path through it at that corner.")
    print("Standard cells before hold repair: %.1f um2 (taps, fill, decap and macros aside)" % base)
    print("  %s holds %.1f um2, of which hold cells inserted before it: %d, %.1f um2"
          % (before_design, snapshot, len(early), sum(cell["area"] for cell in early.values())))
    print("Hold cells: %d, %.1f um2, %.2f%% of the standard cells (limit %g%%)" % (len(hold), total, share, args.limit))
    for mode in MODES:
        other = [m for m in MODES if m != mode][0]
        off = untimed[mode] - untimed[other]
        print("  on no %s hold path, counted in the %s mode: %d, %.1f um2"
              % (mode, other, len(off), sum(hold[name]["area"] for name in off)))
    print("  on no timed path in either mode: %d, %.1f um2%s"
          % (len(nowhere), sum(hold[name]["area"] for name in nowhere),
             (" (%s)" % ", ".join(nowhere[:10])) if nowhere else ""))
    classes = {}
    for name, cell in cells.items():
        if cell["kind"] == "added":
            count, area = classes.get(name_class(name), (0, 0.0))
            classes[name_class(name)] = (count + 1, area + cell["area"])
    print("Other cells added after the netlist before hold repair, not counted:")
    for name, (count, area) in sorted(classes.items()):
        print("  %-24s %6d %9.1f um2" % (name + "N", count, area))
    print()
    print("Parasitics and constraints:")
    for session in order:
        print("  %-5s %-2s %s, %s" % (session["mode"], session["corner"], session["spef"], session["sdc"]))
    print()

    if args.rst:
        head = ("Mode", "Corner", "Pair", "Endpoints", "Worst ps", "< 0", "0-%s ps" % window, "Cells", "Area um2")
        body = [(mode, corner, pair, str(ends), "none" if slack is None else "%.1f" % slack, str(negative),
                 str(close), str(count), "%.1f" % area)
                for mode, corner, pair, ends, slack, negative, close, count, area, _ in table]
        widths = [max(len(row[i]) for row in [head] + body) for i in range(len(head))]
        rule = "  ".join("=" * w for w in widths)

        def line(row):
            return "  ".join(v.ljust(w) if i < 3 else v.rjust(w) for i, (v, w) in enumerate(zip(row, widths))).rstrip()

        with open(args.rst, "w") as rst:
            rst.write("\n".join([rule, line(head), rule] + [line(row) for row in body] + [rule]) + "\n\n")
            rst.write("Hold cells take %.1f um2, %.2f%% of the %.1f um2 of standard cells before hold repair "
                      "(limit %g%%).\n" % (total, share, base, args.limit))

    for message in failures:
        print("FAIL " + message)
    print("%d passed, %d failed" % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
