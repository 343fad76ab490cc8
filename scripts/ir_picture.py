#!/usr/bin/env python3
"""Map of the static drop of one supply net over the die, from the sign-off solver's pin voltages."""

import argparse
import math
import re
import struct
import sys
import zlib

import numpy as np

from ir_breakdown import GRID, Unreadable, def_section, place, read_lef, read_voltages

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
}

# dark blue, blue, green, yellow, red
STOPS = np.array([[20, 20, 90], [30, 110, 220], [40, 180, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
EMPTY = (60, 60, 60)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def colours(values):
    position = np.clip(values, 0, 1) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    part = (position - low)[..., None]
    return (STOPS[low] * (1 - part) + STOPS[low + 1] * part).astype(np.uint8)


def write_text(image, x, y, text, scale, colour=INK):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise Unreadable("no glyph for %r" % character)
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale
    return x


def text_width(text, scale):
    return 6 * scale * len(text) - scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_macros(path, cells):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("%s has no units or die area" % path)
    dbu = float(units.group(1))
    blocks = [name for name, cell in cells.items() if cell["class"] == "BLOCK"]
    boxes = {}
    if blocks:
        pattern = re.compile(r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;"
                             % "|".join(re.escape(name) for name in blocks), re.M)
        for match in pattern.finditer(def_section(text, "COMPONENTS", path)):
            name, master, x, y, orient = match.groups()
            size = cells[master]["size"]
            boxes[name] = place((0, 0) + size, (int(x) / dbu, int(y) / dbu), orient, size)
    return tuple(int(v) / dbu for v in die.groups()), boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", required=True)
    parser.add_argument("--voltages", required=True, help="pin voltages of the net (CSV)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--supply", type=float, required=True, help="voltage of the net, 0 for ground")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply voltage for the limit")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--bin", type=float, default=0.54, help="um per pixel")
    parser.add_argument("--top-mv", type=float, help="top of the colour scale")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        names, places, volts = read_voltages(args.voltages, args.net)
        _, _, _, cells = read_lef(args.lef)
        die, macros = read_macros(args.def_file, cells)
    except (OSError, Unreadable, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    drop = 1e3 * abs(args.supply - volts) if args.supply else 1e3 * volts
    top = args.top_mv or 5 * math.ceil(drop.max() / 5)

    columns = int(math.ceil((die[2] - die[0]) / args.bin))
    rows = int(math.ceil((die[3] - die[1]) / args.bin))
    worst = np.full((rows, columns), -1.0)
    is_macro = np.array([name in macros for name in names])
    # Rails at a multiple of the bin would split between two bins by rounding, so points are nudged.
    x = np.clip(((places[:, 0] / GRID - die[0]) / args.bin + 1e-6).astype(int), 0, columns - 1)
    y = np.clip(((places[:, 1] / GRID - die[1]) / args.bin + 1e-6).astype(int), 0, rows - 1)
    np.maximum.at(worst, (y[~is_macro], x[~is_macro]), drop[~is_macro])

    # A wide cell leaves bins without a pin of its own, and these take the worse of their row neighbours.
    for _ in range(3):
        empty = worst < 0
        neighbours = np.maximum(np.pad(worst, ((0, 0), (1, 0)), constant_values=-1)[:, :-1],
                                np.pad(worst, ((0, 0), (0, 1)), constant_values=-1)[:, 1:])
        worst[empty] = neighbours[empty]

    # A macro has one supply pin in the solver's output, so its whole outline takes that pin's drop.
    outlines = []
    for index in np.flatnonzero(is_macro):
        x0, y0, x1, y1 = macros[names[index]]
        c0, c1 = int((x0 - die[0]) / args.bin), int(math.ceil((x1 - die[0]) / args.bin))
        r0, r1 = int((y0 - die[1]) / args.bin), int(math.ceil((y1 - die[1]) / args.bin))
        worst[r0:r1, c0:c1] = drop[index]
        outlines.append((r0, r1, c0, c1))

    picture = np.empty((rows, columns, 3), dtype=np.uint8)
    picture[:] = EMPTY
    filled = worst >= 0
    picture[filled] = colours(worst[filled] / top)
    for r0, r1, c0, c1 in outlines:
        picture[r0:r1, [c0, min(c1, columns) - 1]] = BACKGROUND
        picture[[r0, min(r1, rows) - 1], c0:c1] = BACKGROUND
    picture = picture[::-1]

    scale = 2
    margin = 16
    bar_width = 24
    title_height = 7 * scale + 2 * margin
    limit_label = "%g%% limit" % args.limit_pct
    legend_width = (bar_width + 10 + text_width("%g" % top, scale) + 3 * margin +
                    text_width(limit_label, scale))
    image = np.empty((rows + title_height + margin, columns + margin + legend_width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    image[title_height:title_height + rows, margin:margin + columns] = picture
    write_text(image, margin, margin, "%s drop (mV)" % args.net, scale)

    bar_left = margin + columns + margin
    level = np.linspace(1, 0, rows)[:, None].repeat(bar_width, 1)
    image[title_height:title_height + rows, bar_left:bar_left + bar_width] = colours(level)
    step = 5 if top > 10 else 1
    for mark in np.arange(0, top + 1e-9, step):
        row = title_height + int(round((1 - mark / top) * (rows - 1)))
        image[row, bar_left + bar_width:bar_left + bar_width + 6] = INK
        text_row = min(max(row - 7 * scale // 2, title_height), title_height + rows - 7 * scale)
        write_text(image, bar_left + bar_width + 10, text_row, "%g" % mark, scale)
    limit = args.limit_pct / 100 * args.nominal * 1e3
    if limit <= top:
        row = title_height + int(round((1 - limit / top) * (rows - 1)))
        image[row - 1:row + 1, bar_left - 4:bar_left + bar_width + 4] = INK
        write_text(image, bar_left + bar_width + 10 + text_width("%g" % top, scale) + margin,
                   max(row - 7 * scale // 2, title_height), limit_label, scale)

    write_png(args.out, image)
    print("%s: %d x %d bins of %.2f um, worst pin %.2f mV, scale 0 to %.1f mV"
          % (args.out, columns, rows, args.bin, drop.max(), top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
