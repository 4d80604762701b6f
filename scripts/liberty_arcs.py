#!/usr/bin/env python3
"""Hand-off Liberty of the chip from OpenSTA's timing model and the arcs measured beside it."""

import argparse
import json
import re
import sys
from collections import defaultdict

# The chip's pins are the bond side of its pads, which run on the pad ring supply.
SIGNAL_SUPPLIES = ("IOVDD", "IOVSS")


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def name(self):
        match = re.match(r'\s*\w+\s*\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.group(1) if match else ""

    def kind(self):
        return re.match(r"\s*(\w+)", self.head).group(1)

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*%s\s*:\s*(.*?);?\s*$" % key, item)
                if match:
                    return match.group(1).strip().strip('"')
        return None


# write_timing_model puts one statement or group head on a line, and ends its area line
# without a semicolon, so the file is read by lines.
def parse(path):
    root = Group("file")
    stack = [root]
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.endswith("{"):
            group = Group(text[:-1].strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif text == "}":
            stack.pop()
            if not stack:
                sys.exit(f"FAIL: {path} line {number}: a brace closes nothing")
        else:
            stack[-1].items.append(text)
    if len(stack) != 1:
        sys.exit(f"FAIL: {path}: {len(stack) - 1} groups left open")
    return root


def write(group, handle, depth=0):
    for item in group.items:
        if isinstance(item, Group):
            handle.write("  " * depth + item.head + " {\n")
            write(item, handle, depth + 1)
            handle.write("  " * depth + "}\n")
        else:
            handle.write("  " * depth + item + "\n")


def numbers(values):
    return ", ".join("%.5f" % value for value in values)


def pins_of(cell):
    found = {}
    for group in cell.groups():
        if group.kind() == "pin":
            found[group.name()] = group
        elif group.kind() == "bus":
            found.update(pins_of(group))
    return found


# measured arcs, the late and early delays of each output arc apart
def read_arcs(paths):
    delays = defaultdict(lambda: defaultdict(dict))
    checks = defaultdict(dict)
    for path in paths:
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[0] not in ("delay", "early", "check"):
                sys.exit(f"FAIL: {path} line {number} not understood: {line.strip()}")
            kind, pin, related, timing_type, sense, edge, load, value, slew = fields
            if kind == "check":
                checks[(pin, related, timing_type)][edge] = float(value)
                continue
            pick = max if kind == "delay" else min
            table = delays[(pin, related, timing_type, kind)][edge]
            if float(load) in table and table[float(load)][2] != sense:
                # both edges of the input reach this edge of the output
                previous = table[float(load)]
                table[float(load)] = (pick(previous[0], float(value)), pick(previous[1], float(slew)), "non_unate")
            else:
                table[float(load)] = (float(value), float(slew), sense)
    for pin, related, timing_type, kind in list(delays):
        other = "early" if kind == "delay" else "delay"
        if (pin, related, timing_type, other) not in delays:
            sys.exit(f"FAIL: the {timing_type} arc from {related} to {pin} has no {other} delays")
    return delays, checks


# OpenSTA keeps only the first of two timing groups with the same related pin, type and
# condition, so the early group carries an always-true SDF condition of its own.
def delay_group(related, timing_type, tables, templates, early):
    group = Group("timing()")
    group.items.append(f'related_pin : "{related}";')
    senses = {point[2] for table in tables.values() for point in table.values()}
    if timing_type == "combinational":
        sense = senses.pop() if len(senses) == 1 else "non_unate"
        group.items.append(f"timing_sense : {sense};")
    group.items.append(f"timing_type : {timing_type};")
    if early:
        group.items.append("sdf_cond : \"1'b1\";")
    for edge in ("rise", "fall"):
        if edge not in tables:
            continue
        loads = sorted(tables[edge])
        template = templates.setdefault(tuple(loads), f"board_load_{len(templates) + 1}")
        for table, column in ((f"cell_{edge}", 0), (f"{edge}_transition", 1)):
            values = Group(f"{table}({template})")
            values.items.append(f'index_1("{numbers(loads)}");')
            values.items.append(f'values("{numbers(tables[edge][load][column] for load in loads)}");')
            group.items.append(values)
    return group


def check_group(related, timing_type, values):
    group = Group("timing()")
    group.items.append(f'related_pin : "{related}";')
    group.items.append(f"timing_type : {timing_type};")
    for edge in ("rise", "fall"):
        if edge in values:
            table = Group(f"{edge}_constraint(scalar)")
            table.items.append(f'values("{values[edge]:.5f}");')
            group.items.append(table)
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    parser.add_argument("--arcs", nargs="+", required=True, help="arcs measured in the corner's sessions")
    parser.add_argument("--pad-liberty", required=True, help="the kit's pad Liberty of the corner, for its voltages")
    parser.add_argument("--bond-pads", required=True, help="bond pad record, whose chip box gives the area")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    root = parse(args.model)
    library = root.groups("library")[0]
    cell = library.groups("cell")[0]

    # area over the seal ring
    x0, y0, x1, y1 = json.load(open(args.bond_pads))["chip"]
    area = (x1 - x0) * (y1 - y0)
    cell.items = [item for item in cell.items if not (isinstance(item, str) and item.startswith("area"))]
    cell.items.insert(0, f"area : {area:.3f};")

    # supplies as pg_pins at the corner's voltages
    voltages = {}
    for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)", open(args.pad_liberty).read()):
        voltages[name.lower()] = float(value)
    pins = pins_of(cell)
    supplies = [name for name in pins if name.lower() in voltages and pins[name].attribute("direction") == "input"
                and not pins[name].groups("timing")]
    if sorted(supplies) != ["IOVDD", "IOVSS", "VDD", "VSS"]:
        sys.exit(f"FAIL: supply pins {sorted(supplies)} in {args.model}, IOVDD IOVSS VDD VSS expected")
    position = cell.items.index(pins[supplies[0]])
    cell.items = [item for item in cell.items if item not in [pins[name] for name in supplies]]
    for name in reversed(sorted(supplies)):
        voltage = voltages[name.lower()]
        group = Group(f"pg_pin({name})")
        group.items.append(f"pg_type : {'primary_power' if voltage > 0 else 'primary_ground'};")
        group.items.append(f'voltage_name : "{name}";')
        cell.items.insert(position, group)
    anchor = next(index for index, item in enumerate(library.items) if isinstance(item, str)
                  and item.startswith("nom_voltage"))
    for name in reversed(sorted(supplies)):
        library.items.insert(anchor + 1, f"voltage_map ({name}, {voltages[name.lower()]:g});")
    for name, pin in pins.items():
        if name not in supplies:
            pin.items.insert(1, f'related_power_pin : "{SIGNAL_SUPPLIES[0]}";')
            pin.items.insert(2, f'related_ground_pin : "{SIGNAL_SUPPLIES[1]}";')

    # Every input is the pad pin of an input pad, so it takes that pin's capacitance with its
    # early and late ranges, which the board's driver then sees as in the flat timing.
    match = re.search(r'cell\s*\(\s*"?sg13g2_IOPadIn"?\s*\)\s*\{.*?pin\s*\(\s*"?pad"?\s*\)\s*\{(.*?)\}',
                      open(args.pad_liberty).read(), re.S)
    loads = [line.strip() for line in match.group(1).split("\n")
             if re.match(r"\s*(rise_|fall_)?capacitance", line)] if match else []
    if len([line for line in loads if "_range" in line]) != 2:
        sys.exit(f"FAIL: no capacitance ranges of the input pad's pad pin in {args.pad_liberty}")
    for name, pin in pins.items():
        if name not in supplies and pin.attribute("direction") == "input":
            position = next(index for index, item in enumerate(pin.items) if isinstance(item, str)
                            and item.startswith("capacitance"))
            pin.items[position:position + 1] = loads

    # measured arcs replace the model's own of the same pin, related pin and type
    # Each output arc is written twice, with the late and with the early delays, because a
    # timer takes the late figure from the largest arc between two pins and the early one
    # from the smallest.
    delays, checks = read_arcs(args.arcs)
    templates = {}
    original = {name: pin.groups("timing") for name, pin in pins.items()}
    replaced = added = 0
    measured = [(key[:3], key[3], content) for key, content in sorted(delays.items(), key=lambda entry:
                (entry[0][:3], entry[0][3] != "delay"))] + [(key, "check", content) for key, content in checks.items()]
    for (pin_name, related, timing_type), kind, content in measured:
        if pin_name not in pins:
            sys.exit(f"FAIL: measured pin {pin_name} is not in {args.model}")
        pin = pins[pin_name]
        old = [group for group in original[pin_name] if group.attribute("related_pin") == related
               and group.attribute("timing_type") == timing_type]
        replaced += len([group for group in old if group in pin.items])
        pin.items = [item for item in pin.items if item not in old]
        added += 1
        if kind == "check":
            pin.items.append(check_group(related, timing_type, content))
        else:
            pin.items.append(delay_group(related, timing_type, content, templates, kind == "early"))

    # Every output arc must have its early twin, and every setup check its hold, so that
    # hold at the board is never optimistic. rst_n has no hold, because it asserts
    # asynchronously and every mode cuts its hold. test_mode has no arc at all, because
    # every mode holds it constant.
    for name, pin in pins.items():
        groups = [(group.attribute("related_pin"), group.attribute("timing_type")) for group in pin.groups("timing")]
        if pin.attribute("direction") == "output":
            for arc in set(groups):
                if groups.count(arc) != 2:
                    sys.exit(f"FAIL: {name} has {groups.count(arc)} {arc[1]} arcs from {arc[0]}, a late and an "
                             "early one expected")
        elif name != "rst_n":
            for related, timing_type in groups:
                if timing_type.startswith("setup_") and not any(other == related and kind.startswith("hold_")
                                                                  for other, kind in groups):
                    sys.exit(f"FAIL: {name} has a setup check against {related} and no hold")

    # A pin's timing groups go in a fixed order, by related pin and then type, because the
    # timer writes a model's arcs in an order that changes from run to run. Late and early
    # twins keep their own order.
    for pin in pins.values():
        positions = [index for index, item in enumerate(pin.items) if isinstance(item, Group) and item.kind() == "timing"]
        ordered = sorted((pin.items[index] for index in positions),
                         key=lambda group: (group.attribute("related_pin") or "", group.attribute("timing_type") or ""))
        for index, group in zip(positions, ordered):
            pin.items[index] = group

    anchor = max(index for index, item in enumerate(library.items) if isinstance(item, Group)
                 and item.kind() == "lu_table_template")
    for loads, name in sorted(templates.items(), key=lambda entry: entry[1], reverse=True):
        template = Group(f"lu_table_template({name})")
        template.items.append("variable_1 : total_output_net_capacitance;")
        template.items.append(f'index_1("{numbers(loads)}");')
        library.items.insert(anchor + 1, template)
    for index, item in enumerate(library.items):
        if isinstance(item, str) and item.startswith("comment"):
            library.items[index] = (f'comment : "plrx_chip at the {args.corner} corner, func mode, scan pins, irq '
                                    f'and llr_clk from shift; written by flow/views.tcl and scripts/liberty_arcs.py";')

    with open(args.output, "w") as handle:
        write(root, handle)
    print(f"{args.output}: area {area:.1f} um2 of the chip box, supplies {' '.join(sorted(supplies))}, "
          f"{added} measured arcs, late and early apart, {replaced} of the model's replaced")


if __name__ == "__main__":
    main()
