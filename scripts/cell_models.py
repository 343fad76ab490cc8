#!/usr/bin/env python3
"""Write the ASAP7 cell models for gate-level simulation in every threshold flavour."""

import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"

PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
LICENCE = re.compile(r"\A((?://[^\n]*\n)+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # The kit has models of the RVT cells only, and repeats its primitives in
    # every file. Each module is copied for every flavour, each primitive once.
    primitives = {}
    modules = {}
    licence = ""
    for name in KIT_FILES:
        path = args.kit / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        text = path.read_text()
        if not licence and (match := LICENCE.match(text)):
            licence = match.group(1)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            cell = match.group(1)
            if not cell.endswith(KIT_SUFFIX):
                sys.exit(f"cell_models: {path}: module {cell} has no {KIT_SUFFIX} suffix")
            modules[cell[: -len(KIT_SUFFIX)]] = match.group(0)

    lines = [licence, "`timescale 1ns/10ps\n\n"]
    lines += [text + "\n\n" for text in primitives.values()]
    for flavour in args.flavours:
        suffix = f"_ASAP7_75t_{flavour}"
        for base, text in modules.items():
            lines.append(text.replace(KIT_SUFFIX, suffix) + "\n\n")
    args.out.write_text("".join(lines))
    print(f"cell_models: {len(modules)} cells in {len(args.flavours)} flavours "
          f"and {len(primitives)} primitives to {args.out}")


if __name__ == "__main__":
    main()
