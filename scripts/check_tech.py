#!/usr/bin/env python3
"""Hold the technology set-up and the netlists built on it to the rules of the requirements."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from layout_read import read_def, read_lef, read_netlist  # noqa: E402

TOP_SIGNAL_LAYER = 7
RESERVED_EVERY = 3
M7_WIDTH_UM = 0.032  # the kit's minimum M7 width and spacing
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'MISS'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def check_layers(report, tech, tracks_tcl, kit_tcl, design, def_path):
    signal = tech["signal_layers"]
    too_high = [layer for layer in signal if int(layer[1:]) > TOP_SIGNAL_LAYER]
    kit = open(kit_tcl).read()
    routing = re.findall(r"set (signal|clock)_routing (M\d+)-(M\d+)", kit)
    too_high += [f"{kind} routing up to {top}" for kind, _, top in routing if int(top[1:]) > TOP_SIGNAL_LAYER]
    report.check("signal layers", not too_high and len(routing) == 2,
                 f"signals on {signal[0]} to {signal[-1]}; router " +
                 ", ".join(f"{kind} {low}-{top}" for kind, low, top in routing)
                 + (f"; above M{TOP_SIGNAL_LAYER}: {', '.join(too_high)}" if too_high else ""))

    reserved = tech["reserved_tracks"]
    offsets = sorted(float(value) for value in re.findall(
        rf"make_tracks {reserved['layer']} -x_offset (\S+) -x_pitch {reserved['step']:.3f}", open(tracks_tcl).read()))
    pitch = reserved["pitch"]
    phases = sorted(round((offset - offsets[0]) / pitch) for offset in offsets) if offsets else []
    report.check("M7 set-up", len(offsets) == RESERVED_EVERY - 1 and phases == [0, 1],
                 f"{len(offsets)} track patterns of step {reserved['step']} um, one track in "
                 f"{RESERVED_EVERY} left out (offset {reserved['reserved_offset']} um)")

    if design is None:
        return
    positions = set()
    for track in design.tracks:
        if track["axis"] == "X" and reserved["layer"] in track["layers"]:
            positions.update(round(track["start"] + index * track["step"], 4) for index in range(track["count"]))
    reserved_taken = [p for p in positions
                      if round((p - reserved["reserved_offset"]) / pitch) % RESERVED_EVERY == 0]
    full = int((design.die[2] - design.die[0]) / pitch)
    report.check("M7 in the layout", not reserved_taken and abs(len(positions) - 2 * full / 3) <= 2,
                 f"{len(positions)} of {full} M7 tracks, {len(reserved_taken)} on the top level's share")

    signal, covered, straps = reserved_track_use(def_path, reserved, design.units)
    report.check("M7 top-level tracks", signal == 0,
                 f"{signal} signal wires and vias on the top level's M7 tracks")
    report.check("M7 supply straps", straps[1] == 0,
                 f"{straps[0]} supply straps on M7, {straps[1]} within a wire and a spacing of the top level's tracks")
    if covered:
        print(f"note  M7 top-level tracks: the supply via stacks reach {covered} of the {full // RESERVED_EVERY}"
              f" tracks of the top level")

    high_nets = [name for name, layers in design.net_layers.items()
                 if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers if re.fullmatch(r"M\d+", layer))]
    routed = sum(1 for layers in design.net_layers.values() if layers)
    report.check("signal wires", not high_nets,
                 f"{routed} routed signal nets, {len(high_nets)} with wires above M{TOP_SIGNAL_LAYER}"
                 + ("" if routed else " (not routed yet)"))


def reserved_track_use(def_path, reserved, units):
    """Signal wires and vias on the reserved M7 tracks, and supply vias that cover one."""
    layer = reserved["layer"]
    below = f"M{int(layer[1:]) - 1}"
    step = round(reserved["step"] * units)
    offset = round(reserved["reserved_offset"] * units)
    with open(def_path) as handle:
        text = handle.read()
    signal = 0
    if "\nNETS" in text:
        nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
        points = re.findall(rf"(?:ROUTED|NEW) {layer} \( (\d+) \d+ \)", nets)
        points += re.findall(rf"(?:ROUTED|NEW) {below} \( (\d+) \d+ \) VIA{below[1:]}{layer[1:]}", nets)
        signal = sum(1 for x in points if (int(x) - offset) % step == 0)
    covered = set()
    straps = [0, 0]
    if "\nSPECIALNETS" in text:
        special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
        # vertical straps: a top-level wire of minimum width on a reserved track needs the
        # minimum spacing from the strap's edge
        wire = round(M7_WIDTH_UM * units)
        for width, x1, x2 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) -?\d+ \) \( (\S+) -?\d+ \)", special):
            if x2 not in ("*", x1):
                continue
            straps[0] += 1
            reach = int(width) // 2 + wire // 2 + wire
            nearest = offset + step * round((int(x1) - offset) / step)
            if abs(int(x1) - nearest) < reach:
                straps[1] += 1
        shapes = re.findall(rf"{below} \S+ \+ SHAPE \S+ \( (\d+) \d+ \) via{below[1:]}_{layer[1:]}_(\d+)_", special)
        for x, width in shapes:
            low = int(x) - int(width) // 2
            high = int(x) + int(width) // 2
            first = -(-(low - offset) // step)
            covered.update(offset + step * k for k in range(first, (high - offset) // step + 1))
    return signal, len(covered), straps


def check_dont_use(report, label, cells, barred):
    found = {}
    for cell in cells:
        if cell in barred:
            found[cell] = found.get(cell, 0) + 1
    report.check(f"dont-use in {label}", not found,
                 f"{len(cells)} instances, {sum(found.values())} of barred cells"
                 + (f": {', '.join(f'{c} x{n}' for c, n in sorted(found.items())[:5])}" if found else ""))


def clock_network(instances, nets, lef, clock_cells, clock_ports, port_nets):
    """Walks each clock from its port; returns the cells that pass the clock and the misplaced sinks."""
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    passing = set()
    wrong = []
    frontier = [port_nets[port] for port in clock_ports if port in port_nets]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            cell = instances.get(inst)
            master = lef.get(cell)
            if master is None:
                wrong.append(f"{inst} ({cell}) has no LEF")
                continue
            direction = master.pins.get(pin, {}).get("direction")
            if direction == "OUTPUT":
                continue
            if cell in clock_cells and pin in ("A", "CLK"):
                passing.add(inst)
                for out, info in master.pins.items():
                    next_net = pin_net.get((inst, out))
                    if info["direction"] == "OUTPUT" and next_net and next_net not in seen:
                        seen.add(next_net)
                        frontier.append(next_net)
            elif master.pins.get(pin, {}).get("use") == "CLOCK" and cell not in clock_cells:
                continue
            elif master.cell_class.startswith("BLOCK") and pin in MACRO_CLOCK_PINS:
                continue
            else:
                wrong.append(f"{inst}/{pin} ({cell})")
    return passing, wrong


def check_clock_cells(report, label, instances, nets, lef, tech, clock_ports, port_nets):
    passing, wrong = clock_network(instances, nets, lef, set(tech["clock_cells"]), clock_ports, port_nets)
    report.check(f"clock nets in {label}", not wrong and all(port in port_nets for port in clock_ports),
                 f"{len(passing)} clock cells on the trees of {', '.join(clock_ports)}, {len(wrong)} other cells"
                 + (f": {', '.join(wrong[:5])}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-dir", required=True, help="output of the technology set-up")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="placed or routed layout")
    args = parser.parse_args()

    tech = json.load(open(os.path.join(args.tech_dir, "tech.json")))
    lef = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    design = read_def(args.def_file) if args.def_file else None

    report = Report()
    check_layers(report, tech, os.path.join(args.tech_dir, "tracks.tcl"), os.path.join(args.tech_dir, "kit.tcl"), design,
                 args.def_file)

    if args.netlist:
        instances, nets = read_netlist(args.netlist)
        barred = set(open(os.path.join(args.tech_dir, "synthesis_dont_use.txt")).read().split())
        check_dont_use(report, "netlist", list(instances.values()), barred)
        port_nets = {port: port for port in args.clock_ports if port in nets}
        check_clock_cells(report, "netlist", instances, nets, lef, tech, args.clock_ports, port_nets)

    if design is not None:
        instances = {name: cell for name, (cell, _) in design.components.items()}
        check_dont_use(report, "layout", list(instances.values()), set(tech["dont_use_cells"]))
        port_nets = {name: pin["net"] for name, pin in design.pins.items()}
        check_clock_cells(report, "layout", instances, design.nets, lef, tech, args.clock_ports, port_nets)

    print(f"check_tech: {report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
