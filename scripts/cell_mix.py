#!/usr/bin/env python3
"""Counts the standard cells of a DEF or a flat Verilog netlist by threshold flavour."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import read_lef

MAX_SLVT_PCT = 28.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# Taps, fill and decap have no function and are all of the main flavour, so
# they are left out of the share, as are the memory macros.
SKIPPED_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")

DECLARATIONS = ("wire", "input", "output", "inout", "assign", "supply0", "supply1", "tri", "reg")


class Unreadable(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable("%s has no COMPONENTS section" % path)
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable("%s: unreadable component: %s" % (path, statement[:120]))
        masters.append(words[2])
    if len(masters) != declared:
        raise Unreadable("%s declares %d components and holds %d" % (path, declared, len(masters)))
    return masters


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise Unreadable("%s holds %d modules; only a flat netlist is read" % (path, len(modules)))
    body = re.search(r"^\s*module\b.*?;(.*)^\s*endmodule\b", text, re.S | re.M)
    if not body:
        raise Unreadable("%s has no module body" % path)
    masters = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in DECLARATIONS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise Unreadable("%s: unreadable statement: %s" % (path, statement[:120]))
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform LEF files")
    args = parser.parse_args()

    try:
        classes = {name: cell["class"] for name, cell in
                   read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))).items()}
        if not classes:
            raise Unreadable("no LEF cells in %s" % args.lef_dir)
        if args.design.endswith(".def"):
            masters = read_def(args.design)
        elif args.design.endswith(".v"):
            masters = read_verilog(args.design)
        else:
            raise Unreadable("%s is neither a DEF nor a Verilog netlist" % args.design)
        unknown = sorted({m for m in masters if m not in classes})
        if unknown:
            raise Unreadable("%d masters have no LEF view, for example %s" % (len(unknown), ", ".join(unknown[:3])))
    except (OSError, Unreadable) as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1

    counts = {flavour: 0 for flavour in FLAVOURS}
    skipped = {}
    failures = []
    for master in masters:
        cell_class = classes[master]
        if cell_class.startswith("BLOCK"):
            skipped["macros"] = skipped.get("macros", 0) + 1
            continue
        if cell_class.startswith(SKIPPED_CLASSES):
            skipped["taps, fill and decap"] = skipped.get("taps, fill and decap", 0) + 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            failures.append("%s has no threshold flavour in its name" % master)
            continue
        counts[match.group(1)] += 1

    total = sum(counts.values())
    print("Standard cells of %s by threshold flavour" % args.design)
    print("%-6s %8s %8s" % ("flavour", "cells", "share"))
    for suffix, label in FLAVOURS.items():
        print("%-6s %8d %7.2f%%" % (label, counts[suffix], 100.0 * counts[suffix] / total if total else 0))
    print("%-6s %8d" % ("all", total))
    for label, count in sorted(skipped.items()):
        print("not counted: %d %s" % (count, label))
    print()

    share = 100.0 * counts["SL"] / total if total else None
    passes = 0
    if total == 0:
        failures.append("no standard cells counted")
    elif share > MAX_SLVT_PCT:
        failures.append("SLVT is %.2f%% of the cells, over %.0f%%" % (share, MAX_SLVT_PCT))
    else:
        passes += 1
    for message in failures:
        print("FAIL " + message)
    print("%d passed, %d failed" % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
