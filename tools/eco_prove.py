#!/usr/bin/env python3
"""Sorts the endpoints of an ECO's cone pair into changed and unchanged with eqcheck.

Each round compares the cones that are left. eqcheck lists some of the outputs that differ, with
a witness; these leave the pair and the next round compares the rest. The rounds end when the
rest is proved equal (exit 0), which is the proof that the ECO may leave those endpoints as built.
Any other exit, or a difference that names no output, fails.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def restricted(text, dropped):
    lines = []
    for line in text.splitlines():
        match = re.match(r"\s*(output|assign)\s+(e\d+)\b", line)
        if match and match.group(2) in dropped:
            continue
        if line.startswith("module eco_cones ("):
            ports = [port.strip() for port in line[len("module eco_cones ("):line.rindex(")")].split(",")]
            line = "module eco_cones (" + ", ".join(port for port in ports if port not in dropped) + ");"
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cones", required=True, help="folder of old.v, new.v and endpoints.tsv")
    parser.add_argument("--libs", required=True, help="file listing the Liberty files")
    parser.add_argument("--out", required=True, help="working folder (its real path is used)")
    parser.add_argument("--differ", required=True, help="endpoints that differ, one a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--rounds", type=int, default=40)
    args = parser.parse_args()

    names = dict(line.split("\t") for line in open(f"{args.cones}/endpoints.tsv").read().splitlines())
    old_text = open(f"{args.cones}/old.v").read()
    new_text = open(f"{args.cones}/new.v").read()
    libs = [line.strip() for line in open(args.libs) if line.strip()]
    shutil.rmtree(args.out, ignore_errors=True)
    folder = os.path.realpath(args.out)
    dropped = set()
    os.makedirs(folder)
    log = open(os.path.join(folder, "rounds.log"), "w")

    for round_number in range(1, args.rounds + 1):
        work = os.path.join(folder, f"round{round_number}")
        os.makedirs(f"{work}/in")
        open(f"{work}/in/old.v", "w").write(restricted(old_text, dropped))
        open(f"{work}/in/new.v", "w").write(restricted(new_text, dropped))
        command = ["eqcheck", "in/old.v", "in/new.v", "--top", "eco_cones", "--report", "report.json", "--log", "run.log",
                   "--threads", str(args.threads), "--wall", str(args.wall)]
        for lib in libs:
            command += ["--lib", lib]
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
        log.write(f"round {round_number}: {len(names) - len(dropped)} outputs, exit {result.returncode}\n{result.stdout}\n")
        if result.returncode == 0:
            break
        if result.returncode != 1:
            sys.exit(f"eco_prove: round {round_number} ended with exit {result.returncode} (see {work})")
        report = json.load(open(f"{work}/report.json"))
        found = {point["golden"] for point in report.get("diagnosis", {}).get("failing", [])}
        found |= {point["golden"] for point in report.get("comparison", {}).get("differences", [])}
        found = {name for name in found if name in names and name not in dropped}
        if not found:
            sys.exit(f"eco_prove: round {round_number} differs but names no output left (see {work})")
        dropped |= found
    else:
        sys.exit(f"eco_prove: no proof of the rest after {args.rounds} rounds")

    with open(args.differ, "w") as handle:
        for name in sorted(dropped, key=lambda name: int(name[1:])):
            handle.write(names[name] + "\n")
    print(f"eco_prove: {len(dropped)} of {len(names)} endpoints differ, the other {len(names) - len(dropped)} "
          f"proved equal in round {round_number}")


if __name__ == "__main__":
    main()
