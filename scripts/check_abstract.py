#!/usr/bin/env python3
"""The top level's reserved tracks over a copy of the block, in each orientation, against the
block's own metal on the reserved layer: routed and special wires and vias of the final DEF, the
shapes of the GDS, and the obstructions and pins of the abstract."""

import argparse
import json
import math
import re
import sys
import time

SOURCES = ("def wires", "def special wires", "def vias", "gds", "lef obstructions", "lef pins")


def read_tech_lef(path, units):
    """Routing layers (direction, width, spacing rows) and the fixed vias' rectangles by layer."""
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
        rows = []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table.group(2)):
                rows.append((round(float(row[0]) * units), round(float(row[1]) * units)))
        if spacing:
            rows.append((0, round(float(spacing.group(1)) * units)))
        layers[name] = {"direction": direction.group(1) if direction else "",
                        "width": round(float(width.group(1)) * units), "rows": sorted(rows)}
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = {}
        for layer, rects in re.findall(r"LAYER (\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.setdefault(layer, []).append(tuple(round(float(v) * units) for v in rect))
        vias[name] = shapes
    return layers, vias


def spacing_for(rules, width):
    """The least spacing to a shape of this width, at no parallel run."""
    value = 0
    for threshold, spacing in rules["rows"]:
        if width >= threshold:
            value = max(value, spacing) if threshold == 0 else spacing
    return value


def generated_via(statement):
    """Rectangles by layer of a via that the DEF defines by a via rule."""
    def numbers(key, count):
        match = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", statement)
        return [int(v) for v in match.group(1).split()] if match else None

    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    cut = numbers("CUTSIZE", 2)
    pitch = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    if not (layers and cut and pitch and enclosure):
        return None
    rows, columns = numbers("ROWCOL", 2) or [1, 1]
    origin = numbers("ORIGIN", 2) or [0, 0]
    offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
    half_x = (columns * cut[0] + (columns - 1) * pitch[0]) / 2
    half_y = (rows * cut[1] + (rows - 1) * pitch[1]) / 2
    bottom = (origin[0] + offset[0] - half_x - enclosure[0], origin[1] + offset[1] - half_y - enclosure[1],
              origin[0] + offset[0] + half_x + enclosure[0], origin[1] + offset[1] + half_y + enclosure[1])
    top = (origin[0] + offset[2] - half_x - enclosure[2], origin[1] + offset[3] - half_y - enclosure[3],
           origin[0] + offset[2] + half_x + enclosure[2], origin[1] + offset[3] + half_y + enclosure[3])
    return {layers.group(1): [bottom], layers.group(3): [top]}


class Shapes:
    """Shapes on the reserved layer as (x1, y1, x2, y2), by source."""

    def __init__(self):
        self.found = {source: [] for source in SOURCES}

    def add(self, source, x1, y1, x2, y2):
        self.found[source].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def read_def(path, layer, layer_rules, tech_vias, shapes):
    """Die, and every shape on the layer from the NETS and SPECIALNETS sections."""
    units = 1000
    die = None
    vias = dict(tech_vias)
    rules = {}
    touching = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(v) for v in re.findall(r"-?\d+", line)[:4]]
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = re.match(r"\s*- (\S+)", text)
                via = generated_via(text)
                if name and via:
                    vias[name.group(1)] = via
            elif section == "NONDEFAULTRULES":
                name = re.match(r"\s*- (\S+)", text)
                width = re.search(rf"\+ LAYER {layer} WIDTH (\d+)", text)
                if name and width:
                    rules[name.group(1)] = int(width.group(1))
            else:
                if touching is None:
                    touching = {name for name, via in vias.items() if layer in via}
                read_routes(text, section == "SPECIALNETS", layer, layer_rules, vias, touching, rules, shapes)
    return units, die


def read_routes(text, special, layer, layer_rules, vias, touching, rules, shapes):
    if layer not in text and not any(name in text for name in touching):
        return
    ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    default_width = rules.get(ndr.group(1), layer_rules["width"]) if ndr else layer_rules["width"]
    wire_source = "def special wires" if special else "def wires"
    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", text)[1:]:
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        on_layer = tokens[0] == layer
        if not on_layer and not touching.intersection(tokens):
            continue
        width = default_width
        index = 1
        if special and index < len(tokens) and tokens[index].isdigit():
            width = int(tokens[index])
            index += 1
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if on_layer and points and (x, y) != points[-1][:2]:
                    previous = points[-1]
                    half = width // 2
                    start = half if previous[2] is None else previous[2]
                    end = half if extension is None else extension
                    if x == previous[0]:
                        low, high = sorted((previous[1], y))
                        shapes.add(wire_source, x - half, low - start, x + half, high + end)
                    else:
                        low, high = sorted((previous[0], x))
                        shapes.add(wire_source, low - start, y - half, high + end, y + half)
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT" and on_layer:
                x1, y1, x2, y2 = (int(v) for v in tokens[index + 2:index + 6])
                shapes.add(wire_source, points[-1][0] + x1, points[-1][1] + y1, points[-1][0] + x2, points[-1][1] + y2)
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                points.append((int(tokens[index + 2]), int(tokens[index + 3]), None))
                index = close + 1
            elif token in touching and points:
                for x1, y1, x2, y2 in vias[token][layer]:
                    shapes.add("def vias", points[-1][0] + x1, points[-1][1] + y1, points[-1][0] + x2, points[-1][1] + y2)
                index += 1
            else:
                index += 1


def read_abstract(path, layer, shapes):
    """Size, the layer's obstructions and pins, and every pin shape with its layer."""
    units = 1000
    size = None
    design_rule_width = None
    pins = []
    in_obs = False
    current = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL"}
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "LAYER":
            current = words[1]
            if in_obs and current == layer and "DESIGNRULEWIDTH" in words:
                design_rule_width = round(float(words[words.index("DESIGNRULEWIDTH") + 1]) * units)
        elif words[0] == "RECT":
            rect = [round(float(v) * units) for v in words[1:5]]
            if in_obs and current == layer:
                shapes.add("lef obstructions", *rect)
            elif not in_obs and pin is not None:
                if current == layer:
                    shapes.add("lef pins", *rect)
                pins.append((pin["name"], pin["use"], current, rect))
    return units, size, design_rule_width, pins


def read_gds(path, lyt, layer, shapes, units):
    import klayout.db as db

    pairs = {}
    for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", open(lyt).read()):
        pairs.update(re.findall(r"'(\S+) : (\d+/\d+)'", mapping))
    numbers = [pairs[name] for name in (layer, f"{layer}.PIN") if name in pairs]
    if not numbers:
        sys.exit(f"check_abstract: {lyt} maps no GDS layer to {layer}")
    layout = db.Layout()
    layout.read(path)
    scale = units * layout.dbu
    top = layout.top_cell()
    for number in numbers:
        gds_layer, datatype = (int(v) for v in number.split("/"))
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_text():
                iterator.next()
                continue
            box = iterator.shape().bbox().transformed(iterator.trans())
            shapes.add("gds", round(box.left * scale), round(box.bottom * scale),
                       round(box.right * scale), round(box.top * scale))
            iterator.next()
    return numbers


def kit_tracks(path):
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks":
            options = dict(zip(words[2::2], (float(v) for v in words[3::2])))
            tracks.setdefault(words[1], options)
    return tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--gds", help="the block's GDS; without it the GDS is not read")
    parser.add_argument("--lyt", help="the kit's KLayout technology, for the GDS layer map")
    parser.add_argument("--tech-json", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--kit-tracks", required=True, help="the kit's make_tracks file, the top level's tracks")
    parser.add_argument("--grid", type=float, required=True, help="placement grid of the copies at the top level, um")
    parser.add_argument("--orientations", nargs="+", default=["R0", "MY"])
    parser.add_argument("--pin-layers", nargs="+", default=["M4", "M5"])
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()
    started = time.time()

    record = json.load(open(args.tech_json))["reserved_tracks"]
    layer = record["layer"]
    shapes = Shapes()
    lef_units, size, design_rule_width, pins = read_abstract(args.lef, layer, shapes)
    layers, tech_vias = read_tech_lef(args.tech_lef, lef_units)
    rules = layers[layer]
    if rules["direction"] != "VERTICAL":
        sys.exit(f"check_abstract: {layer} is not vertical")
    units, die = read_def(args.def_file, layer, rules, {name: via for name, via in tech_vias.items()}, shapes)
    if units != lef_units:
        sys.exit(f"check_abstract: DEF units {units} and LEF units {lef_units} differ")
    if die[:2] != [0, 0]:
        sys.exit("check_abstract: the die does not start at the origin")
    width, height = die[2], die[3]
    if size != (width, height):
        print(f"MISS  abstract size {size} differs from the DEF's die {width} x {height}")
        return 1
    if args.gds:
        read_gds(args.gds, args.lyt, layer, shapes, units)
        if not shapes.found["gds"]:
            sys.exit(f"check_abstract: no {layer} shape in {args.gds}")

    step = round(record["step"] * units)
    reserved = round(record["reserved_offset"] * units)
    grid = round(args.grid * units)
    wire = rules["width"]
    base_spacing = spacing_for(rules, wire)
    print(f"check_abstract: die {width / units} x {height / units} um, {layer} reserved every {step / units} um "
          f"from {reserved / units} um, wire {wire / units} um, spacing {base_spacing / units} um, "
          f"copies on a {args.grid} um grid")
    for source in SOURCES:
        print(f"check_abstract: {len(shapes.found[source])} {layer} shapes from {source}")

    # Every copy's x on the grid gives one of these offsets against the reserved track pattern.
    phases = sorted({(n * grid) % step for n in range(step // math.gcd(grid, step))})
    failed = False
    summary = []
    for orientation in args.orientations:
        if orientation not in ("R0", "MY"):
            sys.exit(f"check_abstract: orientation {orientation} is not handled")
        for phase in phases:
            def to_top(x):
                return phase + x if orientation == "R0" else phase + width - x

            own = range(reserved, width + 1, step)
            aligned = sum(1 for x in own if (to_top(x) - reserved) % step == 0)
            first = (to_top(reserved) - reserved) % step
            # top reserved tracks over the copy, in the block's coordinates
            centre = (reserved - phase) % step if orientation == "R0" else (phase + width - reserved) % step
            hits = {}
            for source, found in shapes.found.items():
                for x1, y1, x2, y2 in found:
                    shape_width = min(x2 - x1, y2 - y1)
                    if source == "lef obstructions" and design_rule_width is not None:
                        shape_width = design_rule_width
                    reach = wire // 2 + spacing_for(rules, shape_width)
                    low = x1 - reach
                    k = (low - centre) // step + 1
                    track = centre + k * step
                    if track < x2 + reach:
                        hits.setdefault(source, []).append((track, (x1, y1, x2, y2)))
            count = sum(len(v) for v in hits.values())
            status = "PASS" if aligned == len(own) and not count else "FAIL"
            failed |= status == "FAIL"
            summary.append((orientation, phase, aligned, len(own), first, count, status))
            print(f"\n{orientation}, copy x = {phase / units} um mod {step / units}: {aligned} of {len(own)} reserved tracks "
                  f"of the block land on the top's reserved tracks"
                  + ("" if aligned == len(own) else f" (off by {first / units} um)"))
            for source in SOURCES:
                found = hits.get(source, [])
                print(f"  {source:18} {len(found):8} shapes meet a reserved track widened by its spacing")
                for track, (x1, y1, x2, y2) in found[:args.examples]:
                    print(f"    track x = {track / units} (top {to_top(track) / units} + copy x), shape "
                          f"({x1 / units}, {y1 / units}) ({x2 / units}, {y2 / units})")

    print("\nedge pins on the top's tracks of their layers (copy at a multiple of the grid)")
    tracks = kit_tracks(args.kit_tracks)
    for orientation in args.orientations:
        for pin_layer in args.pin_layers:
            options = tracks[pin_layer]
            vertical = layers[pin_layer]["direction"] == "VERTICAL"
            offset = round(options["-x_offset" if vertical else "-y_offset"] * units)
            pitch = round(options["-x_pitch" if vertical else "-y_pitch"] * units)
            if grid % pitch:
                print(f"  {orientation} {pin_layer}: the grid is no multiple of the track pitch {pitch / units}")
                continue
            placed = [rect for name, use, on, rect in pins if on == pin_layer and use == "SIGNAL"]
            misses = []
            for x1, y1, x2, y2 in placed:
                centre = (x1 + x2) // 2 if vertical else (y1 + y2) // 2
                top = (width - centre if orientation == "MY" else centre) if vertical else centre
                if (top - offset) % pitch:
                    misses.append((top - offset) % pitch)
            print(f"  {orientation} {pin_layer} ({'x' if vertical else 'y'} tracks from {offset / units} every "
                  f"{pitch / units} um): {len(placed) - len(misses)} of {len(placed)} pins on track"
                  + (f", the others {sorted(set(m / units for m in misses))} um past a track" if misses else ""))

    print("\norientation  copy x mod step  reserved tracks aligned  shapes meeting them  result")
    for orientation, phase, aligned, total, first, count, status in summary:
        print(f"{orientation:12} {phase / units:15} {aligned:>10} of {total:<10} {count:19}  {status}")
    print(f"check_abstract: {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
