#!/usr/bin/env python3
"""Scan shift simulation of every chain of the routed netlist."""

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from layout_read import read_netlist  # noqa: E402

SHIFT_PERIOD_NS = 10.0
MARGIN = 64
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "apb_presetn")

LIBERTY_TOKEN = re.compile(
    r"^[ \t]*(?:cell\s*\(\s*\"?(\w+)\"?\s*\)"
    r"|(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)"
    r"|direction\s*:\s*\"?(\w+)\"?"
    r"|function\s*:\s*\"([^\"]*)\""
    r"|(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)"
    r"|clocked_on\s*:\s*\"([^\"]*)\""
    r"|next_state\s*:\s*\"([^\"]*)\""
    r"|(clock_gating_integrated_cell)\s*:"
    r"|clock\s*:\s*(true))", re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            groups = match.groups()
            if groups[0]:
                cell = {"pins": {}, "ff": None, "latch": False, "icg": False}
                cells[groups[0]] = cell
                pin = None
            elif cell is None:
                continue
            elif groups[1]:
                pin = {"direction": "", "function": None, "clock": False}
                cell["pins"][groups[1]] = pin
            elif groups[2] and pin is not None:
                pin["direction"] = groups[2]
            elif groups[3] is not None and pin is not None:
                pin["function"] = groups[3]
            elif groups[4] == "ff":
                cell["ff"] = {"state": groups[5], "inverse": groups[6], "clock": "", "next": ""}
                pin = None
            elif groups[4] == "latch":
                cell["latch"] = True
                pin = None
            elif groups[7] is not None and cell["ff"]:
                cell["ff"]["clock"] = groups[7]
            elif groups[8] is not None and cell["ff"]:
                cell["ff"]["next"] = groups[8]
            elif groups[9]:
                cell["icg"] = True
            elif groups[10] and pin is not None:
                pin["clock"] = True
    return cells


def kit_libraries(kit_file, corner):
    text = open(kit_file).read()
    match = re.search(r"^set libs_%s \{([^}]*)\}" % corner, text, re.M)
    if not match:
        sys.exit(f"scan_shift: no libs_{corner} in {kit_file}")
    return match.group(1).split()


def verilog_expression(function):
    """A Liberty function as a Verilog expression; anything beyond the usual operators stops the run."""
    if not re.fullmatch(r"[\w\s()!*+^&|]*", function):
        raise ValueError(f"function '{function}' has an operator this script does not take")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression)
    return expression


def evaluate(function, values):
    verilog_expression(function)
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, dict(values)))


def inputs_of(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")


def outputs_of(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "output")


def clock_pins_of(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin["clock"] and pin["direction"] == "input")


def repeater_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell that passes its input, else None."""
    ins = inputs_of(cell)
    outs = outputs_of(cell)
    if len(ins) != 1 or len(outs) != 1 or cell["ff"] or cell["icg"]:
        return None
    function = (cell["pins"][outs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
    if function == ins[0]:
        return "buffer"
    if function == "!" + ins[0]:
        return "inverter"
    return None


def cell_model(name, cell, clock_gate):
    """Verilog model of one standard cell: a continuous assignment, or an edge-triggered register with
    non-blocking updates so that a zero-delay clock tree cannot race the scan path."""
    pins = inputs_of(cell) + outputs_of(cell)
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    if cell["icg"]:
        lines.append(f"  {clock_gate} gate ({', '.join(f'.{pin}({pin})' for pin in pins)});")
    elif cell["ff"]:
        ff = cell["ff"]
        edge = "negedge" if ff["clock"].replace(" ", "").startswith("!") else "posedge"
        clock = ff["clock"].replace("!", "").strip()
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  always @({edge} {clock}) {ff['state']} <= {verilog_expression(ff['next'])};")
        for pin in outputs_of(cell):
            lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    elif cell["latch"]:
        raise ValueError(f"{name}: latches other than clock gates are not modelled")
    else:
        for pin in outputs_of(cell):
            function = cell["pins"][pin]["function"]
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def model_modules(paths):
    modules = {}
    for path in paths:
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            modules[name] = path
    return modules


def read_def_connections(path):
    """Instances and net connections of a DEF, each net that reaches a port named after the port."""
    instances = {}
    nets = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                instances[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    nets[name] = []
                    words = words[2:]
                elif words[0] in ("+", "NEW") or name is None:
                    name = None
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        name = None
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[name].append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
    renamed = {}
    for net, pins in nets.items():
        ports = [pin for inst, pin in pins if inst == "PIN"]
        renamed[ports[0] if len(ports) == 1 else net] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    return instances, renamed


class Netlist:
    def __init__(self, instances, nets, cells):
        self.instances = instances
        self.cells = cells
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                cell = cells.get(self.instances[inst])
                if cell is None:
                    continue
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((inst, pin))

    def cell(self, inst):
        return self.cells.get(self.instances.get(inst))

    def clock_root(self, inst, pin):
        """Clock port behind a register's clock pin, through buffers, inverters and clock gates, and
        the number of inversions on the way."""
        net = self.pin_net.get((inst, pin))
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, inversions
            source = self.driver.get(net)
            if source is None:
                return net, inversions
            cell = self.cell(source[0])
            kind = repeater_kind(cell)
            if kind:
                inversions += kind == "inverter"
                net = self.pin_net.get((source[0], inputs_of(cell)[0]))
            elif cell["icg"]:
                clock_pins = clock_pins_of(cell)
                net = self.pin_net.get((source[0], clock_pins[0])) if len(clock_pins) == 1 else None
            else:
                return None, inversions
        return None, inversions


def scan_flop_inversion(cell):
    """Whether a scan flop's output carries its scan input inverted, from its Liberty function."""
    ff = cell["ff"]
    values = {pin: False for pin in inputs_of(cell)}
    values["SE"] = True
    stored = {}
    for bit in (False, True):
        values["SI"] = bit
        state = evaluate(ff["next"], values)
        stored[bit] = {ff["state"]: state, ff["inverse"]: not state}
    outputs = [pin for pin in outputs_of(cell)]
    if len(outputs) != 1:
        raise ValueError("scan flop with more than one output")
    function = cell["pins"][outputs[0]]["function"]
    low = evaluate(function, stored[False])
    high = evaluate(function, stored[True])
    if low == high:
        raise ValueError("scan flop output does not follow its scan input")
    return outputs[0], high is False


def trace_chain(netlist, chain):
    """Scan flops from scan_in[chain] to a scan_out port, with the inverters met on the way."""
    start = f"{SCAN_IN}[{chain}]"
    if start not in netlist.loads:
        return {"flops": [], "inverters": 0, "fault": f"{start} drives nothing", "end": None}
    net = start
    flops = []
    inverters = 0
    seen = set()
    while True:
        ahead = []
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            if current.startswith(f"{SCAN_OUT}["):
                ahead.append(("port", current, inverted))
            for inst, pin in netlist.loads.get(current, []):
                cell = netlist.cell(inst)
                kind = repeater_kind(cell)
                if kind:
                    output = netlist.pin_net.get((inst, outputs_of(cell)[0]))
                    if output:
                        frontier.append((output, inverted + (kind == "inverter")))
                elif cell["ff"] and pin == "SI":
                    ahead.append(("flop", inst, inverted))
        if len(ahead) != 1:
            after = flops[-1] if flops else start
            return {"flops": flops, "inverters": inverters, "end": None,
                    "fault": f"{len(ahead)} scan loads after {after}"}
        kind, name, inverted = ahead[0]
        inverters += inverted
        if kind == "port":
            return {"flops": flops, "inverters": inverters, "end": name, "fault": None}
        if name in seen:
            return {"flops": flops, "inverters": inverters, "end": None, "fault": f"loop at {name}"}
        seen.add(name)
        flops.append(name)
        output, _ = scan_flop_inversion(netlist.cell(name))
        net = netlist.pin_net.get((name, output))
        if net is None:
            return {"flops": flops, "inverters": inverters, "end": None, "fault": f"{name} drives nothing"}


def module_ports(path):
    """Ports of the netlist's top module as (direction, name, width)."""
    text = open(path).read(2_000_000)
    body = text[text.index(";") + 1:]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        ports.append((direction, name, size))
    return ports


def bench(args):
    os.makedirs(args.out, exist_ok=True)
    cells = read_liberty(kit_libraries(args.kit, args.corner))
    model_files = sorted(glob.glob(os.path.join(args.models, "*.v")) + glob.glob(os.path.join(args.models, "*.sv")))
    models = model_modules(model_files)
    netlist = Netlist(*read_netlist(args.netlist), cells)

    # cell models
    used = sorted(set(netlist.instances.values()))
    missing = [name for name in used if name not in cells and name not in models]
    if missing:
        sys.exit(f"scan_shift: no model for {', '.join(missing)}")
    clock_gates = [name for name in models if name in cells and cells[name]["icg"]]
    if len(clock_gates) != 1:
        sys.exit(f"scan_shift: wants one clock-gate model in {args.models}, finds {len(clock_gates)}")
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in used:
            if name in models:
                continue
            try:
                handle.write(cell_model(name, cells[name], clock_gates[0]))
            except ValueError as error:
                sys.exit(f"scan_shift: {error}")

    # chains
    ports = module_ports(args.netlist)
    widths = {name: size for _, name, size in ports}
    if SCAN_IN not in widths or SCAN_OUT not in widths:
        sys.exit(f"scan_shift: the netlist has no {SCAN_IN} or {SCAN_OUT} port")
    chains = []
    chained = set()
    for chain in range(widths[SCAN_IN]):
        traced = trace_chain(netlist, chain)
        clocks = {}
        flop_inversions = 0
        for flop in traced["flops"]:
            root, inversions = netlist.clock_root(flop, netlist.cell(flop)["ff"]["clock"].replace("!", "").strip())
            key = f"{root}{' inverted' if inversions % 2 else ''}" if root else "no clock"
            clocks[key] = clocks.get(key, 0) + 1
            flop_inversions += scan_flop_inversion(netlist.cell(flop))[1]
            chained.add(flop)
        fault = traced["fault"]
        if traced["end"] and traced["end"] != f"{SCAN_OUT}[{chain}]":
            fault = f"ends on {traced['end']}"
        if len(clocks) > 1:
            fault = fault or "flops on " + ", ".join(f"{key} ({count})" for key, count in sorted(clocks.items()))
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        if clock is not None and (clock == "no clock" or clock.endswith("inverted")):
            fault = fault or f"flops on {clock}"
            clock = None
        chains.append({"chain": chain, "clock": clock, "length": len(traced["flops"]),
                       "flop_inversions": flop_inversions, "inverters": traced["inverters"],
                       "first": traced["flops"][0] if traced["flops"] else None,
                       "last": traced["flops"][-1] if traced["flops"] else None, "fault": fault,
                       "flops": traced["flops"]})

    # the same chains in the layout
    if args.def_file:
        layout = Netlist(*read_def_connections(args.def_file), cells)
        for chain in chains:
            traced = trace_chain(layout, chain["chain"])
            if traced["fault"]:
                chain["fault"] = chain["fault"] or f"DEF: {traced['fault']}"
            elif traced["flops"] != chain["flops"] or traced["inverters"] != chain["inverters"]:
                differ = next((i for i, pair in enumerate(zip(traced["flops"], chain["flops"])) if pair[0] != pair[1]),
                              min(len(traced["flops"]), len(chain["flops"])))
                chain["fault"] = chain["fault"] or (f"DEF chain of {len(traced['flops'])} flops and "
                                                    f"{traced['inverters']} inverters departs at position {differ}")
    for chain in chains:
        del chain["flops"]
    scan_flops = [inst for inst, cell in netlist.instances.items()
                  if cells.get(cell, {}).get("ff") and "SI" in cells[cell]["pins"]]
    plain_flops = [inst for inst, cell in netlist.instances.items()
                   if cells.get(cell, {}).get("ff") and "SI" not in cells[cell]["pins"]]
    unchained = sorted(set(scan_flops) - chained)

    # stimulus, one phase for each clock with only that clock running
    generator = random.Random(args.seed)
    phases = []
    stimulus = []
    for clock in sorted({c["clock"] for c in chains if c["clock"]}):
        members = [c for c in chains if c["clock"] == clock]
        span = max(c["length"] for c in members) + MARGIN
        patterns = {}
        for c in members:
            walking = [1] + [0] * (span - 1)
            patterns[c["chain"]] = walking + [generator.randint(0, 1) for _ in range(span)]
        start = len(stimulus)
        for cycle in range(2 * span):
            stimulus.append(sum(patterns[k][cycle] << k for k in patterns))
        phases.append({"clock": clock, "start": start, "cycles": 2 * span, "chains": sorted(patterns),
                       "walking": span})
        for c in members:
            c["pattern"] = patterns[c["chain"]]
    width = widths[SCAN_IN]
    with open(os.path.join(args.out, "stimulus.mem"), "w") as handle:
        for word in stimulus:
            handle.write(format(word, f"0{width}b") + "\n")

    # testbench
    clock_ports = [phase["clock"] for phase in phases]
    other_clocks = sorted({c["clock"] for c in chains if c["clock"]} - set(clock_ports))
    half = SHIFT_PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for clock in clock_ports + other_clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append(f"  logic [{width - 1}:0] {SCAN_IN} = '0;")
    lines.append(f"  wire [{widths[SCAN_OUT] - 1}:0] {SCAN_OUT};")
    lines.append(f"  logic [{width - 1}:0] stimulus [0:{len(stimulus) - 1}];")
    lines.append("")
    connections = []
    for direction, name, size in ports:
        if name in clock_ports or name in (SCAN_IN, SCAN_OUT):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in HELD_HIGH:
            connections.append(f".{name}({size}'b{'1' * size})")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{os.path.abspath(os.path.join(args.out, 'stimulus.mem'))}\", stimulus);")
    for phase in phases:
        clock = phase["clock"]
        lines.append(f"    for (int cycle = 0; cycle < {phase['cycles']}; cycle++) begin")
        lines.append(f"      {SCAN_IN} = stimulus[{phase['start']} + cycle];")
        lines.append(f"      #{half - 1:g} $display(\"shift {clock} %0d %b\", cycle, {SCAN_OUT});")
        lines.append(f"      #1 {clock} = 1'b1;")
        lines.append(f"      #{half:g} {clock} = 1'b0;")
        lines.append("    end")
    lines.append("    $display(\"shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [os.path.join(args.out, "cells.v")] + model_files + [args.netlist,
                                                                         os.path.join(args.out, "scan_shift_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")

    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist),
                   "def": os.path.abspath(args.def_file) if args.def_file else None, "phases": phases, "chains": chains,
                   "scan_flops": len(scan_flops), "plain_flops": len(plain_flops),
                   "unchained": unchained, "width": widths[SCAN_OUT]}, handle)
    print(f"scan_shift: {len(chains)} chains traced, {len(chained)} of {len(scan_flops)} scan flops, "
          f"{sum(phase['cycles'] for phase in phases)} shift cycles")


def shifted_by(pattern, observed, parity):
    """Smallest delay d at which every observed bit from cycle d on is the pattern d cycles earlier."""
    for delay in range(len(observed) - MARGIN):
        if all(observed[t] == str(pattern[t - delay] ^ parity) for t in range(delay, len(observed))):
            return delay
    return None


def check(args):
    plan = json.load(open(os.path.join(args.out, "chains.json")))
    width = plan["width"]
    observed = {phase["clock"]: {} for phase in plan["phases"]}
    done = False
    unparsed = []
    for line in open(args.log, errors="replace"):
        match = re.fullmatch(r"shift (\w+) (\d+) ([01xXzZ]+)\s*", line)
        if match and match.group(1) in observed and len(match.group(3)) == width:
            observed[match.group(1)][int(match.group(2))] = match.group(3).lower()[::-1]
        elif line.strip() == "shift done":
            done = True
        elif line.startswith("shift "):
            unparsed.append(line.strip())

    rows = []
    misses = []
    if args.status != 0:
        misses.append(f"simulator exit status {args.status}")
    if not done:
        misses.append("simulation did not reach its end")
    if unparsed:
        misses.append(f"{len(unparsed)} unparsed lines, such as '{unparsed[0]}'")
    for phase in plan["phases"]:
        got = len(observed[phase["clock"]])
        if got != phase["cycles"]:
            misses.append(f"{phase['clock']}: {got} of {phase['cycles']} cycles in the log")
    for chain in plan["chains"]:
        parity = (chain["flop_inversions"] + chain["inverters"]) % 2
        result = "pass"
        shifted = None
        if chain["fault"]:
            result = f"MISS ({chain['fault']})"
        else:
            cycles = observed[chain["clock"]]
            stream = [cycles.get(t, "?")[chain["chain"]] if t in cycles else "?" for t in range(len(chain["pattern"]))]
            shifted = shifted_by(chain["pattern"], stream, parity)
            walking = chain["pattern"].index(1)
            arrival = [t for t in range(len(stream)) if stream[t] == str(1 ^ parity)]
            if shifted != chain["length"]:
                unknown = sum(1 for bit in stream[chain["length"]:] if bit not in "01")
                result = "MISS (" + (f"shifted by {shifted}" if shifted is not None else "pattern lost") + \
                         (f", {unknown} unknown bits after the chain's length" if unknown else "") + ")"
            elif not arrival or arrival[0] != walking + chain["length"]:
                result = "MISS (walking bit misplaced)"
        if not result.startswith("pass"):
            misses.append(f"chain {chain['chain']}")
        rows.append((chain["chain"], chain["clock"] or "-", chain["length"],
                     chain["flop_inversions"] + chain["inverters"], "odd" if parity else "even",
                     "-" if shifted is None else shifted, result))
    if plan["unchained"]:
        misses.append(f"{len(plan['unchained'])} scan flops on no chain, such as {plan['unchained'][0]}")

    lines = [f"netlist {plan['netlist']}",
             f"layout {plan['def'] or 'not compared'}",
             f"scan flops {plan['scan_flops']}, flops without scan {plan['plain_flops']}",
             f"shift with scan_en and test_mode at 1, each clock alone at {SHIFT_PERIOD_NS:g} ns; a walking one "
             f"and a random pattern of chain length + {MARGIN} cycles each",
             "",
             f"{'chain':<6} {'clock':<9} {'length':>6} {'inversions':>10} {'parity':<6} {'shifted':>7}  result"]
    for row in rows:
        lines.append(f"{row[0]:<6} {row[1]:<9} {row[2]:>6} {row[3]:>10} {row[4]:<6} {row[5]:>7}  {row[6]}")
    lines.append("")
    for miss in misses:
        lines.append(f"MISS {miss}")
    lines.append(f"scan_shift: {len(rows)} chains, {len(misses)} misses")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "scan_shift.rpt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench")
    bench_parser.add_argument("--netlist", required=True)
    bench_parser.add_argument("--def", dest="def_file", help="layout whose chains must equal the netlist's")
    bench_parser.add_argument("--kit", required=True, help="kit.tcl of the technology set-up")
    bench_parser.add_argument("--corner", default="typical", help="Liberty set whose functions model the cells")
    bench_parser.add_argument("--models", required=True, help="folder of the macro and clock-gate models")
    bench_parser.add_argument("--top", default="pbs_core")
    bench_parser.add_argument("--seed", type=int, default=1)
    bench_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--out", required=True)
    check_parser.add_argument("--log", required=True)
    check_parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    args = parser.parse_args()
    bench(args) if args.command == "bench" else check(args)


if __name__ == "__main__":
    main()
