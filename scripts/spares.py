"""Spare cells of a netlist or DEF, unused or taken into the logic by an ECO."""

import re
from collections import namedtuple

# inputs and outputs of the kit cells that a spare group holds
PINS = {
    "nand2": (("A", "B"), ("Y",)),
    "nor2": (("A", "B"), ("Y",)),
    "inv": (("A",), ("Y",)),
    "mux2": (("A0", "A1", "S"), ("X",)),
    "xor2": (("A", "B"), ("X",)),
    "a21oi": (("A1", "A2", "B1"), ("Y",)),
    "dfrbp": (("CLK", "D", "RESET_B"), ("Q", "Q_N")),
    "tiehi": ((), ("L_HI",)),
    "tielo": ((), ("L_LO",)),
    "antennanp": (("A",), ()),
}
TIES = ("tiehi", "tielo")
DIODES = ("antennanp",)
SPARE = re.compile(r"spare_(\d+)_\w+$")

Spare = namedtuple("Spare", "name group master used detail")


def cell_kind(master):
    """The cell family without the kit prefix and drive strength (sg13g2_nor2_1 is nor2)."""
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):]) if master.startswith("sg13g2_") else master


def is_flop(master):
    return cell_kind(master) == "dfrbp"


def sort_spares(cells, external):
    """Every spare_NN_* cell with its group and use. cells maps a name to (master, {pin: net})
    and external holds the nets that reach a port."""
    users = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            users.setdefault(net, []).append((name, pin))
    tie_nets = set()
    for name, (master, pins) in cells.items():
        if cell_kind(master) in TIES:
            tie_nets.update(net for pin, net in pins.items() if pin in PINS[cell_kind(master)][1])

    spares = {}
    ties = []
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        kind = cell_kind(master)
        if kind not in PINS:
            raise ValueError(f"spare {name} is a {master}, which has no pin list here")
        inputs, outputs = PINS[kind]
        strange = sorted(set(pins) - set(inputs) - set(outputs))
        if strange:
            raise ValueError(f"spare {name} ({master}) has pins {', '.join(strange)} that a {kind} lacks")
        group = match.group(1)
        if kind in TIES:
            ties.append((name, master, group, pins))
            continue
        if kind in DIODES:
            nets = sorted(set(pins.values()))
            spares[name] = Spare(name, group, master, bool(nets), f"on {', '.join(nets)}" if nets else "")
            continue

        # off the tie nets, or driving anything
        notes = []
        for pin in inputs:
            if pin not in pins:
                notes.append(f"{pin} open")
            elif pins[pin] not in tie_nets:
                notes.append(f"{pin} on {pins[pin]}")
        driving = False
        for pin in outputs:
            net = pins.get(pin)
            if net is not None and (len(users[net]) > 1 or net in external):
                notes.append(f"{pin} drives {net}")
                driving = True
        if notes and not driving:
            notes.append("drives nothing")
        spares[name] = Spare(name, group, master, bool(notes), ", ".join(notes))

    # A tie cell stays a spare while it holds only unused spare inputs.
    for name, master, group, pins in ties:
        notes = []
        for net in sorted(set(pins.values())):
            if net in external:
                notes.append(f"drives port {net}")
            for load, pin in users[net]:
                if load == name:
                    continue
                if load not in spares or spares[load].used or pin not in PINS[cell_kind(cells[load][0])][0]:
                    notes.append(f"drives {load}/{pin}")
        spares[name] = Spare(name, group, master, bool(notes), ", ".join(notes))
    return spares


def group_counts(spares):
    """Unused and used cells of each group."""
    counts = {}
    for spare in spares.values():
        unused, used = counts.get(spare.group, (0, 0))
        counts[spare.group] = (unused, used + 1) if spare.used else (unused + 1, used)
    return counts


def short_groups(spares, cells_per_group):
    """Groups whose unused and used cells do not add up to the planned group."""
    return {group: unused + used for group, (unused, used) in group_counts(spares).items()
            if unused + used != cells_per_group}


def summary(spares, where):
    """Report lines: the count, then each used cell with what took it."""
    used = sorted(spare.name for spare in spares.values() if spare.used)
    groups = len(group_counts(spares))
    lines = [f"spares: {len(spares) - len(used)} of {len(spares)} cells in {groups} groups unused in {where}, "
             f"{len(used)} used"]
    lines += [f"spare used: {name} ({spares[name].master}): {spares[name].detail}" for name in used]
    return lines


# Verilog netlist as written by the layout: one instance a statement, pins by name
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^(){}\s]*)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def read_verilog(path):
    """Cells and port nets of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError(f"{path} has assign statements, which this reader does not follow")
    cells = {}
    for master, name, body in STATEMENT.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                for index, bit in enumerate(reversed([bit.strip() for bit in net[1:-1].split(",")])):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        if PIN.sub("", body).replace(",", "").strip():
            raise ValueError(f"cannot read the pins of {name} in {path}")
        cells[name] = (master, pins)
    ports = set(PORT.findall(text))
    external = {net for pins in (pins for _, pins in cells.values()) for net in pins.values()
                if net.split("[")[0] in ports}
    return cells, external


def read_def(path):
    """Cells, port nets, places in microns and each net's pins in the file's order, of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section or not nets:
        raise ValueError(f"{path} has no COMPONENTS or NETS section")
    cells = {}
    places = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section.group(1), re.M):
        cells[name] = (master, {})
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    external = set()
    users = {}
    for net, connections in re.findall(r"^\s*- (\S+)([^;+]*)", nets.group(1), re.M):
        users[net] = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            if instance == "PIN":
                external.add(net)
            elif instance in cells:
                cells[instance][1][pin] = net
                users[net].append((instance, pin))
            else:
                raise ValueError(f"net {net} in {path} names an instance {instance} that is not placed")
    return cells, external, places, users
