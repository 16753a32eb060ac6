#!/usr/bin/env python3
"""Report the block's power, power density, IR drop and hold buffers from a sign-off run."""

import argparse
import json
import re
import sys

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "macro_power_mw")
IR_FIGURES = ("ir_drop_pct", "ir_drop_mv")
HOLD_FIGURE = "hold_slack_func_FF_ns"
HOLD_BUFFER = re.compile(r"^hold\d+$")


def read_def(path):
    units = None
    die = None
    buffers = 0
    masters = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                if HOLD_BUFFER.match(fields[1]):
                    buffers += 1
                    masters[fields[2]] = masters.get(fields[2], 0) + 1
    if units is None or die is None:
        sys.exit(f"MISS  {path}: no UNITS or DIEAREA")
    area_mm2 = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2 / 1e6
    return area_mm2, buffers, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in POWER_FIGURES + IR_FIGURES + (HOLD_FIGURE,)
               if not isinstance(figures.get(name), (int, float))]
    if missing:
        print(f"MISS  sign-off figures not in {args.report}: {', '.join(missing)}")
        sys.exit(1)

    area_mm2, buffers, masters = read_def(args.def_path)
    power_w = figures["power_mw"] / 1000.0
    print(f"note  run {report.get('name')}, verdict {report.get('verdict')}")
    for name in POWER_FIGURES:
        print(f"note  {name} {figures[name]:.1f}")
    print(f"note  die {area_mm2:.4f} mm2, power density {power_w / area_mm2:.2f} W/mm2")
    print(f"note  IR drop {figures['ir_drop_pct']:.2f}% ({figures['ir_drop_mv']:.1f} mV)")
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
    print(f"note  hold buffers {buffers} ({kinds})")
    hold_ps = figures[HOLD_FIGURE] * 1000.0
    passed = hold_ps >= 0.0
    print(f"{'pass' if passed else 'MISS'}  hold slack at FF in func {hold_ps:+.1f} ps")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
