"""Copies the memory macros' Liberty with a clock tree path on each clock pin.

The tree builder balances a sink's clock tree path (insertion delay) against
the registers, so the memory clock pins are clocked that much earlier than
the register mean. The copies are used by the layout flow only; the timing
arcs are the kit's.
"""
import argparse
import pathlib
import re

TREE_PATH = """
        timing() {{
            timing_type : {kind}_clock_tree_path ;
            timing_sense : positive_unate ;
            cell_rise(scalar) {{ values ("{delay}") ; }}
            cell_fall(scalar) {{ values ("{delay}") ; }}
        }}"""


def pin_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise SystemExit(f"unbalanced braces after offset {start}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delay-ns", type=float, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("libs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    for lib in args.libs:
        text = lib.read_text()
        if 'time_unit : "1ns"' not in text:
            raise SystemExit(f"{lib}: time unit is not 1ns")
        if "clock_tree_path" in text:
            raise SystemExit(f"{lib}: already has a clock tree path")
        clock_pins = 0
        for match in reversed(list(re.finditer(r"pin\((\w+)\)\s*\{", text))):
            end = pin_end(text, match.end() - 1)
            if not re.search(r"clock\s*:\s*true", text[match.end():end]):
                continue
            paths = "".join(TREE_PATH.format(kind=kind, delay=args.delay_ns) for kind in ("max", "min"))
            text = text[:end] + paths + "\n    " + text[end:]
            clock_pins += 1
        if clock_pins == 0:
            raise SystemExit(f"{lib}: no clock pin")
        (args.out / lib.name).write_text(text)
        print(f"{lib.name}: {clock_pins} clock pins")


if __name__ == "__main__":
    main()
