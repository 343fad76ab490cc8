#!/usr/bin/env python3
"""Signal pins of the final DEF by edge and bus: count, span along the edge and layers."""

import argparse
import re
import sys

PIN = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ORDER = ("north", "east", "south", "west")


def read_pins(path):
    units = None
    die = None
    pins = []
    statement = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                die = numbers[2], numbers[3]
            elif text.startswith("PINS "):
                in_pins = True
            elif text == "END PINS":
                in_pins = False
            elif in_pins:
                statement = text if text.startswith("- ") else (statement or "") + " " + text
                if statement.endswith(";"):
                    pins.append(statement)
                    statement = None
    if units is None or die is None or not pins:
        raise ValueError("%s has no units, die area or pins" % path)
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        units, die, statements = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1

    failures = []
    buses = {}
    for statement in statements:
        head = PIN.match(statement)
        if not head:
            failures.append("unread pin statement: %s" % statement[:80])
            continue
        name = head.group(1)
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layers = LAYER.findall(statement)
        placed = PLACED.search(statement)
        if len(layers) != 1 or not placed:
            failures.append("%s has %d shapes and %s placement" % (name, len(layers), "a" if placed else "no"))
            continue
        layer, x0, y0, x1, y1 = layers[0]
        x = int(placed.group(2)) + (int(x0) + int(x1)) / 2
        y = int(placed.group(3)) + (int(y0) + int(y1)) / 2
        distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1 * units:
            failures.append("%s lies %.3f um inside the die" % (name, distances[edge] / units))
            continue
        along = x if edge in ("north", "south") else y
        bus = re.sub(r"\[\d+\]$", "", name)
        entry = buses.setdefault((edge, bus), {"count": 0, "low": along, "high": along, "layers": set()})
        entry["count"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        entry["layers"].add(layer)

    width, height = die[0] / units, die[1] / units
    print("die %.3f x %.3f um; spans are pin centres from the west (north and south edges) or from the south" % (width, height))
    print()
    print("%-6s %-22s %6s %10s %10s  %s" % ("edge", "port", "pins", "from um", "to um", "layers"))
    for edge in ORDER:
        for (side, bus), entry in sorted(buses.items(), key=lambda item: item[1]["low"]):
            if side != edge:
                continue
            print("%-6s %-22s %6d %10.3f %10.3f  %s" % (edge, bus, entry["count"], entry["low"] / units,
                                                     entry["high"] / units, " ".join(sorted(entry["layers"]))))
    print()
    for message in failures:
        print("FAIL " + message)
    print("%d buses, %d failed" % (len(buses), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
