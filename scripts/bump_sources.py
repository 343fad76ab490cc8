"""Feed points of the supply bumps, printed as the sign-off configuration's
power sources.

The bumps stand in a checkerboard: rows 25 um apart, and in each row a bump
every 25 um, VDD and VSS in turn, shifted by one place from row to row. A
bump's 16 um pad lands on the nearest M9 strap of its rail, fed at three
points along it.
"""
import argparse
import re
import sys

PITCH = 25.0
PAD = 16.0


def straps(def_text, net):
    def_text = def_text[def_text.index("\nSPECIALNETS"):]
    block = re.search(r"^\s*- %s\b(.*?)(?=^\s*- |^END SPECIALNETS)" % net, def_text, re.S | re.M)
    if not block:
        sys.exit("no special net %s" % net)
    found = set()
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                                     block.group(1)):
        if x1 not in ("*", x0):
            sys.exit("%s: M9 strap at x %s is not vertical" % (net, x0))
        found.add((int(x0), int(y0), int(y1)))
    if not found:
        sys.exit("%s has no M9 straps" % net)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    rails = {net: straps(text, net) for net in ("VDD", "VSS")}
    points = {net: [] for net in rails}
    row = 0
    y = PITCH / 2
    while y < die[3]:
        place = 0
        x = PITCH / 2
        while x < die[2]:
            net = ("VDD", "VSS")[(place + row) % 2]
            strap = min(rails[net], key=lambda line: abs(line[0] / units - x))
            low, high = strap[1] / units, strap[2] / units
            for offset in (-PAD / 2, 0.0, PAD / 2):
                points[net].append((strap[0] / units, min(max(y + offset, low), high)))
            x += PITCH
            place += 1
        y += PITCH
        row += 1
    for net in rails:
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in points[net])
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
