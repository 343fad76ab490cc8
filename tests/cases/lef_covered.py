#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--layers", nargs="+", default=["M4", "M5"])
    args = parser.parse_args()

    text = args.source.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    start = re.search(r"^\s*OBS\s*$", text, re.M)
    if not size or not start:
        sys.exit(f"{args.source} has no SIZE or no OBS")
    end = re.compile(r"^\s*END\s*$", re.M).search(text, start.end())

    # each layer back to one obstruction over the whole block
    lines = []
    layer = None
    covered = set()
    for line in text[start.end():end.start()].splitlines(keepends=True):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        elif layer in args.layers and line.strip().startswith("RECT"):
            if layer in covered:
                continue
            covered.add(layer)
            line = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
        lines.append(line)
    missing = set(args.layers) - covered
    if missing:
        sys.exit(f"{args.source} has no obstruction on {' '.join(sorted(missing))}")
    args.target.write_text(text[:start.end()] + "".join(lines) + text[end.start():])


if __name__ == "__main__":
    main()
