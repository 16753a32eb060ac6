#!/usr/bin/env python3
"""Report the toggle coverage of the RTL from the simulator's merged coverage data."""

import argparse
import collections
import os
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
DIRECTIONS = (":0->1", ":1->0")
TOP_SIGNALS = 10


def fail(message):
    print(f"toggle_report: {message}")
    sys.exit(1)


def read_points(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    points = {}
    with open(path, errors="replace") as handle:
        lines = handle.read().split("\n")
    if lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path}: the last line has no end, so the file is cut short")
    if not lines or lines[0] != HEADER:
        fail(f"{path}: no header line '{HEADER}'")
    for number, line in enumerate(lines[1:], start=2):
        match = POINT.match(line)
        if not match:
            fail(f"{path}:{number}: not a coverage point: {line[:120]!r}")
        fields = {}
        for item in match.group(1).split("\x01")[1:]:
            key, separator, value = item.partition("\x02")
            if not separator:
                fail(f"{path}:{number}: field without a value: {item[:60]!r}")
            fields[key] = value
        for key in ("f", "l", "t", "page", "o"):
            if key not in fields:
                fail(f"{path}:{number}: no field '{key}'")
        if not fields["l"].isdigit():
            fail(f"{path}:{number}: line number {fields['l']!r}")
        if match.group(1) in points:
            fail(f"{path}:{number}: the point is listed twice")
        points[match.group(1)] = (fields, int(match.group(2)))
    if not points:
        fail(f"{path}: no coverage points")
    return points


def split_signal(name):
    if not name.endswith(DIRECTIONS):
        fail(f"toggle point without a direction: {name!r}")
    bit, direction = name[:-5], name[-4:]
    scope, dot, last = bit.rpartition(".")
    signal, bracket, index = last.partition("[")
    return scope + dot + signal, bracket + index, direction


def natural_order(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--merged", required=True, help="the merged coverage data")
    parser.add_argument("--runs", nargs="+", required=True, help="the coverage data of each run")
    parser.add_argument("--sources", default="rtl/", help="the folder of the measured sources")
    parser.add_argument("--report", required=True)
    parser.add_argument("--signals", required=True,
                        help="where every signal of each parameter set is listed with the bits that it missed")
    args = parser.parse_args()

    # The merge takes a cut-off or empty run file without an error, so every run's file is read
    # here as well. All runs come from one build and must hold the same points.
    merged = read_points(args.merged)
    for path in args.runs:
        count = len(read_points(path))
        if count != len(merged):
            fail(f"{path} holds {count} points, the merged data {len(merged)}")

    # points by module, measured sources only
    modules = collections.defaultdict(lambda: [0, 0])
    signals = collections.defaultdict(lambda: [0, []])
    left_out = collections.Counter()
    for key, (fields, count) in merged.items():
        if fields["t"] != "toggle":
            fail(f"a point of type '{fields['t']}' in {args.merged}, where only toggle points are built")
        if not fields["f"].startswith(args.sources):
            left_out[os.path.dirname(fields["f"])] += 1
            continue
        # Verilator names a parameter set of a module MODULE__PARAMETERS
        variant = fields["page"].split("/", 1)[-1]
        module = variant.split("__", 1)[0]
        modules[module][0] += 1
        modules[module][1] += count > 0
        signal, bit, direction = split_signal(fields["o"])
        entry = signals[(module, variant, fields["f"], int(fields["l"]), signal)]
        entry[0] += 1
        if count == 0:
            entry[1].append((bit, direction))
    if not modules:
        fail(f"no toggle point in {args.sources}")

    total = sum(points for points, _ in modules.values())
    toggled = sum(hits for _, hits in modules.values())
    lines = [
        f"toggle coverage of {args.sources} over {len(args.runs)} bench runs",
        f"points {total}, toggled {toggled}, {100.0 * toggled / total:.2f}%",
        "points outside it, left out: "
        + (", ".join(f"{count} in {folder}/" for folder, count in sorted(left_out.items())) or "none"),
        "",
        f"{'module':<24} {'points':>7} {'toggled':>7} {'percent':>7}",
    ]
    for module, (points, hits) in sorted(modules.items(), key=lambda item: (item[1][1] / item[1][0], item[0])):
        lines.append(f"{module:<24} {points:>7} {hits:>7} {100.0 * hits / points:>7.2f}")
    by_signal = collections.defaultdict(lambda: [0, 0])
    for (module, _, _, _, signal), (points, missed) in signals.items():
        by_signal[(module, signal)][0] += points
        by_signal[(module, signal)][1] += len(missed)
    lines += ["", "signals with the most missed points, all parameter sets together",
              f"{'module':<24} {'signal':<24} {'missed':>7} {'points':>7}"]
    for (module, signal), (points, missed) in sorted(by_signal.items(), key=lambda item: -item[1][1])[:TOP_SIGNALS]:
        lines.append(f"{module:<24} {signal:<24} {missed:>7} {points:>7}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # A bit that missed both directions is listed bare, one that missed a single direction with
    # the direction it missed.
    with open(args.signals, "w") as handle:
        for (module, variant, path, line, signal), (points, missed) in sorted(signals.items()):
            directions = collections.defaultdict(list)
            for bit, direction in missed:
                directions[bit].append(direction)
            bits = []
            for bit in sorted(directions, key=natural_order):
                if len(directions[bit]) == 2:
                    bits.append(bit or "0->1,1->0")
                else:
                    bits.append(f"{bit}:{directions[bit][0]}" if bit else directions[bit][0])
            handle.write(f"{variant} {path}:{line} {signal} {points - len(missed)} of {points}"
                         + (f", missed {' '.join(bits)}" if bits else "") + "\n")

    print("\n".join(lines))


if __name__ == "__main__":
    main()
