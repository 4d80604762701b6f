#!/usr/bin/env python3
"""Supply current density and static drop, from the sign-off run's current and voltage files."""

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

# 70% of the kit's limit derated to 60%, at 1.25 times the workload that sign-off simulates
ALLOWED_SHARE = 0.7 * 0.6 / 1.25
DROP_LIMIT_PCT = 1.6
SUPPLY_VOLTS = 1.2
RAILS = ("VDD", "VSS")
GRID_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
KINDS = {"stripe": "strap", "ring": "ring segment", "followpin": "followpin", "via metal": "via landing"}
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Voltage"]
# lookup bins and tolerances, in um
BIN = 20.0
VIA_REACH = 10.0
EPSILON = 0.002


class CannotRun(Exception):
    pass


def lef_statements(path):
    with open(path, errors="replace") as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return [part.split() for part in re.split(r";|\n", text) if part.strip()]


def lef_blocks(path):
    """Each top-level LAYER, VIA and MACRO block of a LEF as (kind, name, statements)."""
    blocks = []
    block = None
    for words in lef_statements(path):
        keyword = words[0].upper()
        if block is None:
            # The kit's technology LEF spells some keywords in mixed case (Via, ViaRULE).
            if keyword in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                block = (keyword, words[1], [])
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = (keyword, words[0], [])
        elif words == ["END", block[1]]:
            blocks.append(block)
            block = None
        else:
            block[2].append(words)
    return blocks


def read_technology(path):
    """Layers in stack order with their type and DC limit, and the fixed vias of the LEF."""
    layers = {}
    order = []
    vias = {}
    for kind, name, body in lef_blocks(path):
        if kind == "LAYER":
            layer = {"name": name, "type": None, "limit": None}
            for words in body:
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    layer["limit"] = float(words[2])
            layers[name] = layer
            if layer["type"] in ("ROUTING", "CUT"):
                order.append(name)
        elif kind == "VIA":
            shapes = []
            current_layer = None
            for words in body:
                if words[0] == "LAYER":
                    current_layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((current_layer, tuple(float(word) for word in words[1:5])))
            vias[name] = shapes
    return layers, order, vias


def read_macro_pins(paths):
    """Size and pin boxes of each macro, by master and pin."""
    masters = {}
    for path in paths:
        for kind, name, body in lef_blocks(path):
            if kind != "MACRO":
                continue
            master = {"width": 0.0, "height": 0.0, "pins": defaultdict(list)}
            masters[name] = master
            pin = current_layer = None
            for words in body:
                if words[0] == "SIZE":
                    master["width"], master["height"] = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    current_layer = words[1]
                elif words[0] == "RECT" and pin:
                    master["pins"][pin].append((current_layer, tuple(float(word) for word in words[1:5])))
    return masters


def place(box, x, y, width, height, orient):
    """A master's box placed at (x, y) in a DEF orientation; width and height are the master's own."""
    x0, y0, x1, y1 = box
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        px, py = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
        corners.append((px, py))
    return (x + min(corners[0][0], corners[1][0]), y + min(corners[0][1], corners[1][1]),
            x + max(corners[0][0], corners[1][0]), y + max(corners[0][1], corners[1][1]))


def def_sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def generated_via(words, dbu):
    """Shapes of a DEF via made by a via rule, relative to its origin."""
    values = {}
    for index, word in enumerate(words):
        if word == "+":
            values[words[index + 1]] = words[index + 2:index + 6]
    cut_x, cut_y = (int(value) / dbu for value in values["CUTSIZE"][:2])
    bottom, cut_layer, top = values["LAYERS"][:3]
    space_x, space_y = (int(value) / dbu for value in values["CUTSPACING"][:2])
    enclosure = [int(value) / dbu for value in values["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
    origin = [int(value) / dbu for value in values.get("ORIGIN", ["0", "0"])[:2]]
    offset = [int(value) / dbu for value in values.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = [(cut_layer, (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y))]
    for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                        (top, enclosure[2:4], offset[2:4])):
        center_x, center_y = origin[0] + shift_x, origin[1] + shift_y
        shapes.append((layer, (center_x - half_x - grow_x, center_y - half_y - grow_y,
                               center_x + half_x + grow_x, center_y + half_y + grow_y)))
    if "PATTERN" in values:
        raise CannotRun(f"via {words[1]} leaves cuts out by a PATTERN, which this check does not count")
    return {"shapes": shapes, "cut_layer": cut_layer, "cuts": rows * columns, "array": f"{rows}x{columns}",
            "cut_area": cut_x * cut_y}


def fixed_via(shapes, layers):
    cuts = [box for layer, box in shapes if layers.get(layer, {}).get("type") == "CUT"]
    cut_layers = {layer for layer, box in shapes if layers.get(layer, {}).get("type") == "CUT"}
    if len(cut_layers) != 1:
        return None
    box = cuts[0]
    return {"shapes": shapes, "cut_layer": cut_layers.pop(), "cuts": len(cuts), "array": f"{len(cuts)} cuts",
            "cut_area": (box[2] - box[0]) * (box[3] - box[1])}


def read_design(path, lef_vias, layers, masters, rails):
    """Supply wires, vias and pin boxes of the rails, from the DEF that sign-off analysed."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    via_masters = {name: fixed_via(shapes, layers) for name, shapes in lef_vias.items()}
    for words in def_sections(text, "VIAS"):
        if "VIARULE" in words:
            via_masters[words[1]] = generated_via(words, dbu)
        else:
            shapes = [(match.group(1), tuple(int(value) / dbu for value in match.groups()[1:]))
                      for match in re.finditer(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) "
                                               r"\( (-?\d+) (-?\d+) \)", " ".join(words))]
            via_masters[words[1]] = fixed_via(shapes, layers)

    # special wiring: paths, vias at their last point, and plain rectangles
    wires = {rail: [] for rail in rails}
    vias = {rail: {} for rail in rails}
    pin_names = {rail: set() for rail in rails}
    for words in def_sections(text, "SPECIALNETS"):
        rail = words[1]
        if rail not in wires:
            continue
        line = " ".join(words)
        head = line.split(" + ")[0]
        pin_names[rail].update(re.findall(r"\( (\S+) (\S+) \)", head))
        if "+ POLYGON" in line:
            raise CannotRun(f"{rail} has polygon wiring, which this check does not read")
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            box = tuple(int(value) / dbu for value in match.groups()[1:])
            wires[rail].append({"layer": match.group(1), "box": box, "kind": "rectangle"})
        for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ SHIELD \S+ | NEW ", line)[1:]:
            part = re.split(r" \+ (?:RECT|POLYGON|USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY|FIXEDBUMP|VOLTAGE) ",
                            part)[0]
            tokens = part.split()
            layer = tokens[0]
            if layer not in layers:
                raise CannotRun(f"{rail} wiring on an unknown layer: {part[:80]}")
            width = int(tokens[1]) / dbu
            shape = re.search(r"\+ SHAPE (\S+)", part)
            kind = shape.group(1).lower() if shape else "wire"
            points = []
            for match in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1)) / dbu
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2)) / dbu
                points.append((x, y))
            half = width / 2
            for first, second in zip(points, points[1:]):
                box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                       max(first[0], second[0]) + half, max(first[1], second[1]) + half)
                wires[rail].append({"layer": layer, "box": box, "kind": kind})
            last = tokens[-1]
            if last in via_masters and points:
                master = via_masters[last]
                if master is None:
                    raise CannotRun(f"via {last} has no cut layer of its own")
                x, y = points[-1]
                # Two identical vias at one place are one array of cuts.
                vias[rail][(last, round(x, 3), round(y, 3))] = {
                    "name": last, "x": x, "y": y, "cut_layer": master["cut_layer"], "cuts": master["cuts"],
                    "array": master["array"], "cut_area": master["cut_area"],
                    "shapes": [(shape_layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                               for shape_layer, box in master["shapes"]],
                }
            elif len(points) < 2:
                raise CannotRun(f"cannot read {rail} wiring: {part[:80]}")

    # block pins of the rails, and the supply pins of macros and pads
    pins = {rail: [] for rail in rails}
    for words in def_sections(text, "PINS"):
        line = " ".join(words)
        net = re.search(r"\+ NET (\S+)", line)
        if not net or net.group(1) not in pins:
            continue
        for port in line.split("+ PORT")[1:] or [line]:
            location = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not location:
                continue
            x, y = (int(value) / dbu for value in location.groups()[:2])
            for match in re.finditer(r"\+ LAYER (\S+) (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     port):
                box = tuple(int(value) / dbu for value in match.groups()[1:])
                pins[net.group(1)].append({"layer": match.group(1), "name": f"block pin {words[1]}", "kind": "block pin",
                                           "box": place(box, x, y, 0.0, 0.0, location.group(3))})
    for words in def_sections(text, "COMPONENTS"):
        master = masters.get(words[2])
        if not master:
            continue
        location = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if not location:
            continue
        x, y = (int(value) / dbu for value in location.groups()[:2])
        instance = words[1].replace("\\", "")
        for rail in rails:
            for pin, shapes in master["pins"].items():
                if ("*", pin) not in pin_names[rail] and (words[1], pin) not in pin_names[rail]:
                    continue
                for layer, box in shapes:
                    pins[rail].append({"layer": layer, "name": f"{instance} pin {pin}", "kind": "cell pin",
                                       "box": place(box, x, y, master["width"], master["height"],
                                                    location.group(3))})
    return wires, vias, pins


class Index:
    """Boxes on one layer, binned for point lookup."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for column in range(int(math.floor(box[0] / BIN)), int(math.floor(box[2] / BIN)) + 1):
            for row in range(int(math.floor(box[1] / BIN)), int(math.floor(box[3] / BIN)) + 1):
                self.bins[(column, row)].append((box, item))

    def at(self, x, y):
        for box, item in self.bins.get((int(math.floor(x / BIN)), int(math.floor(y / BIN))), ()):
            if box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON:
                yield box, item

    def nearest(self, x, y, reach):
        """The item whose box lies closest to (x, y), within reach."""
        best = None
        for column in range(int(math.floor((x - reach) / BIN)), int(math.floor((x + reach) / BIN)) + 1):
            for row in range(int(math.floor((y - reach) / BIN)), int(math.floor((y + reach) / BIN)) + 1):
                for box, item in self.bins.get((column, row), ()):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, item)
        return best[1] if best else None


def read_currents(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no current file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != CURRENT_HEADER:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(CURRENT_HEADER):
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             float(row[6])))
            except ValueError:
                raise CannotRun(f"{path} line {number} cannot be read: {','.join(row)}")
    if not rows:
        raise CannotRun(f"{path} holds no segments")
    return rows


def read_drop(path, rail, supply):
    """Worst static drop of a rail, in volts, with its instance."""
    if not os.path.isfile(path):
        raise CannotRun(f"no voltage file {path}")
    nominal = supply if rail == "VDD" else 0.0
    worst = None
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not all(column in reader.fieldnames for column in VOLTAGE_COLUMNS):
            raise CannotRun(f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                drop = abs(float(row["Voltage"]) - nominal)
            except (TypeError, ValueError):
                raise CannotRun(f"{path} line {number} cannot be read")
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""))
    if worst is None:
        raise CannotRun(f"{path} holds no instance")
    return worst


def judge_rail(rail, rows, wires, vias, pins, layers, order):
    """Worst segment of each metal and worst via array of each cut layer, by share of the allowed current."""
    metal_index = defaultdict(Index)
    for wire in wires:
        metal_index[wire["layer"]].add(wire["box"], ("wire", wire))
    for via in vias.values():
        for layer, box in via["shapes"]:
            if layers[layer]["type"] == "ROUTING":
                metal_index[layer].add(box, ("via metal", via))
    for pin in pins:
        metal_index[pin["layer"]].add(pin["box"], (pin["kind"], pin))
    cut_index = defaultdict(Index)
    for via in vias.values():
        boxes = [box for layer, box in via["shapes"]]
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        cut_index[via["cut_layer"]].add(outline, via)

    segments = defaultdict(int)
    worst_metal = {}
    worst_kind = {}
    unplaced = []
    in_pins = []
    via_current = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        if layer0 not in order or layer1 not in order:
            raise CannotRun(f"{rail}: a segment on an unknown layer, {layer0} to {layer1}")
        if layer0 == layer1:
            horizontal = abs(y1 - y0) <= EPSILON
            vertical = abs(x1 - x0) <= EPSILON
            # A segment takes the width of the shape that holds it and runs its way, preferring
            # the grid's own wires, and the narrowest where several remain.
            best = None
            for box, (kind, item) in metal_index[layer0].at(middle_x, middle_y):
                span_x, span_y = box[2] - box[0], box[3] - box[1]
                if horizontal and not vertical:
                    width, along = span_y, span_x >= span_y
                elif vertical and not horizontal:
                    width, along = span_x, span_y >= span_x
                else:
                    width, along = min(span_x, span_y), True
                inside = all(box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON
                             for x, y in ((x0, y0), (x1, y1)))
                key = (not inside, not along, {"wire": 0, "via metal": 1, "block pin": 2, "cell pin": 3}[kind], width)
                if best is None or key < best[0]:
                    best = (key, width, kind, item)
            if best is None or best[1] <= 0:
                unplaced.append((current, layer0, middle_x, middle_y))
                continue
            _, width, kind, item = best
            if layers[layer0]["limit"] is None:
                raise CannotRun(f"the technology LEF gives {layer0} no DCCURRENTDENSITY")
            density = 1e3 * current / width
            allowed = ALLOWED_SHARE * layers[layer0]["limit"]
            if kind == "wire":
                box = item["box"]
                name = f"{item['kind']} {box[0]:.2f},{box[1]:.2f} to {box[2]:.2f},{box[3]:.2f}"
            elif kind == "via metal":
                name = f"{item['name']} at {item['x']:.2f},{item['y']:.2f}"
            else:
                name = item["name"]
            entry = {"layer": layer0, "name": name, "kind": item["kind"] if kind == "wire" else kind,
                     "at": (middle_x, middle_y), "current": current, "size": width, "value": density,
                     "allowed": allowed, "use": density / allowed}
            if kind == "cell pin":
                in_pins.append(entry)
                continue
            segments[layer0] += 1
            if layer0 not in worst_metal or entry["use"] > worst_metal[layer0]["use"]:
                worst_metal[layer0] = entry
            if entry["kind"] not in worst_kind or entry["use"] > worst_kind[entry["kind"]]["use"]:
                worst_kind[entry["kind"]] = entry
        else:
            first, second = sorted((order.index(layer0), order.index(layer1)))
            if second - first != 2:
                raise CannotRun(f"{rail}: a via segment skips a layer, {layer0} to {layer1}")
            cut_layer = order[first + 1]
            # The solver joins an array to the nearest nodes of its two layers, which can lie a
            # few microns outside it, and splits a large array over several node pairs.
            via = cut_index[cut_layer].nearest(middle_x, middle_y, VIA_REACH)
            if via is None:
                unplaced.append((current, cut_layer, middle_x, middle_y))
                continue
            via_current[(via["name"], round(via["x"], 3), round(via["y"], 3))] += current

    worst_via = {}
    arrays = defaultdict(int)
    for key, current in via_current.items():
        via = vias[key]
        layer = via["cut_layer"]
        if layers[layer]["limit"] is None:
            raise CannotRun(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
        per_cut = 1e3 * current / via["cuts"]
        allowed = ALLOWED_SHARE * layers[layer]["limit"]
        arrays[layer] += 1
        if layer not in worst_via or per_cut / allowed > worst_via[layer]["use"]:
            worst_via[layer] = {"layer": layer, "name": f"{via['array']} {via['name']}",
                                "at": (via["x"], via["y"]), "current": current, "size": via["cuts"],
                                "value": per_cut, "allowed": allowed, "use": per_cut / allowed,
                                "cut_area": via["cut_area"]}
    return worst_metal, worst_kind, segments, worst_via, arrays, unplaced, in_pins


def describe(entry, layers):
    if layers[entry["layer"]]["type"] == "ROUTING":
        return (f"{entry['layer']} {entry['kind']} at {entry['at'][0]:.2f},{entry['at'][1]:.2f}: "
                f"{1e3 * entry['current']:.3f} mA in {entry['size']:.2f} um, {entry['value']:.3f} mA/um "
                f"against {entry['allowed']:.3f}, margin {100 * (1 - entry['use']):.1f}%")
    return (f"{entry['layer']} {entry['name']} at {entry['at'][0]:.2f},{entry['at'][1]:.2f}: "
            f"{1e3 * entry['current']:.3f} mA over {entry['size']} cuts, {entry['value']:.4f} mA a cut "
            f"against {entry['allowed']:.4f}, margin {100 * (1 - entry['use']):.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that sign-off analysed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and pad LEFs for their supply pins")
    parser.add_argument("--report", required=True)
    parser.add_argument("--source", default="", help="the run and commit that the current files come from")
    parser.add_argument("--require", nargs="*", default=list(KINDS), choices=list(KINDS),
                        help="kinds of shape that the grid must have; all of them by default")
    arguments = parser.parse_args()

    lines = [f"Made by scripts/check_em.py from the current and voltage files in {arguments.ir}"
             + (f" ({arguments.source})" if arguments.source else "") + f" and the layout {arguments.def_file}.",
             "The currents are those of the workload that sign-off simulates. The limits are set at 1.25 times the "
             "peak workload, with the kit's DC limit derated to 60% and 70% of that allowed, so at the workload "
             f"{100 * ALLOWED_SHARE:.1f}% of the technology LEF's DCCURRENTDENSITY may flow (0.7 x 0.6 / 1.25), in mA "
             f"per um of width for metal and in mA per cut for vias, and the static drop may reach {DROP_LIMIT_PCT}% "
             "(2% / 1.25). Margin is the share of the allowed current left.", ""]
    failures = []
    try:
        layers, order, lef_vias = read_technology(arguments.tech_lef)
        lef_files = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
        if len(lef_files) < len(arguments.lef):
            raise CannotRun(f"some of the LEFs {' '.join(arguments.lef)} do not exist")
        masters = read_macro_pins(lef_files)
        wires, vias, pins = read_design(arguments.def_file, lef_vias, layers, masters, RAILS)

        header = (f"{'rail':4} {'layer':9} {'worst item':44} {'at (um)':17} {'current':>10} {'width/cuts':>10} "
                  f"{'density':>9} {'allowed':>8} {'use':>7} {'margin':>7}")
        lines += [header, "-" * len(header)]
        summary = []
        for rail in RAILS:
            rows = read_currents(os.path.join(arguments.ir, f"{rail}.current.csv"))
            if not wires[rail]:
                raise CannotRun(f"{arguments.def_file} has no supply wiring for {rail}")
            worst_metal, worst_kind, segments, worst_via, arrays, unplaced, in_pins = judge_rail(
                rail, rows, wires[rail], vias[rail], pins[rail], layers, order)
            for layer in GRID_LAYERS:
                if not segments.get(layer):
                    failures.append(f"{rail} has no segments on {layer}")
            if unplaced:
                worst = max(unplaced)
                failures.append(f"{rail}: {len(unplaced)} segments lie on no wire, via or pin of the DEF "
                                f"(largest {1e3 * worst[0]:.3f} mA on {worst[1]} at {worst[2]:.2f},{worst[3]:.2f})")

            for entry in [worst_metal[layer] for layer in order if layer in worst_metal] + \
                         [worst_via[layer] for layer in order if layer in worst_via]:
                metal = layers[entry["layer"]]["type"] == "ROUTING"
                size = f"{entry['size']:.2f} um" if metal else f"{entry['size']}"
                lines.append(f"{rail:4} {entry['layer']:9} {entry['name'][:44]:44} "
                             f"{entry['at'][0]:8.2f},{entry['at'][1]:8.2f} {1e3 * entry['current']:7.3f} mA "
                             f"{size:>10} {entry['value']:9.4f} {entry['allowed']:8.4f} {100 * entry['use']:6.1f}% "
                             f"{100 * (1 - entry['use']):6.1f}%")
                if entry["use"] > 1:
                    failures.append(f"{rail} {entry['layer']} {entry['name']} at {entry['at'][0]:.2f},"
                                    f"{entry['at'][1]:.2f} carries {100 * entry['use']:.1f}% of its allowed current")
            stripe = max(worst_metal.values(), key=lambda entry: entry["use"], default=None)
            via = max(worst_via.values(), key=lambda entry: entry["use"], default=None)
            if stripe is None or via is None:
                raise CannotRun(f"{rail} has no stripe or via in its current file")

            drop, instance = read_drop(os.path.join(arguments.ir, f"{rail}.voltage.csv"), rail, SUPPLY_VOLTS)
            drop_pct = 100 * drop / SUPPLY_VOLTS
            if drop_pct > DROP_LIMIT_PCT:
                failures.append(f"{rail} drops {drop_pct:.3f}% of the supply, over {DROP_LIMIT_PCT}%")
            summary.append(f"{rail} worst stripe: {describe(stripe, layers)}")
            summary.append(f"{rail} worst via: {describe(via, layers)}")
            for kind, label in KINDS.items():
                if kind in worst_kind:
                    summary.append(f"{rail} worst {label}: {describe(worst_kind[kind], layers)}")
                elif kind in arguments.require:
                    raise CannotRun(f"{rail} has no {label} in its current file")
            summary.append(f"{rail} worst via array: {describe(via, layers)}")
            summary.append(f"{rail} static drop: {1e3 * drop:.2f} mV, {drop_pct:.3f}% of {SUPPLY_VOLTS} V "
                           f"against {DROP_LIMIT_PCT}%, at {instance}")

            # The kit's cut limits are per cut. LEF syntax would read them per square micron.
            by_area = max(((entry["value"] / (layers[entry["layer"]]["limit"] * entry["cut_area"]), entry)
                           for entry in worst_via.values()), key=lambda pair: pair[0])
            summary.append(f"{rail} per-area reading: the worst share would be {100 * by_area[0]:.0f}% of "
                           f"{layers[by_area[1]['layer']]['limit'] * by_area[1]['cut_area']:.4f} mA a cut "
                           f"on {by_area[1]['layer']}")
            summary.append(f"{rail}: {sum(segments.values())} metal segments and {sum(arrays.values())} via arrays "
                           f"judged, {len(unplaced)} segments unplaced")
            if in_pins:
                pin = max(in_pins, key=lambda entry: entry["use"])
                summary.append(f"{rail}: {len(in_pins)} segments run only through cell, macro or pad pins and are not "
                               f"judged; the largest would be {100 * pin['use']:.0f}% ({pin['layer']} {pin['name']} "
                               f"at {pin['at'][0]:.2f},{pin['at'][1]:.2f})")
        lines += [""] + summary
    except CannotRun as error:
        failures.append(f"cannot run: {error}")

    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append("EM and IR check: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
