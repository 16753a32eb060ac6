"""Readers for the LEF, DEF and gate netlists that the flow writes, as far as its checks need them."""

import gzip
import re


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cell_class = ""
        self.pins = {}

    def signal_pin_centre(self):
        points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                  for pin in self.pins.values() if pin["use"] == "SIGNAL" for box in pin["boxes"]]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_obs = False
        with _open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif key == "CLASS" and pin is None:
                    macro.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "boxes": []}
                    macro.pins[words[1]] = pin
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and in_obs and len(words) == 1:
                    in_obs = False
                elif pin is not None and key == "END" and len(words) > 1 and words[1] in macro.pins:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "RECT" and not in_obs:
                    pin["boxes"].append([float(value) for value in words[1:5]])
    return macros


class Def:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.blockages = []


def _statements(handle):
    """DEF statements of a section, each ending at ';'."""
    buffer = []
    for line in handle:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
        if line.startswith("END "):
            return


def read_def(path):
    design = Def()
    with _open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design.die = [value / design.units for value in numbers[:4]]
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11])
                design.rows.append((x / design.units, y / design.units,
                                    (x + count_x * step_x) / design.units, words[2], words[5]))
            elif key == "TRACKS":
                design.tracks.append({"axis": words[1], "start": int(words[2]) / design.units,
                                      "count": int(words[4]), "step": int(words[6]) / design.units,
                                      "layers": words[8:words.index(";")]})
            elif key == "COMPONENTS":
                for statement in _statements(handle):
                    match = re.match(r"- (\S+) (\S+)", statement)
                    if not match:
                        continue
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    location = None
                    if place:
                        location = (int(place.group(2)) / design.units, int(place.group(3)) / design.units,
                                    place.group(4))
                    design.components[_unescape(match.group(1))] = (match.group(2), location)
            elif key == "PINS":
                for statement in _statements(handle):
                    match = re.match(r"- (\S+) \+ NET (\S+)", statement)
                    if not match:
                        continue
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                    direction = re.search(r"\+ DIRECTION (\w+)", statement)
                    layer = re.search(r"\+ LAYER (\w+)", statement)
                    design.pins[_unescape(match.group(1))] = {
                        "net": _unescape(match.group(2)),
                        "direction": direction.group(1) if direction else "",
                        "layer": layer.group(1) if layer else "",
                        "location": (int(place.group(2)) / design.units, int(place.group(3)) / design.units)
                        if place else None,
                    }
            elif key == "BLOCKAGES":
                for statement in _statements(handle):
                    for kind, body in re.findall(r"- (PLACEMENT|LAYER \w+)(.*?)(?=- PLACEMENT|- LAYER|$)", statement):
                        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                            design.blockages.append({"kind": kind, "soft": "SOFT" in body,
                                                     "rect": [int(value) / design.units for value in box]})
            elif key == "NETS":
                for statement in _statements(handle):
                    match = re.match(r"- (\S+)", statement)
                    if not match:
                        continue
                    name = _unescape(match.group(1))
                    head = statement.split("+")[0]
                    design.nets[name] = [(_unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    design.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


def _unescape(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Instances (name -> cell) and nets (name -> [(instance, pin)]) of a flat gate netlist."""
    instances = {}
    nets = {}
    aliases = {}
    text = _open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        name = match.group(2).lstrip("\\")
        instances[name] = match.group(1)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                nets.setdefault(net.lstrip("\\"), []).append((name, pin))
    for alias, source in aliases.items():
        nets.setdefault(source.lstrip("\\"), []).extend(nets.pop(alias.lstrip("\\"), []))
    return instances, nets
