#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# findings of gatesyn ref after which an x of the reference may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the eqcheck job for a netlist against the gatesyn reference.")
    parser.add_argument("--design", required=True, help="design.json of the project")
    parser.add_argument("--folder", required=True, help="the check's folder, with its inputs in in/")
    parser.add_argument("--netlist", required=True, help="netlist file name inside in/")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # eqcheck refuses inputs in its working folder, so they sit one folder below
    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    for name in ("ref.v", "ref.v.boxes", "ref.findings", args.netlist, "stages"):
        if not (inputs / name).exists():
            sys.exit(f"equiv_job: {inputs / name} is missing")

    kinds = set()
    for line in (inputs / "ref.findings").read_text().splitlines():
        words = line.split()
        if words and not line.startswith("/*"):
            kinds.add(words[0])
    loose = sorted(kinds & LOOSE_FINDINGS)
    if "stop" in kinds:
        sys.exit("equiv_job: the reference was not written (finding 'stop')")
    if loose:
        print(f"equiv_job: the reference holds {', '.join(loose)}, so its x values are taken as don't-care")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{args.netlist}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # with several clocks the pulse and crossing guards cannot hold
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
