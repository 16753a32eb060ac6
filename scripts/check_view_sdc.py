#!/usr/bin/env python3
"""The hand-off constraints read alone: each mode's view SDC of each corner in a plain timer session on the final
netlist at that corner, with the same worst slacks by port group as the block's own SDC."""

import argparse
import os
import re
import subprocess
import sys
import time

HELPER_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built")


def kit_list(kit_file, name):
    for line in open(kit_file):
        if line.startswith(f"set {name} {{"):
            return line[len(f"set {name} {{"):].strip().rstrip("}").split()
    sys.exit(f"check_view_sdc: no {name} in {kit_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"],
                        help="one view SDC and one plain session each")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps between the slacks of the two SDCs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--constraints", default="constraints", help="folder of the block's own SDCs")
    parser.add_argument("--groups", nargs="+", default=["in_", "out_", "key_", "apb_", "scan_"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_sdc.tcl")
    misses = []

    pending = []
    for mode in args.modes:
        for corner in args.corners:
            sdc = os.path.join(args.views, f"{args.design}_{mode}_{corner}.sdc")
            if not os.path.exists(sdc):
                misses.append(f"{mode} {corner}: {sdc} missing")
                continue
            text = open(sdc).read()
            for word in HELPER_WORDS:
                if re.search(rf"\b{word}\b", text):
                    misses.append(f"{mode} {corner}: the view SDC still uses '{word}'")
            if "-reference_pin" not in text:
                misses.append(f"{mode} {corner}: no port budget has a reference pin")
            pending.append((mode, corner, "view", sdc))
            pending.append((mode, corner, "block", os.path.join(args.constraints, f"{args.design}_{mode}.sdc")))

    # each mode and corner read twice, from the view SDC and from the block's own, at most args.jobs at a time
    running = []
    finished = []
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner, kind, sdc = pending.pop(0)
            tag = f"{kind}_{mode}_{corner}"
            libs = kit_list(args.kit, f"libs_{corner}") + kit_list(args.kit, "macro_libs")
            env = dict(os.environ, LIBS=" ".join(libs), NETLIST=args.netlist, SPEF=args.spef, DESIGN=args.design,
                       SDC=sdc, GROUPS=" ".join(args.groups), REPORT=os.path.join(args.out, f"{tag}.tsv"))
            log = open(os.path.join(args.out, f"{tag}.log"), "w")
            command = args.sta.split() + ["-no_splash", "-threads", "1", "-exit", script]
            running.append((mode, corner, kind, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT),
                            log, time.time()))
        time.sleep(2)
        for entry in list(running):
            mode, corner, kind, process, log, start = entry
            if process.poll() is None and time.time() - start < args.timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                misses.append(f"{mode} {corner}: the {kind} session ran past {args.timeout:.0f} s")
            running.remove(entry)
            log.close()
            print(f"check_view_sdc: {kind} {mode} {corner} done in {time.time() - start:.0f} s", flush=True)
            finished.append((mode, corner, kind, process.returncode, log.name))

    reports = {}
    for mode, corner, kind, status, log in finished:
        lines = open(log).read().splitlines()
        if status != 0:
            misses.append(f"{mode} {corner}: the {kind} session exited with {status}")
        if "constraints: read" not in lines:
            misses.append(f"{mode} {corner}: the {kind} session did not finish reading its SDC")
        if kind == "view":
            for line in lines:
                if re.match(r"^\s*\[?(warning|error)", line, re.I):
                    misses.append(f"{mode} {corner}: {line.strip()}")
        path = log[:-len(".log")] + ".tsv"
        rows = {}
        for line in open(path).read().splitlines() if os.path.exists(path) else []:
            words = line.split("\t")
            if len(words) != 4:
                misses.append(f"{mode} {corner}: unread line in {path}: {line}")
                continue
            rows[tuple(words[:3])] = words[3]
        if not rows:
            misses.append(f"{mode} {corner}: no slack in {path}")
        reports[(mode, corner, kind)] = rows

    print("\nworst slack in ps, view SDC against the block's own")
    print(f"{'mode':6} {'corner':7} {'ports':7} {'direction':9} {'check':5} {'view':>10} {'block':>10}")
    for mode in args.modes:
        for corner in args.corners:
            view = reports.get((mode, corner, "view"), {})
            block = reports.get((mode, corner, "block"), {})
            for key in sorted(set(view) | set(block)):
                first, second = view.get(key, "missing"), block.get(key, "missing")
                print(f"{mode:6} {corner:7} {key[0]:7} {key[1]:9} {key[2]:5} {first:>10} {second:>10}")
                if first == second:
                    continue
                try:
                    if abs(float(first) - float(second)) <= args.tolerance:
                        continue
                except ValueError:
                    pass
                misses.append(f"{mode} {corner} {' '.join(key)}: {first} from the view SDC, {second} from the block's")

    for miss in misses:
        print(f"MISS  {miss}")
    print(f"check_view_sdc: {len(args.modes)} modes, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
