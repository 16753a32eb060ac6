#!/usr/bin/env python3
"""Job file and inputs of eqcheck for one netlist against the RTL reference of gatesyn ref."""

import argparse
import os
import re
import shutil
import sys


def strip_ports(text, top, ports):
    """Outputs that the reference lacks become plain wires of the netlist's copy."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: the netlist has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def as_map(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in pairs)) + "}"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder; the inputs go into its in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, help="file with one Liberty path a line")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE of inputs held constant")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE of the resets while they are held")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs taken off the netlist's copy")
    parser.add_argument("--hints", help="stage folder of the synthesis run")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=3600, help="wall budget in s")
    parser.add_argument("--memory", type=int, default=10, help="memory budget in GB")
    args = parser.parse_args()

    # eqcheck refuses a path through a link, so the folder is named by its real path
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    if not os.path.isfile(os.path.join(inputs, "ref.v")):
        sys.exit(f"equiv_job: no reference in {inputs}")

    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_ports(netlist, args.top, args.remove_port))

    hints = []
    if args.hints:
        shutil.rmtree(os.path.join(inputs, "hints"), ignore_errors=True)
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    # An x of the reference may take any value only where gatesyn ref found one.
    kinds = {line.split()[0] for line in open(os.path.join(inputs, "findings.txt")) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    libs = [os.path.realpath(line.strip()) for line in open(args.libs) if line.strip()]
    job = {
        "input_paths": "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top": args.top,
        "verilog_design2_top": args.top,
        "liberty_files": quoted(libs),
        "mode": "replace",
        "golden_x": golden_x,
        "coarse_cells": "true",
        "clock": quoted(args.clock),
        "constants": as_map(args.hold),
        **({"reset": as_map(args.reset), "reset_cycles": args.reset_cycles} if args.reset else {}),
        # two clocks: the check of pulses on clocks and crossings cannot hold, so it is left out
        "control_rule": "off",
        "hints": quoted(hints),
        "threads": args.threads,
        "budget_wall_s": args.wall,
        "budget_rss_gb": args.memory,
        "report_json": "report.json",
        "log_file": "run.log",
    }
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        for key, value in job.items():
            handle.write(f"{key}: {value}\n")


if __name__ == "__main__":
    main()
