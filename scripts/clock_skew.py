#!/usr/bin/env python3
"""Clock insertion delay and skew of the final layout at every corner and mode."""

import argparse
import os
import statistics
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, clock_pins_of, kit_libraries, read_liberty, read_netlist  # noqa: E402

CORNERS = ("slow", "typical", "fast")
KINDS = ("register", "gate", "macro")


def macro_libraries(kit_file):
    text = open(kit_file).read()
    for line in text.splitlines():
        if line.startswith("set macro_libs {"):
            return line[len("set macro_libs {"):].rstrip("}").split()
    sys.exit(f"clock_skew: no macro_libs in {kit_file}")


def find_sinks(netlist, cells):
    """Every register, clock-gate and macro clock pin, with the clock port that drives it through the tree."""
    sinks = []
    for inst, cell_name in sorted(netlist.instances.items()):
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if cell["ff"]:
            kind = "register"
            pins = [cell["ff"]["clock"].replace("!", "").strip()]
        elif cell["icg"]:
            kind = "gate"
            pins = clock_pins_of(cell)
        elif cell["latch"]:
            kind = "register"
            pins = clock_pins_of(cell)
        elif clock_pins_of(cell):
            kind = "macro"
            pins = clock_pins_of(cell)
        else:
            continue
        for pin in pins:
            root, inversions = netlist.clock_root(inst, pin)
            if root is not None and inversions % 2:
                root += " inverted"
            sinks.append((f"{inst}/{pin}", kind, root or "none"))
    return sinks


def run_sessions(args, modes, sinks_file):
    """One OpenSTA session for each mode and corner, at most args.jobs at a time."""
    pending = [(mode, corner) for mode in modes for corner in args.corners]
    running = []
    failed = []
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner = pending.pop(0)
            tag = f"{mode}_{corner}"
            env = dict(os.environ, TECH_DIR=args.tech_dir, CORNER=corner, NETLIST=args.netlist,
                       DESIGN=args.design, SDC=modes[mode][0], SPEF=args.spef, SINKS=sinks_file,
                       ARRIVALS=os.path.join(args.out, f"arrivals_{tag}.tsv"), LIFT_CASE=" ".join(modes[mode][1]))
            log = open(os.path.join(args.out, f"sta_{tag}.log"), "w")
            command = args.sta.split() + ["-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "clock_skew.tcl")]
            running.append((tag, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT),
                            time.time(), log))
        time.sleep(2)
        for entry in list(running):
            tag, process, start, log = entry
            if process.poll() is None and time.time() - start > args.timeout:
                process.kill()
                process.wait()
                failed.append(f"{tag}: timed out after {args.timeout} s")
            if process.poll() is not None:
                log.close()
                running.remove(entry)
                if process.returncode != 0:
                    failed.append(f"{tag}: exit status {process.returncode}")
                print(f"clock_skew: {tag} done in {time.time() - start:.0f} s", flush=True)
    return failed


def read_arrivals(path):
    clocks = {}
    passes = {}
    complete = False
    unparsed = []
    if not os.path.exists(path):
        return clocks, passes, False, ["no arrivals file"]
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            complete = True
        elif fields[0] == "clock" and len(fields) == 3:
            for source in fields[2].split(","):
                clocks[source] = fields[1]
        elif fields[0] in ("written", "lifted") and len(fields) == 3 and fields[2] == "missing":
            passes.setdefault(fields[0], {})[fields[1]] = None
        elif fields[0] in ("written", "lifted") and len(fields) == 5:
            late = None if fields[3] == "-" else float(fields[3])
            early = None if fields[4] == "-" else float(fields[4])
            passes.setdefault(fields[0], {})[fields[1]] = (set(filter(None, fields[2].split(","))), late, early)
        else:
            unparsed.append(line.strip())
    return clocks, passes, complete, unparsed


def summary(values):
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{max(values):.1f}", f"{statistics.mean(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-dir", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--design", default="pbs_core")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a session")
    parser.add_argument("--modes", nargs="+", choices=("func", "shift"), default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # the shift mode holds scan_en and test_mode at 1, which OpenSTA cannot pass through the gates
    modes = {"func": (args.func_sdc, []), "shift": (args.shift_sdc, ["scan_en", "test_mode"])}
    modes = {mode: modes[mode] for mode in args.modes}

    kit = os.path.join(args.tech_dir, "kit.tcl")
    cells = read_liberty(kit_libraries(kit, "typical") + macro_libraries(kit))
    netlist = Netlist(*read_netlist(args.netlist), cells)
    sinks = find_sinks(netlist, cells)
    sinks_file = os.path.join(args.out, "sinks.tsv")
    with open(sinks_file, "w") as handle:
        for pin, kind, root in sinks:
            handle.write(f"{pin}\t{kind}\t{root}\n")

    misses = run_sessions(args, modes, sinks_file)

    lines = [f"netlist {os.path.abspath(args.netlist)}", f"parasitics {os.path.abspath(args.spef)}",
             "rising-edge arrivals in ps from the late analysis, with the SDC's derates",
             "min, max, mean and skew over register and macro clock pins; no skew limit is specified", ""]
    sources = set()
    header = (f"{'mode':<6} {'corner':<8} {'clock':<9} {'regs':>6} {'gates':>5} {'macros':>6} {'min':>7} {'max':>7} "
              f"{'mean':>7} {'skew':>6} {'macro min':>9} {'macro max':>9} {'macro-reg':>9} {'untimed':>7}")
    table = [header]
    notes = []
    for mode in modes:
        for corner in args.corners:
            tag = f"{mode}_{corner}"
            clocks, passes, complete, unparsed = read_arrivals(os.path.join(args.out, f"arrivals_{tag}.tsv"))
            sources.update(clocks)
            if not complete:
                misses.append(f"{tag}: arrivals incomplete")
            if unparsed:
                misses.append(f"{tag}: {len(unparsed)} unparsed lines, such as '{unparsed[0]}'")
            measured = passes.get("lifted" if modes[mode][1] else "written", {})
            if modes[mode][1]:
                written = passes.get("written", {})
                blind = sum(1 for value in written.values() if value is None or value[1] is None)
                notes.append(f"{tag}: with {' and '.join(modes[mode][1])} held at 1, {blind} of {len(written)} "
                             f"sinks get no rising edge; measured with their case analysis lifted")
            for clock_port in sorted(set(clocks)):
                clock = clocks[clock_port]
                group = [(pin, kind) for pin, kind, root in sinks if root == clock_port]
                untimed = []
                values = {kind: [] for kind in KINDS}
                for pin, kind in group:
                    value = measured.get(pin)
                    if value is None or value[1] is None or clock not in value[0] or "ideal" in value[0]:
                        untimed.append(pin)
                        continue
                    values[kind].append(value[1])
                if untimed:
                    misses.append(f"{tag} {clock}: {len(untimed)} sinks untimed, such as {untimed[0]}")
                tree = values["register"] + values["macro"]
                low, high, mean = summary(tree)
                skew = f"{max(tree) - min(tree):.1f}" if tree else "-"
                macro_low, macro_high, macro_mean = summary(values["macro"])
                offset = "-"
                if values["macro"] and values["register"]:
                    offset = f"{statistics.mean(values['macro']) - statistics.mean(values['register']):+.1f}"
                counts = {kind: sum(1 for _, k in group if k == kind) for kind in KINDS}
                table.append(f"{mode:<6} {corner:<8} {clock:<9} {counts['register']:>6} {counts['gate']:>5} "
                             f"{counts['macro']:>6} {low:>7} {high:>7} {mean:>7} {skew:>6} {macro_low:>9} "
                             f"{macro_high:>9} {offset:>9} {len(untimed):>7}")
    unclocked = [pin for pin, _, root in sinks if root not in sources]
    if unclocked:
        misses.append(f"{len(unclocked)} sinks reached from no clock port, such as {unclocked[0]}")
    lines += table + [""] + [f"note {note}" for note in notes] + [f"MISS {miss}" for miss in misses]
    lines.append(f"clock_skew: {len(sinks)} sinks, {len(misses)} misses")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "clock_skew.rpt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
