"""Feed points of the supply bumps, printed as the sign-off configuration's
power sources.

The block's supplies enter through flip-chip bumps on a 50 um grid for each
rail, VSS offset by half a pitch from VDD. A bump's 16 um pad lands on the
nearest M9 strap of its rail, fed at three points along it.
"""
import argparse
import re
import sys

PITCH = 50.0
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

    for net, x_offset in (("VDD", PITCH / 2), ("VSS", PITCH)):
        lines = straps(text, net)
        points = []
        x = x_offset
        while x < die[2]:
            y = PITCH / 2 - 5
            while y < die[3]:
                strap = min(lines, key=lambda line: abs(line[0] / units - x))
                low, high = strap[1] / units, strap[2] / units
                for offset in (-PAD / 2, 0.0, PAD / 2):
                    point_y = min(max(y + offset, low), high)
                    points.append((strap[0] / units, point_y))
                y += PITCH
            x += PITCH
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
