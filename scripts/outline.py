#!/usr/bin/env python3
"""Starting utilization and outline of the floorplan."""

import argparse
import glob
import os
import re
import sys

from cell_mix import SKIPPED_CLASSES, Unreadable, read_def, read_verilog
from check_floorplan import read_lef

# Placement spreads the cells to a density of 0.55 (PLACE_DENSITY), three
# points above the 52% target. Two points either side keeps the start under
# that density with a point to spare for the buffers of placement repair.
UTILIZATION_PCT = (50.0, 54.0)
ASPECT = (1.4, 1.6)


def read_floorplan(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("%s has no UNITS or DIEAREA line" % path)
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unreadable("%s has rows that are not read" % path)
    if not rows:
        raise Unreadable("%s has no rows" % path)

    # the core is the box around the rows
    left = min(int(x) for x, y, count, _, step, _ in rows) / scale
    right = max(int(x) + int(count) * int(step) for x, y, count, _, step, _ in rows) / scale
    heights = sorted({int(y) for x, y, *_ in rows})
    if len(heights) < 2:
        raise Unreadable("%s has rows at one height, so their pitch is unknown" % path)
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    core = (left, heights[0] / scale, right, (heights[-1] + pitch) / scale)

    return die, core, read_def(path)


def areas(masters, cells):
    unknown = sorted({m for m in masters if m not in cells})
    if unknown:
        raise Unreadable("%d masters have no LEF view, for example %s" % (len(unknown), ", ".join(unknown[:3])))
    totals = {"cells": 0.0, "macros": 0.0, "physical": 0.0}
    for master in masters:
        width, height = cells[master]["size"]
        cell_class = cells[master]["class"]
        if cell_class.startswith("BLOCK"):
            role = "macros"
        elif cell_class.startswith(SKIPPED_CLASSES):
            role = "physical"
        else:
            role = "cells"
        totals[role] += width * height
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform LEF files")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    args = parser.parse_args()

    try:
        cells = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
        if not cells:
            raise Unreadable("no LEF cells in %s" % args.lef_dir)
        die, (left, bottom, right, top), masters = read_floorplan(args.def_file)
        floorplan = areas(masters, cells)
        netlist_masters = read_verilog(args.netlist)
        if not netlist_masters:
            raise Unreadable("%s has no instances" % args.netlist)
        netlist = areas(netlist_masters, cells)
    except (OSError, Unreadable) as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1

    core = (right - left) * (top - bottom)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    start = 100.0 * (floorplan["cells"] + floorplan["macros"]) / core
    print("Outline of %s" % args.def_file)
    print("%-8s %10s %10s %8s" % ("", "width um", "height um", "ratio"))
    print("%-8s %10.3f %10.3f %8.3f" % ("die", die_width, die_height, die_width / die_height))
    print("%-8s %10.3f %10.3f %8.3f" % ("core", right - left, top - bottom, (right - left) / (top - bottom)))
    print()
    print("%-44s %10s %10s %10s %8s" % ("utilization of the %.1f um2 core" % core, "cells um2", "macros um2",
                                        "taps um2", "start"))
    print("%-44s %10.1f %10.1f %10.1f %7.1f%%" % ("floorplan, with scan flops (judged)", floorplan["cells"],
                                                  floorplan["macros"], floorplan["physical"], start))
    print("%-44s %10.1f %10.1f %10s %7.1f%%" % ("synthesized netlist, before the scan swap", netlist["cells"],
                                                netlist["macros"], "-",
                                                100.0 * (netlist["cells"] + netlist["macros"]) / core))
    print()

    failures = []
    if not UTILIZATION_PCT[0] <= start <= UTILIZATION_PCT[1]:
        failures.append("starting utilization %.1f%% is outside %.0f to %.0f%%" % (start, *UTILIZATION_PCT))
    if not ASPECT[0] <= die_width / die_height <= ASPECT[1]:
        failures.append("outline %.3f x %.3f um has the ratio %.3f, not %.1f to %.1f"
                        % (die_width, die_height, die_width / die_height, *ASPECT))
    for message in failures:
        print("FAIL " + message)
    print("%d passed, %d failed" % (2 - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
