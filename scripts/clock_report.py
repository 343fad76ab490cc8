#!/usr/bin/env python3
"""Judges the clock sinks that clock_report.tcl measured at the slow corner."""

import argparse
import statistics
import sys

CLOCKS = ("core_clk", "fab_clk", "link_clk")
MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
FAB_TO_CORE_PS = 20.0
# memory clock pins from 55 ps ahead of the register mean to 10 ps behind it,
# the band that the specification restates from the layouts
MACRO_BAND_PS = (-55.0, 10.0)

# a period under this can only be in ns, and every figure would then be off by 1,000
LEAST_PERIOD_PS = 100.0


class Unreadable(Exception):
    pass


def read_sinks(path):
    design = {"clocks": {}, "trees": {}, "sinks": [], "unclocked": [], "wires": None}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if ended:
                    raise ValueError("text after the end")
                if kind == "design" and len(fields) == 2:
                    design["design"] = fields[1]
                elif kind == "wires" and len(fields) == 2:
                    design["wires"] = fields[1]
                elif kind == "clock" and len(fields) == 3:
                    design["clocks"][fields[1]] = float(fields[2])
                elif kind == "tree" and len(fields) == 3:
                    design["trees"][fields[1]] = int(fields[2])
                elif kind == "sink" and len(fields) == 8:
                    clock, role, edge, pin, master = fields[1:6]
                    if role not in ("register", "macro") or edge not in ("rise", "fall"):
                        raise ValueError("unknown sink kind")
                    design["sinks"].append({"clock": clock, "role": role, "pin": pin, "master": master,
                                            "early": float(fields[6]), "late": float(fields[7])})
                elif kind == "unclocked" and len(fields) == 3:
                    design["unclocked"].append((fields[1], fields[2]))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise Unreadable("%s:%d: %s: %s" % (path, number, error, line.strip()))
    if not ended:
        raise Unreadable("%s ends before its end line, so the measurement stopped early" % path)
    return design


class Judge:
    def __init__(self):
        self.passes = 0
        self.failures = []

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition

    def verdict(self):
        for message in self.failures:
            print("FAIL " + message)
        print("%d passed, %d failed" % (self.passes, len(self.failures)))
        return 1 if self.failures else 0


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="sink table written by clock_report.tcl")
    args = parser.parse_args()

    try:
        design = read_sinks(args.sinks)
    except (OSError, Unreadable) as error:
        print("FAIL %s" % error)
        print("0 passed, 1 failed")
        return 1

    judge = Judge()
    print("Clock tree at the slow corner (SS), late arrival with the 5%% derate, wires from the %s"
          % design["wires"])
    print("design %s" % design.get("design"))
    print()

    for pin, reason in design["unclocked"]:
        judge.expect(False, "clock pin %s has no single clock (%s)" % (pin, reason))
    for clock in CLOCKS:
        period = design["clocks"].get(clock)
        if judge.expect(period is not None, "%s is not defined" % clock):
            judge.expect(period >= LEAST_PERIOD_PS, "%s has a period of %g, so the times are not in ps" % (clock, period))

    print("%-9s %7s %9s %6s %5s %8s %8s %8s %6s" % ("clock", "sinks", "registers", "macros", "tree",
                                                    "min ps", "mean ps", "max ps", "skew"))
    register_mean = {}
    for clock in CLOCKS:
        sinks = [s for s in design["sinks"] if s["clock"] == clock]
        registers = [s["late"] for s in sinks if s["role"] == "register"]
        macros = [s["late"] for s in sinks if s["role"] == "macro"]
        tree = design["trees"].get(clock, 0)
        if not judge.expect(registers, "%s reaches no register" % clock):
            continue
        judge.expect(tree > 0, "%s has no clock tree, so its latencies mean nothing" % clock)
        low, mean, high = summary([s["late"] for s in sinks])
        register_mean[clock] = statistics.fmean(registers)
        print("%-9s %7d %9d %6d %5d %8.1f %8.1f %8.1f %6.1f" % (clock, len(sinks), len(registers), len(macros),
                                                               tree, low, mean, high, high - low))
        for role, values in (("registers", registers), ("macro pins", macros)):
            if values:
                low_part, mean_part, high_part = summary(values)
                print("  %-21s %5d %17.1f %8.1f %8.1f %6.1f" % (role, len(values), low_part, mean_part,
                                                                high_part, high_part - low_part))
        judge.expect(high <= MAX_INSERTION_PS, "%s insertion %.1f ps is over %.0f ps" % (clock, high, MAX_INSERTION_PS))
        judge.expect(high - low <= MAX_SKEW_PS, "%s skew %.1f ps is over %.0f ps" % (clock, high - low, MAX_SKEW_PS))
    print()

    if "core_clk" in register_mean and "fab_clk" in register_mean:
        gap = register_mean["fab_clk"] - register_mean["core_clk"]
        print("fab_clk register mean against core_clk's: %+.1f ps (limit %.0f)" % (gap, FAB_TO_CORE_PS))
        judge.expect(abs(gap) <= FAB_TO_CORE_PS, "fab_clk mean insertion is %+.1f ps from core_clk's" % gap)
        print()

    macros = sorted((s for s in design["sinks"] if s["role"] == "macro"), key=lambda s: (s["clock"], s["pin"]))
    print("Macro clock pins against the register mean of their clock (band %+.0f to %+.0f ps)" % MACRO_BAND_PS)
    print("%-44s %-9s %-18s %8s %8s" % ("pin", "clock", "macro", "late ps", "offset"))
    for sink in macros:
        offset = sink["late"] - register_mean.get(sink["clock"], float("nan"))
        inside = MACRO_BAND_PS[0] <= offset <= MACRO_BAND_PS[1]
        note = "" if inside else "outside the band"
        print("%-44s %-9s %-18s %8.1f %+8.1f %s" % (sink["pin"], sink["clock"], sink["master"], sink["late"],
                                                  offset, note))
        judge.expect(sink["clock"] in register_mean and inside,
                     "%s arrives %+.1f ps from the register mean of %s" % (sink["pin"], offset, sink["clock"]))
    print()

    return judge.verdict()


if __name__ == "__main__":
    sys.exit(main())
