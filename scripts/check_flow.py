#!/usr/bin/env python3
"""Gate on the final layout: constraints, macros, supplies, routes, SLVT share, router violations and slack."""

import argparse
import filecmp
import os
import re
import sys

STAGE_LOGS = ["floorplan", "scan_swap", "global_place", "scan_stitch", "detail_place", "clock_tree", "global_route",
              "detail_route", "eco", "final"]
CORNERS = ["slow", "fast"]
SLACKS = [f"{check}_wns_{corner}_ps" for corner in CORNERS for check in ("setup", "hold")]
SESSION_KEYS = {"mode", "unconstrained_endpoints", "placement", "core", "macro", "supply_pins", "supply_unconnected",
                "signal_nets", "unrouted_nets", "cells", "slvt_cells", "example", "end"} | set(SLACKS)
SLVT_LIMIT_PCT = 25
DROPPED = "2 (the second dropped)"


class Unreadable(Exception):
    pass


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.misses = 0
        self.listed = 0

    def check(self, name, passed, detail, key=None):
        if passed:
            state = "pass"
        elif key in self.pending:
            state = "listed"
            self.listed += 1
            detail += f" (signoff/pending {key}: {self.pending[key]})"
        else:
            state = "MISS"
            self.misses += 1
        print(f"{state:6s} {name}: {detail}")


def read_pending(path):
    pending = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise Unreadable(f"{path} line {number}: no reason after the key")
        pending[parts[0]] = parts[1].strip()
    return pending


def read_summary(path, required):
    figures = {}
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?|drt)", line.strip())
        if line.strip() == f"eco_rounds {DROPPED}":
            figures["eco_rounds"] = DROPPED
        elif match:
            figures[match.group(1)] = match.group(2)
        else:
            raise Unreadable(f"{path} line {number}: {line.strip()!r}")
    missing = [key for key in required if key not in figures]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    return figures


def count_router_violations(path):
    """Violations in the router's report of its last run; every line must be of a known form."""
    count = 0
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            count += 1
        elif not re.match(r"(srcs:|bbox = |comment:)", text):
            raise Unreadable(f"{path} line {number}: {text!r}")
    return count


def read_session(path):
    """The 'name value' lines that scripts/check_flow.tcl writes, up to its closing 'end'."""
    session = {"macro": [], "example": []}
    ended = False
    for number, line in enumerate(open(path), 1):
        name, _, value = line.rstrip("\n").partition(" ")
        if name not in SESSION_KEYS or ended or (not value and name != "end"):
            raise Unreadable(f"{path} line {number}: {line.strip()!r}")
        if name == "end":
            ended = True
        elif name in ("macro", "example"):
            session[name].append(value)
        else:
            session[name] = value
    if not ended:
        raise Unreadable(f"{path} ends before its last line; the session stopped early")
    return session


def number(session, key, path):
    try:
        return float(session[key])
    except (KeyError, ValueError):
        raise Unreadable(f"{path} has no figure {key}")


def examples(session, kind):
    found = [value.split(" ", 1)[1] for value in session["example"] if value.startswith(kind + " ")]
    return f": {', '.join(found)}" if found else ""


def check_logs(gate, paths, messages):
    """Constraints that match nothing, as the timer says when it reads the SDC."""
    pattern = re.compile(r"\b(" + "|".join(re.escape(message) for message in messages) + r")\b")
    hits = []
    for path in paths:
        for line in open(path, errors="replace"):
            if pattern.search(line):
                hits.append(f"{os.path.basename(path)}: {line.strip()}")
    gate.check("constraints", not hits,
               f"{len(paths)} logs, {len(hits)} lines on a constraint that matches nothing"
               + (": " + "; ".join(hits[:10]) if hits else ""))


def check_slack(gate, label, figures, key):
    negative = [f"{name} {figures[name]:+.1f}" for name in SLACKS if figures[name] < 0]
    gate.check(f"slack, {label}", not negative,
               ", ".join(f"{name} {figures[name]:+.1f}" for name in SLACKS if figures[name] >= 0) if not negative
               else "negative " + ", ".join(negative), key)


def check_router_report(gate, reports, violations):
    """Where the ECO stage took its second round back, the report that the gate reads must be the first round's."""
    rounds = read_summary(os.path.join(reports, "eco_summary.rpt"), []).get("eco_rounds")
    first = os.path.join(reports, "eco_round1_drc.rpt")
    if rounds == DROPPED:
        if not os.path.exists(first):
            raise Unreadable(f"eco_summary.rpt says that the second round was dropped, and {first} is missing")
        same = filecmp.cmp(os.path.join(reports, "eco_drc.rpt"), first, shallow=False)
        gate.check("router report", same,
                   f"eco_rounds {rounds}, eco_drc.rpt " + ("equals" if same else "differs from")
                   + f" eco_round1_drc.rpt, the kept round's ({count_router_violations(first)} violations in round 1,"
                   + f" {violations} in eco_drc.rpt)")
    elif rounds is None and os.path.exists(first):
        raise Unreadable("eco_summary.rpt has no eco_rounds, though eco_round1_drc.rpt shows a second round")
    else:
        gate.check("router report", True,
                   f"eco_rounds {rounds}, eco_drc.rpt is the last round's" if rounds
                   else "no eco_rounds, eco_drc.rpt is the last route's")


def check_slvt(gate, session, path, key):
    cells = int(number(session, "cells", path))
    slvt = int(number(session, "slvt_cells", path))
    if cells <= 0:
        raise Unreadable(f"{path} counts no standard cells")
    allowed = cells * SLVT_LIMIT_PCT // 100
    gate.check("SLVT share", slvt <= allowed,
               f"{slvt:,} of {cells:,} cells SLVT ({100.0 * slvt / cells:.2f}%), at most {allowed:,} ({SLVT_LIMIT_PCT}%)",
               key)


def check_macros(gate, session, path):
    core = [float(value) for value in session["core"].split()]
    wrong = []
    boxes = []
    for line in session["macro"]:
        fields = line.split()
        if len(fields) != 8:
            raise Unreadable(f"{path}: macro line {line!r}")
        name, status, orient, allowed = fields[:4]
        box = [float(value) for value in fields[4:]]
        if status not in ("FIRM", "LOCKED"):
            wrong.append(f"{name} {status}")
        if orient not in allowed.split(","):
            wrong.append(f"{name} {orient} not among {allowed}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            wrong.append(f"{name} outside the core")
        boxes.append((name, box))
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                wrong.append(f"{name} overlaps {other}")
    gate.check("macros", boxes and not wrong,
               f"{len(boxes)} macros fixed, in legal orientations, inside the core and apart" if not wrong
               else f"{len(wrong)} faults: " + "; ".join(wrong[:10]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage-dir", required=True, help="the flow's folder of the block")
    parser.add_argument("--design", required=True)
    parser.add_argument("--session", nargs="+", required=True, help="reports of check_flow.tcl, func first")
    parser.add_argument("--logs", nargs="+", default=STAGE_LOGS, help="the stages whose logs are read (default: every stage)")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--unmatched", nargs="+", required=True,
                        help="message codes of the timer for a constraint that matches nothing")
    args = parser.parse_args()

    reports = os.path.join(args.stage_dir, "reports")
    try:
        gate = Gate(read_pending(args.pending))
        summary = read_summary(os.path.join(reports, "final_summary.rpt"), SLACKS + ["router_violations"])
        violations = count_router_violations(os.path.join(reports, "eco_drc.rpt"))
        sessions = [(path, read_session(path)) for path in args.session]
        logs = [os.path.join(args.stage_dir, f"{stage}.log") for stage in args.logs]
        logs += [os.path.splitext(path)[0] + ".log" for path in args.session]
        for path in logs:
            open(path).close()

        slack_key = f"{args.design}:slack"
        routing_key = f"{args.design}:routing"
        slvt_key = "slvt_share"

        check_logs(gate, logs, args.unmatched)

        for path, session in sessions:
            mode = session.get("mode", "?")
            count = int(number(session, "unconstrained_endpoints", path))
            gate.check(f"endpoints, {mode}", count == 0,
                       f"{count} unconstrained" + examples(session, "unconstrained"))

        func_path, func = sessions[0]
        if func.get("mode") != "func":
            raise Unreadable(f"{func_path} is not of mode func")
        gate.check("placement", func.get("placement") == "legal",
                   f"check_placement: {func.get('placement', 'not run')}" + examples(func, "placement"))
        check_macros(gate, func, func_path)

        pins = int(number(func, "supply_pins", func_path))
        unconnected = int(number(func, "supply_unconnected", func_path))
        gate.check("supplies", pins > 0 and unconnected == 0,
                   f"{unconnected} of {pins} supply pins not on VDD or VSS" + examples(func, "supply"))

        nets = int(number(func, "signal_nets", func_path))
        unrouted = int(number(func, "unrouted_nets", func_path))
        gate.check("routes", nets > 0 and unrouted == 0,
                   f"{unrouted} of {nets} signal nets without wires" + examples(func, "unrouted"))

        check_slvt(gate, func, func_path, slvt_key)

        check_router_report(gate, reports, violations)
        stated = int(float(summary["router_violations"]))
        gate.check("router violations", violations == 0 and stated == 0,
                   f"{violations} in eco_drc.rpt, {stated} in final_summary.rpt", routing_key)

        check_slack(gate, "final stage (func)", {name: float(summary[name]) for name in SLACKS}, slack_key)
        for path, session in sessions:
            check_slack(gate, f"extracted, {session['mode']}", {name: number(session, name, path) for name in SLACKS},
                        slack_key)
    except (OSError, Unreadable, ValueError) as error:
        print(f"MISS   unreadable: {error}")
        print("check_flow: FAIL")
        sys.exit(1)

    print(f"check_flow: {gate.misses} misses, {gate.listed} listed in signoff/pending")
    print("check_flow: " + ("FAIL" if gate.misses else "PASS"))
    sys.exit(1 if gate.misses else 0)


if __name__ == "__main__":
    main()
