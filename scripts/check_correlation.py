#!/usr/bin/env python3
"""Hold the global-route delay of the worst paths against the same paths on extracted wires."""

import argparse
import csv
import statistics
import sys

DELAY_TOLERANCE_PCT = 5.0


def read_paths(path):
    with open(path) as handle:
        return {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimated", required=True, help="paths of the global-route stage")
    parser.add_argument("--extracted", required=True, help="the same endpoints after extraction")
    args = parser.parse_args()

    estimated = read_paths(args.estimated)
    extracted = read_paths(args.extracted)
    missing = [endpoint for endpoint in estimated if endpoint not in extracted]
    errors = []
    slack_gaps = []
    for endpoint, row in estimated.items():
        if endpoint not in extracted:
            continue
        final = extracted[endpoint]
        delay = float(final["delay_ps"])
        errors.append((100.0 * (float(row["delay_ps"]) - delay) / delay, endpoint))
        slack_gaps.append(float(row["slack_ps"]) - float(final["slack_ps"]))
    if not errors:
        print("MISS  delay correlation: no endpoint in both files")
        sys.exit(1)

    outside = [(error, endpoint) for error, endpoint in errors if abs(error) > DELAY_TOLERANCE_PCT]
    values = [error for error, _ in errors]
    passed = not outside and not missing
    print(f"{'pass' if passed else 'MISS'}  delay correlation: {len(errors)} paths, global route "
          f"{statistics.mean(values):+.1f}% on average ({min(values):+.1f}% to {max(values):+.1f}%), "
          f"{len(outside)} beyond {DELAY_TOLERANCE_PCT}%" + (f", {len(missing)} not found" if missing else ""))
    for error, endpoint in sorted(outside, key=lambda item: -abs(item[0]))[:5]:
        print(f"      {error:+6.1f}%  {endpoint}")
    print(f"note  slack at global route less extracted slack: {statistics.mean(slack_gaps):+.1f} ps on average")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
