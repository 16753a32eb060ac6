#!/usr/bin/env python3
"""Functional ECO patch: the logic to add to a routed layout, from two synthesized netlists.

The release's netlist and the netlist of the changed RTL come from the same synthesis settings,
but synthesis restructures logic far from the change, so gate and net names and even the shape of
unchanged cones differ. Registers keep their source names (the register record). Each register
input, macro input and output port is an endpoint, and its cone is compared by a structural
signature down to register outputs, macro outputs, ports and constants, with buffers passed through
and inverter pairs cancelled. An endpoint inside the changed modules whose signature differs is
rebuilt from the new netlist; endpoints outside them are left as built, and the equivalence check
of the final netlist against the new one is what proves that choice. New registers bring their own
cones. Registers that the change removes are left without their endpoints, and the layout's ECO
stage takes them out with the gates that fed only them. The result is a Tcl data file for the
layout's ECO stage and a JSON report.
"""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# liberty: pin directions, output functions and the kind of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0].split("internal_power")[0])
                clock = re.search(r"\bclock\s*:\s*true", chunk.split("timing")[0])
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "unknown",
                    "function": function.group(1).replace(" ", "") if function else None,
                    "clock": bool(clock),
                }
            types = {}
            for kind in re.finditer(r"\n\s*type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
                bit_from = re.search(r"bit_from\s*:\s*(\d+)", kind.group(2))
                bit_to = re.search(r"bit_to\s*:\s*(\d+)", kind.group(2))
                if bit_from and bit_to:
                    types[kind.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))
            buses = {}
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", chunk)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                if not bus_type or bus_type.group(1) not in types or not direction:
                    raise SystemExit(f"eco_patch: bus {bus.group(1)} of {name} has no type or direction")
                high, low = types[bus_type.group(1)]
                buses[bus.group(1)] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f"{bus.group(1)}[{bit}]"] = {"direction": direction.group(1), "function": None, "clock": False}
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential, "buses": buses}
    return cells


def cell_class(cell):
    outputs = tuple(sorted((pin, info["function"]) for pin, info in cell["pins"].items() if info["direction"] == "output"))
    inputs = tuple(sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "input"))
    return (inputs, outputs)


# netlist: a flat structural Verilog module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            names, width = parse_declaration(tokens[1:])
            for name in names:
                for bit in expand(name, width):
                    ports[bit] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            raise SystemExit(f"eco_patch: {path}: assign statements are not supported: {' '.join(tokens)}")
        master = head
        name = tokens[1].lstrip("\\")
        connections = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                net_tokens = []
                position += 2
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            position += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net_tokens.append(token)
                    position += 1
                if net_tokens and net_tokens[0] == "{":
                    bits = split_concatenation(net_tokens)
                    connections[pin] = bits
                elif net_tokens:
                    connections[pin] = net_name(net_tokens)
            position += 1
        instances[name] = (master, connections)
    return ports, instances


def split_concatenation(tokens):
    if tokens[-1] != "}":
        raise SystemExit(f"eco_patch: unsupported net expression: {' '.join(tokens)}")
    bits = []
    part = []
    for token in tokens[1:-1] + [","]:
        if token == ",":
            bits.append(net_name(part))
            part = []
        else:
            part.append(token)
    return bits


def parse_declaration(tokens):
    width = None
    if tokens and tokens[0] == "[":
        close = tokens.index("]")
        high, low = int(tokens[1]), int(tokens[3])
        width = (high, low)
        tokens = tokens[close + 1:]
    return [token.lstrip("\\") for token in tokens if token != ","], width


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def net_name(tokens):
    if len(tokens) == 1:
        return tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"
    if tokens[0].startswith("\\") and tokens[1] == "[":
        return f"{tokens[0][1:]}[{tokens[2]}]"
    raise SystemExit(f"eco_patch: unsupported net expression: {' '.join(tokens)}")


def read_registers(path):
    by_instance = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5 or fields[1] != "kept":
            continue
        source, _, instance, pin, polarity = fields[:5]
        by_instance[instance] = (source, pin, polarity)
    return by_instance


class Design:
    def __init__(self, netlist, registers, cells):
        self.ports, self.instances = read_netlist(netlist)
        self.registers = read_registers(registers)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for name in list(self.instances):
            master, connections = self.instances[name]
            buses = self.cells.get(master, {}).get("buses", {})
            for pin in list(connections):
                if pin in buses:
                    high, low = buses[pin]
                    step = -1 if high >= low else 1
                    bits = list(range(high, low + step, step))
                    nets = connections.pop(pin)
                    if isinstance(nets, str):
                        nets = [f"{nets}[{bit}]" for bit in bits]
                    if len(nets) != len(bits):
                        raise SystemExit(f"eco_patch: {name}.{pin} takes {len(bits)} bits, not {len(nets)}")
                    for bit, net in zip(bits, nets):
                        connections[f"{pin}[{bit}]"] = net
                elif isinstance(connections[pin], list):
                    raise SystemExit(f"eco_patch: {name}.{pin} is not a bus of {master}")
        for name, (master, connections) in self.instances.items():
            pins = self.pins_of(master)
            for pin, net in connections.items():
                direction = pins.get(pin, {}).get("direction")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise SystemExit(f"eco_patch: pin {pin} of {master} has no direction in the libraries")

    def pins_of(self, master):
        if master not in self.cells:
            raise SystemExit(f"eco_patch: cell {master} is in no library")
        return self.cells[master]["pins"]

    def is_boundary(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or not any(info["function"] for info in cell["pins"].values() if info["direction"] == "output")

    def source_key(self, name, pin):
        if name in self.registers:
            return ("register", self.registers[name][0], pin)
        return ("instance", name, pin)

    def reads(self, net, instances):
        """Whether the cone of a net reaches one of the given boundary instances."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            name = driver[1]
            if name in instances:
                return True
            if self.is_boundary(name):
                continue
            master, connections = self.instances[name]
            pins = self.pins_of(master)
            stack.extend(net for pin, net in connections.items() if pins[pin]["direction"] == "input")
        return False

    def endpoints(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_boundary(name):
                continue
            pins = self.pins_of(master)
            for pin, net in connections.items():
                info = pins[pin]
                if info["direction"] == "input" and not info["clock"]:
                    key = self.source_key(name, pin)
                    found[key] = (name, pin, net)
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port, None)] = (None, port, port)
        return found


class Signatures:
    """Interned structural signatures of nets, computed without recursion."""

    def __init__(self, design, table, keys, classes):
        self.design = design
        self.table = table
        self.keys = keys
        self.classes = classes
        self.memo = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.memo[current] = self.intern(("undriven",))
                stack.pop()
                continue
            kind, name, pin = driver
            if kind == "port":
                self.memo[current] = self.intern(("port", name))
                stack.pop()
                continue
            if self.design.is_boundary(name):
                self.memo[current] = self.intern(self.design.source_key(name, pin))
                stack.pop()
                continue
            master, connections = self.design.instances[name]
            pins = self.design.pins_of(master)
            inputs = sorted(p for p, info in pins.items() if info["direction"] == "input")
            pending = [connections[p] for p in inputs if p in connections and connections[p] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            function = pins[pin]["function"]
            values = tuple(self.memo[connections[p]] if p in connections else self.intern(("open",)) for p in inputs)
            if function in ("A", "(A)") and len(inputs) == 1:
                self.memo[current] = values[0]
                continue
            if function in ("!A", "(!A)") and len(inputs) == 1:
                inner = self.inverted_of(values[0])
                if inner is not None:
                    self.memo[current] = inner
                    continue
                self.memo[current] = self.intern(("not", values[0]))
                continue
            self.memo[current] = self.intern(("gate", self.classes[master], pin, values))
        return self.memo[net]

    def inverted_of(self, value):
        key = self.keys[value]
        return key[1] if key[0] == "not" else None


def write_patched_netlist(path, out, old, sources, copied, registers, endpoints, dead, port_endpoints, prefix):
    """The release's synthesized netlist with the same edits as the layout: new cones and
    registers, changed endpoints reconnected, removed registers taken out. The old gates stay,
    unloaded."""
    text = open(path).read()
    for instance in dead:
        start = text.index(f"\\{instance} ")
        start = text.rindex("\n", 0, start) + 1
        end = text.index(");", start) + 2
        text = text[:start] + text[end:].lstrip(" ").removeprefix("\n")
    bound = {}
    for net, source in sources.items():
        if source[0] == "port":
            bound[net] = source[1]
        else:
            bound[net] = old.instances[source[1]][1][source[2]]

    def name(net):
        net = bound.get(net, net)
        return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "

    by_instance = defaultdict(dict)
    for instance, pin, net in endpoints:
        by_instance[instance][pin] = net
    for instance, pins in by_instance.items():
        start = text.index(f"\\{instance} ")
        end = text.index(");", start)
        statement = text[start:end]
        master, connections = old.instances[instance]
        buses = old.cells[master].get("buses", {})
        for pin, net in pins.items():
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit and bit.group(1) in buses:
                # a bus pin is written again whole, as a concatenation from its highest bit
                base = bit.group(1)
                high, low = buses[base]
                step = -1 if high >= low else 1
                nets = [pins.get(f"{base}[{index}]", connections[f"{base}[{index}]"]) for index in range(high, low + step, step)]
                opening = re.search(r"\." + base + r"\(", statement)
                if not opening:
                    raise SystemExit(f"eco_patch: pin {base} of {instance} not found in {path}")
                depth = 1
                position = opening.end()
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    position += 1
                statement = statement[:opening.start()] + f".{base}({{{', '.join(name(each) for each in nets)}}})" + statement[position:]
                continue
            old_net = connections[pin]
            pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(name(old_net)).replace("\\ ", "\\s*") + r"\s*\)")
            statement, count = pattern.subn(f".{pin}({name(net)})", statement)
            if count != 1:
                raise SystemExit(f"eco_patch: pin {pin} of {instance} not found in {path}")
        text = text[:start] + statement + text[end:]

    # an output port that the patch drives anew: its old driver keeps a wire of its own, and a
    # buffer drives the port from the patch
    wires = set()
    lines = []
    for port, net in port_endpoints:
        kind, instance, pin = old.driver[port]
        if kind != "cell":
            raise SystemExit(f"eco_patch: output port {port} is driven by no cell")
        start = text.index(f"\\{instance} ") if f"\\{instance} " in text else text.index(f" {instance} (")
        end = text.index(");", start)
        statement, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(port) + r"\s*\)", f".{pin}({prefix}released_{port})",
                                   text[start:end])
        if count != 1:
            raise SystemExit(f"eco_patch: pin {pin} of {instance} driving {port} not found in {path}")
        text = text[:start] + statement + text[end:]
        wires.add(f"{prefix}released_{port}")
        lines.append(f"  BUFx2_ASAP7_75t_R {prefix}port_{port} (.A({name(net)}), .Y({port}));")
    for _, (cell, master, pins) in copied.items():
        wires.update(net for net in pins.values() if net not in bound)
        lines.append(f"  {master} {cell} (" + ", ".join(f".{pin}({name(net)})" for pin, net in sorted(pins.items())) + ");")
    for instance, master, pins, clock in registers:
        wires.update(net for net in pins.values() if net not in bound)
        clock_net = clock[1] if clock[0] == "port" else old.instances[clock[1]][1][clock[2]]
        connections = dict(pins, CLK=clock_net)
        lines.append(f"  {master} \\{instance}  (" + ", ".join(f".{pin}({name(net)})" for pin, net in sorted(connections.items())) + ");")
    first_wire = re.search(r"^\s*wire\b", text, flags=re.M).start()
    text = text[:first_wire] + "".join(f"  wire {wire};\n" for wire in sorted(wires)) + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(out, "w") as handle:
        handle.write(f"// generated by flow/lib/eco_patch.py: {path} with the ECO's patch\n" + text)


def endpoint_name(key):
    return f"{key[1]}/{key[2]}"


def write_cones(folder, old, new, old_endpoints, new_endpoints, keys):
    """Each design's cones of the given endpoints as a combinational module of the same ports."""
    import os
    os.makedirs(folder, exist_ok=True)
    source_ports = {}

    def port_of(key):
        if key not in source_ports:
            source_ports[key] = f"s{len(source_ports)}"
        return source_ports[key]

    bodies = {}
    for label, design, endpoints in (("old", old, old_endpoints), ("new", new, new_endpoints)):
        nets = {}
        lines = []
        seen = set()

        def local(net):
            driver = design.driver.get(net)
            if driver is None:
                return port_of(("undriven", net))
            kind, name, pin = driver
            if kind == "port":
                return port_of(("port", name))
            if design.is_boundary(name):
                return port_of(design.source_key(name, pin))
            if net not in nets:
                nets[net] = f"w{len(nets)}"
            return nets[net]

        stack = [endpoints[key][2] for key in keys]
        while stack:
            net = stack.pop()
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port" or design.is_boundary(driver[1]) or driver[1] in seen:
                continue
            name = driver[1]
            seen.add(name)
            master, connections = design.instances[name]
            pins = design.pins_of(master)
            text = ", ".join(f".{pin}({local(connected)})" for pin, connected in sorted(connections.items()))
            lines.append(f"  {master} c{len(seen)} ({text});")
            for pin, connected in connections.items():
                if pins[pin]["direction"] == "input":
                    stack.append(connected)
        outputs = [f"  assign e{index} = {local(endpoints[key][2])};" for index, key in enumerate(keys)]
        bodies[label] = (nets, lines, outputs)

    inputs = sorted(source_ports.values(), key=lambda port: int(port[1:]))
    for label, (nets, lines, outputs) in bodies.items():
        with open(f"{folder}/{label}.v", "w") as handle:
            ports = inputs + [f"e{index}" for index in range(len(keys))]
            handle.write(f"// generated by flow/lib/eco_patch.py: cones of {len(keys)} endpoints\n")
            handle.write(f"module eco_cones ({', '.join(ports)});\n")
            handle.writelines(f"  input {port};\n" for port in inputs)
            handle.writelines(f"  output e{index};\n" for index in range(len(keys)))
            handle.writelines(f"  wire {wire};\n" for wire in nets.values())
            handle.write("\n".join(lines + outputs) + "\nendmodule\n")
    with open(f"{folder}/endpoints.tsv", "w") as handle:
        for index, key in enumerate(keys):
            handle.write(f"e{index}\t{endpoint_name(key)}\n")
    with open(f"{folder}/sources.tsv", "w") as handle:
        for key, port in source_ports.items():
            handle.write(f"{port}\t{' '.join(str(part) for part in key)}\n")
    print(f"eco_patch: cones of {len(keys)} endpoints that differ in structure written to {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--old-registers", required=True, help="its register record")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True, help="its register record")
    parser.add_argument("--libs", required=True, help="file listing the Liberty files of synthesis")
    parser.add_argument("--scope", nargs="+", required=True, help="register name prefixes of the changed modules")
    parser.add_argument("--prefix", required=True, help="prefix of the names of new cells and nets")
    parser.add_argument("--cones", help="folder for the cones of the endpoints that differ in structure, to be proved")
    parser.add_argument("--differ", help="the endpoints of --cones that the proof found different, one name a line")
    parser.add_argument("--patch", help="Tcl data file for the layout's ECO stage")
    parser.add_argument("--report", help="JSON report")
    parser.add_argument("--netlist", help="the release's synthesized netlist with the patch applied, for the equivalence proofs")
    parser.add_argument("--netlist-registers", help="the register record of --netlist")
    parser.add_argument("--reuse", help="the layout's netlist: a gate of --old that it still holds gives its output to the patch "
                        "wherever a net of the new cones has the same structure, instead of a copy")
    args = parser.parse_args()
    if bool(args.cones) == bool(args.patch):
        parser.error("give either --cones or --patch")
    if args.patch and not (args.differ and args.report):
        parser.error("--patch needs --differ and --report")

    libs = [line.strip() for line in open(args.libs) if line.strip()]
    cells = read_liberty(libs)
    classes = {name: cell_class(cell) for name, cell in cells.items()}
    old = Design(args.old, args.old_registers, cells)
    new = Design(args.new, args.new_registers, cells)

    # registers are matched by source name, and must keep the output pin and its polarity
    old_by_source = {source: (instance, pin, polarity) for instance, (source, pin, polarity) in old.registers.items()}
    new_by_source = {source: (instance, pin, polarity) for instance, (source, pin, polarity) in new.registers.items()}
    removed = sorted(set(old_by_source) - set(new_by_source))
    outside = [source for source in removed if not any(source.startswith(prefix) for prefix in args.scope)]
    if outside:
        raise SystemExit(f"eco_patch: registers removed outside the scope: {outside[:10]}")
    dead = sorted(old_by_source[source][0] for source in removed)
    for source, (instance, pin, polarity) in new_by_source.items():
        if source in old_by_source and old_by_source[source][1:] != (pin, polarity):
            raise SystemExit(f"eco_patch: register {source} changes its output from {old_by_source[source][1:]} to {(pin, polarity)}")
    added = sorted(set(new_by_source) - set(old_by_source))

    table = {}
    keys = []
    old_signatures = Signatures(old, table, keys, classes)
    new_signatures = Signatures(new, table, keys, classes)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # registers, macros and clock gates of the changed modules, and the output ports named port:NAME
    def in_scope(key):
        if key[0] == "port":
            return f"port:{key[1]}" in args.scope
        return key[0] in ("register", "instance") and any(key[1].startswith(prefix) for prefix in args.scope)

    changed = []
    restructured = 0
    for key, (name, pin, net) in sorted(new_endpoints.items(), key=lambda item: str(item[0])):
        if key not in old_endpoints:
            if key[0] == "register" and key[1] in added:
                continue
            raise SystemExit(f"eco_patch: endpoint {key} is new but belongs to no new register")
        same = old_signatures.of(old_endpoints[key][2]) == new_signatures.of(net)
        if same:
            continue
        if in_scope(key):
            changed.append(key)
        else:
            restructured += 1
    if args.cones:
        write_cones(args.cones, old, new, old_endpoints, new_endpoints, changed)
        return
    found = {line.strip() for line in open(args.differ) if line.strip()}
    names = {endpoint_name(key): key for key in changed}
    unknown = sorted(found - set(names))
    if unknown:
        raise SystemExit(f"eco_patch: {args.differ} names endpoints that were not compared: {unknown[:5]}")
    same_function = len(changed) - len(found)
    changed = [key for key in changed if endpoint_name(key) in found]

    # an endpoint whose built cone reads a removed register is rebuilt even where its function is
    # unchanged, so that the register can go
    held = []
    for key, (name, pin, net) in sorted(old_endpoints.items(), key=lambda item: str(item[0])):
        if key in changed or (key[0] == "register" and key[1] in removed) or not old.reads(net, set(dead)):
            continue
        if not in_scope(key):
            raise SystemExit(f"eco_patch: endpoint {key} outside the scope reads a register that the change removes")
        held.append(key)
    changed += held
    missing = sorted(str(key) for key in set(old_endpoints) - set(new_endpoints)
                     if not (key[0] == "register" and key[1] in removed))
    if missing:
        raise SystemExit(f"eco_patch: endpoints that the change removes are not supported: {missing[:10]}")

    # cones to copy from the new netlist, down to sources; buffers are passed through
    new_register_instances = {new_by_source[source][0] for source in added}
    copied = {}
    sources = {}
    net_map = {}
    counter = {"net": 0, "cell": 0}

    def new_net():
        counter["net"] += 1
        return f"{args.prefix}n{counter['net']}"

    # gate outputs of the release that the layout still holds, by structure
    reused = {}
    if args.reuse:
        layout_cells = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", open(args.reuse).read(), flags=re.M))
        for old_net, signature in old_signatures.memo.items():
            driver = old.driver.get(old_net)
            if driver and driver[0] == "cell" and not old.is_boundary(driver[1]) and driver[1] in layout_cells:
                reused.setdefault(signature, (driver[1], driver[2]))

    def resolve(net, reuse=True):
        """The patch net for a net of the new netlist, copying its driving cone as needed. An
        output port's cone is copied whole, since a reused gate may stand anywhere on the die."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in net_map:
                pending.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco_patch: net {current} of the new netlist has no driver")
            kind, name, pin = driver
            if kind == "port":
                patch_net = new_net()
                sources[patch_net] = ("port", name)
                net_map[current] = patch_net
                pending.pop()
                continue
            if name in new_register_instances:
                net_map[current] = None
                pending.pop()
                continue
            if reuse and reused and not new.is_boundary(name) and new_signatures.of(current) in reused:
                patch_net = new_net()
                sources[patch_net] = ("pin",) + reused[new_signatures.of(current)]
                net_map[current] = patch_net
                pending.pop()
                continue
            if new.is_boundary(name):
                key = new.source_key(name, pin)
                if key[0] == "register":
                    old_instance = old_by_source[key[1]][0]
                else:
                    old_instance = name
                    if old_instance not in old.instances:
                        raise SystemExit(f"eco_patch: boundary cell {name} is not in the release")
                patch_net = new_net()
                sources[patch_net] = ("pin", old_instance, pin)
                net_map[current] = patch_net
                pending.pop()
                continue
            master, connections = new.instances[name]
            pins = new.pins_of(master)
            function = pins[pin]["function"]
            inputs = [p for p, info in pins.items() if info["direction"] == "input" and p in connections]
            if function in ("A", "(A)") and len(inputs) == 1:
                inner = connections[inputs[0]]
                if inner in net_map:
                    net_map[current] = net_map[inner]
                    pending.pop()
                else:
                    pending.append(inner)
                continue
            waiting = [connections[p] for p in inputs if connections[p] not in net_map]
            if waiting:
                pending.extend(waiting)
                continue
            pending.pop()
            if name not in copied:
                counter["cell"] += 1
                copied[name] = (f"{args.prefix}g{counter['cell']}", master, {})
            cell_pins = copied[name][2]
            for p in inputs:
                cell_pins[p] = net_map[connections[p]]
            for p, info in pins.items():
                if info["direction"] == "output" and p in connections:
                    output = connections[p]
                    if output not in net_map:
                        net_map[output] = new_net()
                    cell_pins[p] = net_map[output]
        return net_map[net]

    # the new registers' outputs are new nets, created first so that cones can close on them
    registers = []
    for source in added:
        instance = new_by_source[source][0]
        master, connections = new.instances[instance]
        for pin, info in new.pins_of(master).items():
            if info["direction"] == "output" and pin in connections:
                net_map[connections[pin]] = new_net()
    for source in added:
        instance = new_by_source[source][0]
        master, connections = new.instances[instance]
        pins = {}
        clock = None
        for pin, info in new.pins_of(master).items():
            if pin not in connections:
                continue
            if info["clock"]:
                kind, name, driver_pin = new.driver[connections[pin]]
                clock = ["port", name] if kind == "port" else ["pin", name, driver_pin]
                continue
            pins[pin] = resolve(connections[pin])
        if clock is None:
            raise SystemExit(f"eco_patch: new register {instance} has no clock")
        registers.append((instance, master, pins, clock))

    endpoints = []
    port_endpoints = []
    for key in changed:
        name, pin, net = new_endpoints[key]
        if key[0] == "port":
            port_endpoints.append((key[1], resolve(net, reuse=False)))
            continue
        old_instance = old_by_source[key[1]][0] if key[0] == "register" else key[1]
        if old_instance not in old.instances:
            raise SystemExit(f"eco_patch: changed endpoint {key} has no instance in the release")
        endpoints.append((old_instance, pin, resolve(net)))

    def quote(word):
        return "{" + word + "}" if re.search(r"[\[\]$\s{}]", word) else word

    with open(args.patch, "w") as patch:
        patch.write(f"# generated by flow/lib/eco_patch.py from {args.old} and {args.new}\n")
        patch.write("set eco_sources {\n")
        for net, source in sources.items():
            patch.write("  {" + " ".join([net, source[0]] + [quote(word) for word in source[1:]]) + "}\n")
        patch.write("}\nset eco_cells {\n")
        for name, (cell, master, pins) in copied.items():
            pin_list = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            patch.write(f"  {{{cell} {master} {{{pin_list}}}}}\n")
        patch.write("}\nset eco_registers {\n")
        for instance, master, pins, clock in registers:
            pin_list = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            patch.write(f"  {{{quote(instance)} {master} {{{pin_list}}} {{{' '.join(quote(word) for word in clock)}}}}}\n")
        patch.write("}\nset eco_endpoints {\n")
        for instance, pin, net in endpoints:
            patch.write(f"  {{{quote(instance)} {pin} {net}}}\n")
        patch.write("}\nset eco_port_endpoints {\n")
        for port, net in port_endpoints:
            patch.write(f"  {{{quote(port)} {net}}}\n")
        patch.write("}\nset eco_dead_registers {\n")
        for instance in dead:
            patch.write(f"  {quote(instance)}\n")
        patch.write("}\n")

    if args.netlist:
        write_patched_netlist(args.old, args.netlist, old, sources, copied, registers, endpoints, dead, port_endpoints,
                              args.prefix)
    if args.netlist_registers:
        with open(args.netlist_registers, "w") as record:
            record.write(f"# generated by flow/lib/eco_patch.py: the register record of {args.netlist}\n")
            for path, keep in ((args.old_registers, lambda source: source not in removed),
                               (args.new_registers, lambda source: source in added)):
                for line in open(path):
                    fields = line.rstrip("\n").split("\t")
                    if line.startswith("#") or len(fields) < 5 or fields[1] != "kept" or not keep(fields[0]):
                        continue
                    record.write(line if line.endswith("\n") else line + "\n")

    by_master = defaultdict(int)
    for _, master, _ in copied.values():
        by_master[master] += 1
    report = {
        "endpoints_compared": len(new_endpoints),
        "endpoints_changed": len(changed),
        "ports_changed": [port for port, _ in port_endpoints],
        "changed": [endpoint_name(key) for key in changed],
        "restructured_outside_scope": restructured,
        "restructured_in_scope_proved_equal": same_function,
        "rebuilt_for_removed_registers": len(held),
        "registers_added": len(added),
        "added": added,
        "registers_removed": len(removed),
        "removed": removed,
        "cells_copied": len(copied),
        "cells_by_master": dict(sorted(by_master.items())),
        "sources": len(sources),
        "gates_reused": sum(1 for source in sources.values() if source[0] == "pin" and source[1] not in old.registers
                            and not old.is_boundary(source[1])),
        "scope": args.scope,
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco_patch: {len(changed)} changed endpoints, {len(added)} new registers, {len(removed)} removed, {len(copied)} cells to add, "
          f"{len(sources)} sources; {restructured} endpoints outside the scope differ only in structure")


if __name__ == "__main__":
    main()
