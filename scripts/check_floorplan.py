#!/usr/bin/env python3
"""Floorplan and scan targets, checked on a placed or routed DEF."""

import argparse
import glob
import os
import re
import sys

# pad sides of the interface's Ports table, and the supply pads of the floorplan
SIDES = {
    "west": ["adc_clk"] + [f"adc_data_{bit}" for bit in range(12)]
    + ["iovdd_west", "iovss_west", "vdd_west", "vss_west"],
    "east": ["llr_clk", "llr_valid", "llr_sos"] + [f"llr_data_{bit}" for bit in range(8)]
    + ["iovdd_east", "iovss_east", "vdd_east", "vss_east"],
    "south": ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "test_mode", "scan_en"]
    + [f"scan_in_{bit}" for bit in range(4)] + [f"scan_out_{bit}" for bit in range(4)]
    + ["vdd_south", "vss_south"],
    "north": ["vdd_north0", "vss_north0", "vdd_north1", "vss_north1"],
}
MACROS = ["fifo_ram0", "fifo_ram1", "fft_ram0", "fft_ram1", "eq_ram", "state_ram", "pp_ram0", "pp_ram1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap|antenna)")
EPSILON = 1e-3


def read_settings(path):
    """The plain 'set name value' lines of a Tcl settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                text = match.group(2)
                try:
                    values[match.group(1)] = float(text)
                except ValueError:
                    values[match.group(1)] = text
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    sizes[master] = {"class": "", "width": 0.0, "height": 0.0}
                elif master and words[0] == "CLASS":
                    sizes[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE":
                    sizes[master]["width"] = float(words[1])
                    sizes[master]["height"] = float(words[3])
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"text": text}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))

    design["components"] = []
    for words in statements(text, "COMPONENTS"):
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) / design["dbu"]
                component["y"] = int(words[index + 3]) / design["dbu"]
                component["orient"] = words[index + 5]
        design["components"].append(component)

    design["blockages"] = []
    for words in statements(text, "BLOCKAGES"):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        numbers = [int(word) / design["dbu"] for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append((kind, layer, numbers[-4:]))

    design["special_shapes"] = wires(text, "SPECIALNETS", design["dbu"])
    design["signal_shapes"] = wires(text, "NETS", design["dbu"])
    design["nets"] = {}
    for words in statements(text, "NETS"):
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][words[1]] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def wires(text, section, dbu):
    """Every routed segment and via of a net section, as (net, layer, box or point)."""
    shapes = []
    for words in statements(text, section):
        net = words[1]
        line = " ".join(words)
        for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ NOSHIELD | NEW ", line)[1:]:
            tokens = part.split()
            if not tokens or tokens[0] not in ROUTING_LAYERS + ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]:
                continue
            layer = tokens[0]
            width = int(tokens[1]) / dbu if section == "SPECIALNETS" and re.fullmatch(r"\d+", tokens[1]) else 0.0
            points = []
            for match in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1)) / dbu
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2)) / dbu
                points.append((x, y))
            half = width / 2
            for first, second in zip(points, points[1:]):
                box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                       max(first[0], second[0]) + half, max(first[1], second[1]) + half)
                shapes.append((net, layer, box))
            if len(points) == 1:
                x, y = points[0]
                shapes.append((net, layer, (x, y, x, y)))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
            if rect:
                x0, y0, x1, y1 = (int(value) / dbu for value in rect.groups())
                x, y = points[0] if points else (0.0, 0.0)
                shapes.append((net, layer, (x + x0, y + y0, x + x1, y + y1)))
    return shapes


def overlaps(box, other):
    """True where two boxes share area, or a point lies strictly inside a box."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] or (
        box[0] == box[2] and other[0] < box[0] < other[2] and other[1] < box[1] < other[3])


def covers(box, other):
    return (box[0] <= other[0] + EPSILON and box[1] <= other[1] + EPSILON
            and box[2] >= other[2] - EPSILON and box[3] >= other[3] - EPSILON)


def component_box(component, sizes):
    size = sizes[component["master"]]
    width, height = size["width"], size["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def trace_chain(design, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], or None where the chain is open.

    Between two flops the chain may pass repair buffers, inverter pairs and a lockup latch, and
    its end passes the AND gate with scan_en before the scan output pad."""
    by_pin = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            by_pin[pin] = net
    masters = {component["name"]: component["master"] for component in design["components"]}
    end = (f"u_pad_scan_out_{chain}", "c2p")
    net = by_pin.get((f"u_pad_scan_in_{chain}", "p2c"))
    flops = 0
    visited = set()
    while net:
        targets = []
        reached_end = False
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design["nets"][current]:
                master = masters.get(inst, "")
                if (inst, pin) == end:
                    reached_end = True
                elif pin == "SCD" and master.startswith("sg13g2_sdfrbp"):
                    targets.append(inst)
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    frontier.append(by_pin.get((inst, "X")))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    frontier.append(by_pin.get((inst, "Y")))
                elif pin == "D" and master == "sg13g2_dllrq_1" and inst.startswith("scan_lockup"):
                    frontier.append(by_pin.get((inst, "Q")))
                elif pin == "B" and master.startswith("sg13g2_and2") and inst.startswith("scan_out_gate"):
                    frontier.append(by_pin.get((inst, "X")))
            frontier = [item for item in frontier if item]
        if reached_end and not targets:
            return flops
        if len(targets) != 1:
            return None
        flops += 1
        net = by_pin.get((targets[0], "Q"))
    return None


def check(design, settings, numbers, sizes):
    failures = []
    notes = []
    components = design["components"]

    core = (numbers["core_x0"], numbers["core_y0"], numbers["core_x1"], numbers["core_y1"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({component["master"] for component in components if component["master"] not in sizes})
    if unknown:
        failures.append(f"masters missing from the LEFs: {' '.join(unknown)}")
        return failures, notes

    # Utilization may sit 2 points either side of the target on the routed design, which is
    # the spread of the 15 to 20% growth in tree and repair that sized the core. A placed
    # design still lacks that growth, so its window reaches lower by the flow's growth setting.
    cell_area = 0.0
    macro_area = 0.0
    for component in components:
        size = sizes[component["master"]]
        area = size["width"] * size["height"]
        if size["class"].startswith("BLOCK"):
            macro_area += area
        elif size["class"].startswith("CORE") and not NOT_COUNTED.match(component["master"]):
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    routed = bool(design["signal_shapes"])
    low = target - tolerance - (0.0 if routed else settings["growth"] * cell_area / core_area)
    high = target + tolerance
    notes.append(f"utilization {100 * utilization:.2f}% of the {'routed' if routed else 'placed'} design, "
                 f"window {100 * low:.2f} to {100 * high:.2f}% (cells {cell_area:.0f} um2, "
                 f"macros {macro_area:.0f} um2, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um)")
    if not low - 1e-9 <= utilization <= high + 1e-9:
        failures.append(f"utilization {100 * utilization:.2f}% is outside {100 * low:.2f} to {100 * high:.2f}%")
    if abs((core[2] - core[0]) - (core[3] - core[1])) > settings["row_height"]:
        failures.append("core is not square to within a row")

    # keep-out
    keepout = (numbers["keepout_x0"], numbers["keepout_y0"], numbers["keepout_x1"], numbers["keepout_y1"])
    fraction = settings["keepout_fraction"]
    if (abs(keepout[2] - core[2]) > EPSILON or abs(keepout[3] - core[3]) > EPSILON
            or keepout[2] - keepout[0] < fraction * (core[2] - core[0]) - EPSILON
            or keepout[3] - keepout[1] < fraction * (core[3] - core[1]) - EPSILON):
        failures.append("keep-out is not a fifth of the core edge in the northeast corner")
    for row in design["rows"]:
        box = tuple(value / design["dbu"] for value in row)
        if overlaps(box, keepout):
            failures.append(f"a row reaches into the keep-out at ({box[0]:.2f} {box[1]:.2f})")
            break
    for component in components:
        if component["status"] and overlaps(component_box(component, sizes), keepout):
            failures.append(f"cell {component['name']} lies in the keep-out")
    for net, layer, box in design["special_shapes"]:
        if overlaps(box, keepout):
            failures.append(f"supply wire of {net} on {layer} lies in the keep-out")
            break
    for net, layer, box in design["signal_shapes"]:
        if overlaps(box, keepout):
            failures.append(f"signal wire of {net} on {layer} lies in the keep-out")
            break
    covered = {layer for kind, layer, box in design["blockages"] if kind == "LAYER" and covers(box, keepout)}
    if not any(kind == "PLACEMENT" and covers(box, keepout) for kind, layer, box in design["blockages"]):
        failures.append("keep-out has no hard placement blockage")
    for layer in ROUTING_LAYERS:
        if layer not in covered:
            failures.append(f"keep-out has no routing blockage on {layer}")

    # pads
    die = design["die"]
    by_name = {component["name"]: component for component in components}
    for side, pads in SIDES.items():
        for pad in pads:
            component = by_name.get(f"u_pad_{pad}")
            if component is None or not component["status"]:
                failures.append(f"pad u_pad_{pad} is missing or unplaced")
                continue
            box = component_box(component, sizes)
            gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1],
                    "north": die[3] - box[3]}
            if min(gaps, key=gaps.get) != side:
                failures.append(f"pad u_pad_{pad} is not on the {side} side")
            if side == "east" and box[3] > keepout[1]:
                failures.append(f"pad u_pad_{pad} is not below the keep-out")
            if side == "north" and box[2] > (die[0] + die[2]) / 2:
                failures.append(f"pad u_pad_{pad} is not on the west half of the north edge")
    clock_pad = by_name.get("u_pad_clk")
    if clock_pad and clock_pad["status"]:
        box = component_box(clock_pad, sizes)
        if abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2) > settings["pad_width"]:
            failures.append("pad u_pad_clk is not in the middle of the south edge")

    # macros
    found = []
    for component in components:
        if not sizes[component["master"]]["class"].startswith("BLOCK"):
            continue
        name = component["name"]
        match = re.search(r"(?:^|/)(" + "|".join(MACROS) + r")/u_sram$", name)
        found.append(match.group(1) if match else name)
        if not component["status"]:
            failures.append(f"macro {name} is not placed")
            continue
        orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270",
                  "FW": "MXR90", "FE": "MYR90"}[component["orient"]]
        if orient not in ("R0", "MX"):
            failures.append(f"macro {name} is {orient}, not R0 or MX")
        box = component_box(component, sizes)
        if not covers(core, box):
            failures.append(f"macro {name} lies outside the core")
    if sorted(found) != sorted(MACROS):
        failures.append(f"macros found: {' '.join(sorted(found))}")

    # scan chains
    chains = int(settings["scan_chains"])
    lengths = [trace_chain(design, chain) for chain in range(chains)]
    stitched = any(("SCD" in pin) for pins in design["nets"].values() for _, pin in pins)
    if not stitched:
        notes.append("scan chains are not stitched yet")
    elif None in lengths:
        failures.append(f"scan chains are open: {lengths}")
    else:
        notes.append(f"scan chains of {lengths} flops")
        if max(lengths) - min(lengths) > 1:
            failures.append(f"scan chains differ by more than one flop: {lengths}")
        flops = sum(1 for component in components if component["master"].startswith("sg13g2_sdfrbp"))
        if sum(lengths) != flops:
            failures.append(f"chains hold {sum(lengths)} of {flops} scan flops")

    # routing layers
    if settings["signal_layer_bottom"] != "Metal1" or settings["signal_layer_top"] != "Metal5":
        failures.append("signal routing layers are not Metal1 to Metal5")
    upper = {layer for net, layer, box in design["signal_shapes"] if layer in ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")}
    if upper:
        failures.append(f"signal wires on {' '.join(sorted(upper))}")
    return failures, notes


def rotate_macro(path, wrapper, output):
    """A copy of the DEF with one macro turned R90, as a bad input for the check."""
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(rf"^(\s*- \S*{wrapper}\\?/u_sram \S+ \+ \w+ \( -?\d+ -?\d+ \) )(\w+)( ;)", re.M)
    text, count = pattern.subn(r"\1W\3", text)
    if count != 1:
        sys.exit(f"no macro {wrapper} in {path}")
    with open(output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--numbers")
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--rotate-macro")
    parser.add_argument("--write-def")
    arguments = parser.parse_args()

    if arguments.rotate_macro:
        rotate_macro(arguments.def_file, arguments.rotate_macro, arguments.write_def)
        return 0

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")]
    lefs += glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))
    sizes = read_lef_sizes(lefs)
    settings = read_settings(arguments.settings)
    numbers = read_settings(arguments.numbers)
    design = read_def(arguments.def_file)

    failures, notes = check(design, settings, numbers, sizes)
    if arguments.require_chains and any("not stitched" in note for note in notes):
        failures.append("scan chains are not stitched")
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
