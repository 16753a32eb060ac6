#!/usr/bin/env python3
"""Hold each layout stage's setup slack, less its margin, to the extracted slack of the same endpoints."""

import argparse
import csv
import os
import re
import statistics
import sys

STAGES = ["place", "cts", "grt", "drt"]
ENDPOINTS = 200
GAP_TOLERANCE_PS = 20.0


def read_margins(path):
    if not os.path.exists(path):
        print(f"MISS  no {path}")
        sys.exit(1)
    margins = {}
    for stage, value in re.findall(r"^\s*set\s+setup_margin\((\w+)\)\s+(\S+)", open(path).read(), re.M):
        margins[stage] = float(value)
    return margins


def read_slacks(path):
    if not os.path.exists(path):
        print(f"MISS  no {path}")
        sys.exit(1)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"endpoint", "slack_ps"}:
        sys.exit(f"check_margins: {path} has no endpoint and slack_ps columns")
    return {row["endpoint"]: float(row["slack_ps"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the stage reports with the endpoint tables")
    parser.add_argument("--margins", required=True, help="the flow's stage settings")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    final = read_slacks(os.path.join(args.reports, "final_endpoints.tsv"))

    misses = 0
    print(f"{'':6}{'stage':6}{'endpoints':>10}{'margin':>8}{'stage less extracted':>22}"
          f"{'mean gap':>10}{'spread':>8}{'range':>18}")
    for stage in STAGES:
        path = os.path.join(args.reports, f"{stage}_endpoints.tsv")
        if stage not in margins:
            print(f"MISS  {stage:6}no margin in {args.margins}")
            misses += 1
            continue
        slacks = read_slacks(path)
        found = [endpoint for endpoint in slacks if endpoint in final]
        lost = len(slacks) - len(found)
        if len(found) < 2:
            print(f"MISS  {stage:6}{len(found)} of {len(slacks)} endpoints timed after extraction")
            misses += 1
            continue
        optimism = [slacks[endpoint] - final[endpoint] for endpoint in found]
        gaps = [value - margins[stage] for value in optimism]
        mean = statistics.mean(gaps)
        passed = abs(mean) <= GAP_TOLERANCE_PS and lost == 0 and len(slacks) == ENDPOINTS
        misses += not passed
        print(f"{'pass' if passed else 'MISS':6}{stage:6}{len(found):>10}{margins[stage]:>8.1f}"
              f"{statistics.mean(optimism):>+22.1f}{mean:>+10.1f}{statistics.stdev(gaps):>8.1f}"
              f"{min(gaps):>+9.1f} {max(gaps):>+8.1f}"
              + (f"  ({lost} endpoints not timed after extraction)" if lost else "")
              + (f"  ({len(slacks)} endpoints, {ENDPOINTS} expected)" if len(slacks) != ENDPOINTS else ""))
    print(f"stage slack less margin against extracted slack, ps; a stage passes within "
          f"{GAP_TOLERANCE_PS:.0f} ps on average over its {ENDPOINTS} worst endpoints")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
