#!/usr/bin/env python3
"""Jobs of eqcheck that prove a final netlist equal to the RTL through its synthesized netlist."""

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


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def write_job(folder, golden, candidate, keys):
    job = {
        "input_paths": f"\n  - {quoted(golden)}\n  - {quoted(candidate)}",
        **keys,
        "report_json": "report.json",
        "log_file": "run.log",
    }
    write(os.path.join(folder, "job.yaml"), "".join(f"{key}: {value}\n" for key, value in job.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="holds rtl/ and layout/, one folder for each proof")
    parser.add_argument("--synthesized", required=True, help="netlist of synthesis")
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, help="file with one Liberty path a line")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE of inputs held constant")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE of the resets while they are held")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs taken off the netlists' copies")
    parser.add_argument("--hints", required=True, help="stage folder of the synthesis run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="wall budget of each proof in s")
    parser.add_argument("--memory", type=int, default=10, help="memory budget of each proof in GB")
    args = parser.parse_args()

    # eqcheck refuses a path through a link, so the folders are named by their real paths
    folder = os.path.realpath(args.folder)
    rtl_step = os.path.join(folder, "rtl")
    layout_step = os.path.join(folder, "layout")
    reference = os.path.join(rtl_step, "in", "ref.v")
    for path in (reference, reference + ".boxes", os.path.join(rtl_step, "in", "findings.txt")):
        if not os.path.isfile(path):
            sys.exit(f"equiv_job: no {path}")

    # netlists without the scan outputs
    with open(args.synthesized) as handle:
        synthesized = strip_ports(handle.read(), args.top, args.remove_port)
    with open(args.final) as handle:
        final = strip_ports(handle.read(), args.top, args.remove_port)

    # One text of the synthesized netlist is the candidate of the first proof and the golden of
    # the second. The chain of the two proofs holds only through the same netlist.
    write(os.path.join(rtl_step, "in", "net.v"), synthesized)
    write(os.path.join(layout_step, "in", "golden.v"), synthesized)
    write(os.path.join(layout_step, "in", "net.v"), final)
    shutil.copyfile(reference + ".boxes", os.path.join(layout_step, "in", "ref.v.boxes"))

    shutil.copytree(args.hints, os.path.join(rtl_step, "in", "hints"))

    # both proofs
    libs = [os.path.realpath(line.strip()) for line in open(args.libs) if line.strip()]
    common = {
        "verilog_design1_top": args.top,
        "verilog_design2_top": args.top,
        "liberty_files": quoted(libs),
        "mode": "replace",
        "clock": quoted(args.clock),
        "constants": as_map(args.hold),
        **({"reset": as_map(args.reset), "reset_cycles": args.reset_cycles} if args.reset else {}),
        # two clocks: the check of pulses on clocks and crossings cannot hold, so it is left out
        "control_rule": "off",
        "threads": args.threads,
        "budget_wall_s": args.wall,
        "budget_rss_gb": args.memory,
    }

    # RTL against the synthesized netlist, guided by the synthesis stages
    # An x of the reference may take any value only where gatesyn ref found one.
    kinds = {line.split()[0] for line in open(os.path.join(rtl_step, "in", "findings.txt")) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    write_job(rtl_step, ["in/ref.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"],
              {**common, "golden_x": golden_x, "coarse_cells": "true", "hints": quoted(["in/hints"])})

    # synthesized netlist against the final one, gate to gate
    write_job(layout_step, ["in/golden.v", "in/ref.v.boxes"], ["in/net.v", "in/ref.v.boxes"],
              {**common, "golden_x": "free"})


if __name__ == "__main__":
    main()
