#!/usr/bin/env python3
"""Hold a placed pbs_core and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from layout_read import read_def, read_lef  # noqa: E402

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
ROW_HEIGHT = 0.27
HALO = 1.9
PIN_ROOM = 7.0
GRID = 0.001
SCAN_CHAINS = 16
SCAN_EXCLUDED = ("*reset_sync*",)

PIN_SIDES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"key_", "north"),
    (r"apb_|scan_|test_mode$|core_clk$|core_rst_n$", "south"),
]

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def side_of(dx, dy):
    if abs(dx) > abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'MISS'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def macro_boxes(design, lef):
    boxes = {}
    for name, (cell, location) in design.components.items():
        master = lef.get(cell)
        if master is None or not master.cell_class.startswith("BLOCK") or location is None:
            continue
        x, y, orient = location
        turned = orient in ("W", "E", "FW", "FE")
        width, height = (master.height, master.width) if turned else (master.width, master.height)
        boxes[name] = (master, orient, [x, y, x + width, y + height])
    return boxes


def core_box(design):
    return [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + ROW_HEIGHT]


def check_outline(report, design, floorplan, lef):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = width / height
    report.check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and width > height,
                 f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1 east-west (target {ASPECT}:1)")
    core = core_box(floorplan)
    area = 0.0
    for cell, _ in floorplan.components.values():
        master = lef.get(cell)
        if master is not None and not master.cell_class.startswith(("CORE WELLTAP", "ENDCAP")):
            area += master.width * master.height
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.2f}% of the core at the floorplan, macros included (target {UTILIZATION_PCT}%)")


def check_macros(report, design, boxes, core):
    rows_in_halo = 0
    for master, orient, box in boxes.values():
        grown = [box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO]
        for row in design.rows:
            if overlap([row[0], row[1], row[2], row[1] + ROW_HEIGHT], grown):
                rows_in_halo += 1
    report.check("halos", rows_in_halo == 0, f"{rows_in_halo} row pieces within {HALO} um of a macro")

    soft = [b["rect"] for b in design.blockages if b["kind"] == "PLACEMENT" and b["soft"]]
    facing_out = []
    blocked = []
    no_keep_out = []
    for name, (master, orient, box) in boxes.items():
        centre_x, centre_y = master.signal_pin_centre()
        side = side_of(*ORIENT[orient](centre_x - master.width / 2, centre_y - master.height / 2))
        front = {
            "east": [box[2], box[1], box[2] + PIN_ROOM, box[3]],
            "west": [box[0] - PIN_ROOM, box[1], box[0], box[3]],
            "north": [box[0], box[3], box[2], box[3] + PIN_ROOM],
            "south": [box[0], box[1] - PIN_ROOM, box[2], box[1]],
        }[side]
        if (front[0] < core[0] - GRID or front[1] < core[1] - GRID
                or front[2] > core[2] + GRID or front[3] > core[3] + GRID):
            facing_out.append(f"{name} ({side})")
        elif any(overlap(front, other[2]) for other_name, other in boxes.items() if other_name != name):
            blocked.append(f"{name} ({side})")
        if not any(overlap(front, rect) for rect in soft):
            no_keep_out.append(name)
    report.check("macro orientation", not facing_out,
                 f"{len(boxes) - len(facing_out)} of {len(boxes)} macros face the core with their pins"
                 + (f"; toward the edge: {', '.join(facing_out[:4])}" if facing_out else ""))
    report.check("pin channels", not blocked,
                 f"{PIN_ROOM} um free of macros in front of every pin edge"
                 + (f"; blocked: {', '.join(blocked[:4])}" if blocked else ""))
    report.check("keep-outs", not no_keep_out,
                 f"soft placement blockage in front of {len(boxes) - len(no_keep_out)} of {len(boxes)} macros")


def check_pins(report, design):
    x0, y0, x1, y1 = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["location"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["location"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        expected = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if expected != side:
            wrong.append(f"{name} on {side}, wants {expected}")
    placed = sum(1 for pin in design.pins.values() if pin["location"] is not None) - 2
    report.check("pin sides", not wrong, f"{placed - len(wrong)} of {placed} pins on their edge"
                 + (f"; {'; '.join(wrong[:4])}" if wrong else ""))


def check_layers(report, design, tech):
    signal = tech["signal_layers"]
    report.check("signal layers", signal == [f"M{index}" for index in range(1, 8)],
                 f"signal routing on {signal[0]} to {signal[-1]}, {' and '.join(tech['power_layers'])} for power")
    reserved = tech["reserved_tracks"]
    pitch = reserved["pitch"]
    tracks = [t for t in design.tracks if t["axis"] == "X" and reserved["layer"] in t["layers"]]
    positions = set()
    for track in tracks:
        positions.update(round(track["start"] + index * track["step"], 4) for index in range(track["count"]))
    width = design.die[2] - design.die[0]
    full = int(width / pitch)
    phases = {round((position - reserved["kept_offsets"][0]) / pitch) % 3 for position in positions}
    kept = len(positions)
    report.check("M7 reserved tracks", phases == {0, 1} and abs(kept - 2 * full / 3) <= 2,
                 f"{kept} of {full} M7 tracks kept for the block, every third left to the top level")


def enable_source(design, pin_nets, drivers, net):
    """The port that drives a net through buffers and an even number of inverters, or None."""
    inverted = False
    for _ in range(64):
        inst, pin = drivers.get(net, (None, None))
        if inst == "PIN":
            return None if inverted else pin
        cell = design.components.get(inst, (None,))[0]
        if cell is None or not re.match(r"(BUFx|HB\d|INVx|CKINVDCx)", cell):
            return None
        inverted ^= cell.startswith(("INV", "CKINV"))
        net = pin_nets.get((inst, "A"))
    return None


def check_scan(report, design, lef):
    pin_nets = {}
    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
                continue
            master = lef.get(design.components.get(inst, ("",))[0])
            if master is not None and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    plain = []
    scan = []
    for name, (cell, _) in design.components.items():
        if re.match(r"(DFF|SDF)", cell):
            if any(re.fullmatch(p.replace("*", ".*"), name) for p in SCAN_EXCLUDED):
                continue
            (scan if cell.startswith("SDFH") else plain).append(name)
    unenabled = [name for name in scan
                 if enable_source(design, pin_nets, drivers, pin_nets.get((name, "SE"))) != "scan_en"]
    report.check("scan flops", not plain and not unenabled,
                 f"{len(scan)} scan flops with SE from scan_en, {len(plain)} plain flops outside the synchronizers"
                 + (f"; SE not from scan_en: {len(unenabled)}" if unenabled else ""))
    chained = {inst for pins in design.nets.values() for inst, pin in pins if pin == "SI"}
    if not chained:
        print(f"note  scan chains: not stitched yet ({SCAN_CHAINS} chains follow global placement)")
        return
    heads = [name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)
             and any(pin == "SI" for _, pin in design.nets.get(design.pins[name]["net"], []))]
    report.check("scan chains", len(heads) == SCAN_CHAINS and len(chained) == len(scan),
                 f"{len(heads)} chains from scan_in, {len(chained)} of {len(scan)} flops stitched")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--floorplan", required=True, help="layout at the floorplan, before the scan swap")
    parser.add_argument("--tech", required=True, help="tech.json of the technology set-up")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    tech = json.load(open(args.tech))
    lef = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    design = read_def(args.def_file)
    boxes = macro_boxes(design, lef)
    core = core_box(design)

    report = Report()
    check_outline(report, design, read_def(args.floorplan), lef)
    check_macros(report, design, boxes, core)
    check_pins(report, design)
    check_layers(report, design, tech)
    check_scan(report, design, lef)
    print(f"check_floorplan: {report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
