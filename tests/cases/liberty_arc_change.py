#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_values(block, delta):
    def shift_row(row):
        return '"' + ",".join(f"{float(value) + delta:.2f}" for value in row.group(1).split(",")) + '"'

    return re.sub(r"values\(.*?\);", lambda table: re.sub(r'"([^"]*)"', shift_row, table.group(0)), block, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pin", default="axi_rdata[0]")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--add", type=float, default=20.0)
    args = parser.parse_args()

    text = args.source.read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"{args.source} has no pin {args.pin}")
    end = group_end(text, start)
    pin = text[start:end]

    # the first timing group of the pin with that type
    changed = None
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        timing_end = group_end(pin, match.start())
        timing = pin[match.start():timing_end]
        if re.search(rf"timing_type\s*:\s*{args.timing_type}\s*;", timing):
            changed = pin[:match.start()] + shift_values(timing, args.add) + pin[timing_end:]
            break
    if changed is None:
        sys.exit(f"{args.pin} has no {args.timing_type} arc")

    args.target.write_text(text[:start] + changed + text[end:])
    print(f"{args.pin}: {args.timing_type} tables moved by {args.add:g} ps in {args.target}")


if __name__ == "__main__":
    main()
