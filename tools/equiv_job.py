#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# findings of gatesyn ref after which an x of the reference may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(source, target, top, ports):
    text = source.read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_job: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: {source} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]+\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port} in {source}")
    target.write_text(text[:header.start()] + f"module {top} ({kept});" + body)


def main():
    parser = argparse.ArgumentParser(description="Write the eqcheck job for a netlist against the gatesyn reference.")
    parser.add_argument("--design", required=True, help="design.json of the project")
    parser.add_argument("--folder", required=True, help="the check's folder, with its inputs in in/")
    parser.add_argument("--netlist", required=True, help="netlist file name inside in/")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of a copy of the netlist, repeated")
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--clock-gates-as-enables", action="store_true",
                        help="a clock gate of the netlist may stand for a register enable of the reference")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # eqcheck refuses inputs in its working folder, so they sit one folder below
    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    for name in ("ref.v", "ref.v.boxes", "ref.findings", args.netlist):
        if not (inputs / name).exists():
            sys.exit(f"equiv_job: {inputs / name} is missing")

    # outputs that the reference was written without
    netlist = args.netlist
    if args.remove_port:
        netlist = pathlib.Path(args.netlist).stem + "_compared.v"
        remove_ports(inputs / args.netlist, inputs / netlist, top, args.remove_port)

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
        f"  - ['in/{netlist}', 'in/ref.v.boxes']",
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
    if args.clock_gates_as_enables:
        lines.append("clock_gates: as_enables")
    # the stages of synthesis only guide the search
    if (inputs / "stages").is_dir():
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
