#!/usr/bin/env python3
"""Worst paths by path group in one mode, and the memory clock pins against the registers that feed them."""

import argparse
import sys

GROUPS = (
    ("in2reg", "input to register"),
    ("reg2reg", "register to register"),
    ("reg2mem", "register to memory"),
    ("mem2reg", "memory to register"),
    ("reg2out", "register to output"),
    ("delay_register", "path delay, from a register (clock domain crossings)"),
    ("delay_port", "path delay, from an input port"),
)
MEMORY_GROUPS = ("reg2mem", "mem2reg")
FIELDS = {"session": 4, "group": 2, "path": 7, "memory_clock": 8}
# the band that the specification restates for the memory clock pins: from
# 55 ps ahead of the mean to 10 ps behind it (informational here; make
# clock-report judges the pins against it)
MACRO_BAND_PS = (-55.0, 10.0)


class Unreadable(Exception):
    pass


def read_session(path, check):
    rows = {kind: [] for kind in FIELDS}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise Unreadable("%s:%d: text after the end" % (path, number))
            if kind == "end" and len(fields) == 1:
                ended = True
            elif FIELDS.get(kind) == len(fields) - 1:
                rows[kind].append(fields[1:])
            else:
                raise Unreadable("%s:%d: unknown line: %s" % (path, number, line.strip()))
    if not ended:
        raise Unreadable("%s ends before its end line, so the session stopped early" % path)
    if len(rows["session"]) != 1 or rows["session"][0][1] != check:
        raise Unreadable("%s is not the %s session" % (path, check))
    return rows


def number(text):
    return float(text) if text else None


def shown(value, width=7):
    return ("%*.1f" % (width, value)) if value is not None else "%*s" % (width, "-")


def print_group(key, title, sessions):
    paths = []
    for check, rows in sessions:
        for fields in rows["path"]:
            if fields[0] == key:
                paths.append((check, fields))
    print(title)
    if not paths:
        print("  no path in this mode")
        print()
        return
    memory = key in MEMORY_GROUPS
    start_width = max(len(fields[3]) for _, fields in paths)
    head = "  %-5s %7s %-10s" % ("check", "slack", "group")
    if memory:
        head += " %7s %7s" % ("launch", "capture")
    print(head + "  %-*s  %s" % (start_width, "startpoint", "endpoint"))
    for check, fields in paths:
        group, slack, start, end, launch, capture = fields[1:]
        line = "  %-5s %7.1f %-10s" % (check, float(slack), group)
        if memory:
            line += " %s %s" % (shown(number(launch)), shown(number(capture)))
        print(line + "  %-*s  %s" % (start_width, start, end))
    print()


def print_memory_clocks(setup, hold):
    hold_slacks = {fields[0]: fields[6:8] for fields in hold["memory_clock"]}
    pins = sorted(setup["memory_clock"])
    print("Memory clock pins against the mean of the registers that feed the inputs they sample (late arrival at SS).")
    print("Slack of the register-to-memory and memory-to-register paths, setup at SS and hold at FF.")
    width = max(len(fields[0]) for fields in pins)
    print("  %-*s %-18s %-9s %7s %7s %7s %7s %13s %13s %13s %13s" % (
        width, "clock pin", "memory", "clock", "arrival", "feeders", "mean", "offset",
        "reg>mem setup", "reg>mem hold", "mem>reg setup", "mem>reg hold"))
    least, most = MACRO_BAND_PS
    inside = fewer = more = 0
    missing = []
    for name, master, clock, arrival, count, mean, into, out_of in pins:
        offset = float(arrival) - float(mean)
        if offset < least:
            more += 1
        elif offset > most:
            fewer += 1
        else:
            inside += 1
        if name not in hold_slacks:
            missing.append(name)
        hold_into, hold_out = hold_slacks.get(name, ("", ""))
        print("  %-*s %-18s %-9s %7.1f %7s %7.1f %+7.1f %s %s %s %s" % (
            width, name, master, clock, float(arrival), count, float(mean), offset,
            shown(number(into), 13), shown(number(hold_into), 13), shown(number(out_of), 13),
            shown(number(hold_out), 13)))
    print("%d of %d memory clock pins arrive within the band, %.0f ps before to %.0f ps after the mean of their"
          " feeding registers;" % (inside, len(pins), -least, most))
    print("%d arrive later than the band and %d earlier." % (fewer, more))
    print()
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="table of the setup session (SS)")
    parser.add_argument("--hold", required=True, help="table of the hold session (FF)")
    parser.add_argument("--memory-clocks", action="store_true", help="add the memory clock pins")
    args = parser.parse_args()

    try:
        setup = read_session(args.setup, "setup")
        hold = read_session(args.hold, "hold")
    except (OSError, Unreadable) as error:
        print("FAIL %s" % error)
        return 1

    mode, _, setup_corner, design = setup["session"][0]
    hold_mode, _, hold_corner, hold_design = hold["session"][0]
    if hold_mode != mode or hold_design != design:
        print("FAIL the setup and hold tables come from different modes or layouts")
        return 1
    print("Worst paths of the %s mode, setup at %s and hold at %s, slack and clock arrival in ps" % (
        mode, setup_corner, hold_corner))
    print("layout %s" % design)
    print()
    for key, title in GROUPS:
        print_group(key, title, (("setup", setup), ("hold", hold)))

    if args.memory_clocks:
        if not setup["memory_clock"]:
            print("FAIL no memory clock pin in %s" % args.setup)
            return 1
        missing = print_memory_clocks(setup, hold)
        if missing:
            print("FAIL no hold figures for %s" % " ".join(missing))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
