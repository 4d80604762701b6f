#!/usr/bin/env python3
"""Wiring of the metal-only ECO on the routed DEF: branches cut, routed stubs joined."""
import argparse
import re
import sys

PLANNED = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


class CutError(Exception):
    pass


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_lef(paths, units):
    widths = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width and re.search(r"TYPE\s+ROUTING", body):
                widths[name] = round(float(width.group(1)) * units)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            shapes = []
            for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                    x1, y1, x2, y2 = (round(float(value) * units) for value in rect.split())
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if shapes:
                vias[name] = shapes
    return widths, vias


def split_def(path):
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"no NETS section in {path}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    entries = re.findall(r"^    - .*?;\n", text[start.end():end.start()], re.M | re.S)
    if len(entries) != int(start.group(1)):
        fail(f"{path}: {len(entries)} nets read, {start.group(1)} declared")
    return text[:start.start()], entries, text[end.start():], int(units.group(1))


def parse_net(entry):
    header, _, routing = entry.partition("+ ROUTED")
    header = header.strip().rstrip(";").strip()
    name = header.split()[1]
    pins = re.findall(r"\( (\S+) (\S+) \)", header.split("+")[0])
    options = " ".join(part.strip() for part in header.split("+")[1:]) or "USE SIGNAL"
    elements = []
    if routing:
        routing = routing.strip().rstrip(";").strip()
        elements = [element.strip() for element in re.split(r"\s+NEW\s+", routing)]
    return name, pins, options.strip(), elements


def write_net(name, pins, options, elements):
    lines = [f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + f" + {options}"]
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
    return "\n".join(lines) + " ;\n"


def shapes_of(element, widths, vias):
    """Rectangles (layer, x1, y1, x2, y2) of one routing element."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens.pop(0)
    shapes = []
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                width = widths[layer]
                start_extension = point[2] if point[2] is not None else width // 2
                end_extension = extension if extension is not None else width // 2
                if point[1] == y:
                    low, high = sorted((point[0], x))
                    low -= start_extension if point[0] <= x else end_extension
                    high += end_extension if point[0] <= x else start_extension
                    shapes.append((layer, low, y - width // 2, high, y + width // 2))
                elif point[0] == x:
                    low, high = sorted((point[1], y))
                    low -= start_extension if point[1] <= y else end_extension
                    high += end_extension if point[1] <= y else start_extension
                    shapes.append((layer, x - width // 2, low, x + width // 2, high))
                else:
                    fail(f"diagonal wire in: {element}")
            point = (x, y, extension)
            index = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            index += 7
        elif token in vias:
            via_layers = []
            for via_layer, x1, y1, x2, y2 in vias[token]:
                shapes.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                if via_layer not in via_layers:
                    via_layers.append(via_layer)
            metals = [name for name in via_layers if name in widths]
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
        else:
            fail(f"element not understood: {element}")
    return shapes


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def connected(first, second):
    return any(touch(a, b) for a in first for b in second)


def components(items):
    """Groups of the given shape lists that touch, as lists of indexes."""
    groups = []
    seen = set()
    for start in range(len(items)):
        if start in seen:
            continue
        group = [start]
        seen.add(start)
        todo = [start]
        while todo:
            current = todo.pop()
            for other in range(len(items)):
                if other not in seen and connected(items[current], items[other]):
                    seen.add(other)
                    group.append(other)
                    todo.append(other)
        groups.append(group)
    return groups


def cut_branches(name, elements, pin_shapes, moved_shapes, widths, vias):
    """Removes the wiring that served only pins that left the net, back to where it branches."""
    shapes = [shapes_of(element, widths, vias) for element in elements]
    pins = list(pin_shapes.values())
    patch = [" RECT " in element for element in elements]

    def pins_joined(without):
        items = [shapes[index] for index in range(len(elements)) if index not in without] + pins
        groups = components(items)
        pin_indexes = set(range(len(items) - len(pins), len(items)))
        return any(pin_indexes <= set(group) for group in groups)

    # The branch grows from the moved pins for as long as the pins that stay remain joined.
    branch = {index for index in range(len(elements)) if not patch[index]
              and connected(shapes[index], moved_shapes)}
    if not pins_joined(branch):
        raise CutError(f"net {name}: the wire at a moved pin also joins the pins that stay")
    growing = True
    while growing:
        growing = False
        for index in range(len(elements)):
            if index in branch or patch[index] or any(connected(shapes[index], pin) for pin in pins):
                continue
            if any(connected(shapes[index], shapes[other]) for other in branch) and pins_joined(branch | {index}):
                branch.add(index)
                growing = True
    kept = [index for index in range(len(elements)) if index not in branch]
    for index in list(kept):
        if patch[index] and not any(connected(shapes[index], shapes[other]) for other in kept
                                    if other != index and not patch[other]):
            kept.remove(index)
            branch.add(index)
    removed = [elements[index] for index in sorted(branch)]

    # A straight wire that ran on into the branch now ends at its last joint.
    result = []
    for index in kept:
        element = elements[index]
        match = re.fullmatch(r"(\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", element)
        if match and any(connected(shapes[index], shapes[other]) for other in branch):
            layer = match.group(1)
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            axis = 0 if y1 == y2 else 1
            start, end = sorted(((x1, y1)[axis], (x2, y2)[axis]))
            joints = []
            for other in [shapes[other] for other in kept if other != index] + pins:
                for rect in other:
                    if any(touch(own, rect) for own in shapes[index]):
                        centre = (rect[1 + axis] + rect[3 + axis]) // 2
                        joints.append(min(max(centre, start), end))
            low, high = min(joints), max(joints)
            if (low, high) != (start, end):
                if high == low:
                    raise CutError(f"net {name}: {element} would shrink to a point")
                if axis == 0:
                    element = f"{layer} ( {low} {y1} ) ( {high} * )"
                else:
                    element = f"{layer} ( {x1} {low} ) ( * {high} )"
                removed.append(f"{elements[index]} (shortened to {element})")
        result.append(element)

    # every pin left on the net must still be reached, in one piece
    items = [shapes_of(element, widths, vias) for element in result] + pins
    groups = components(items)
    if len(groups) != 1:
        raise CutError(f"net {name} falls into {len(groups)} pieces after the cut")
    return result, removed


def read_pins(path):
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        inst, pin, layer, x1, y1, x2, y2 = line.split()
        pins.setdefault((inst, pin), []).append((layer, int(x1), int(y1), int(x2), int(y2)))
    return pins


def reconnections_for(trace, nor, inv, pin_nets):
    cut_inst, cut_pin = trace["cut_pin"]
    wanted = [(nor, "A", trace["busy_net"][0]), (nor, "B", trace["done_net"][0]), (nor, "Y", "eco1_status_busy_n")]
    if trace["cut_polarity"][0] == "1":
        wanted.append((cut_inst, cut_pin, "eco1_status_busy_n"))
    else:
        wanted += [(inv, "A", "eco1_status_busy_n"), (inv, "Y", "eco1_status_busy"), (cut_inst, cut_pin, "eco1_status_busy")]
    return [(inst, pin, pin_nets.get((inst, pin), "-"), net) for inst, pin, net in wanted]


def apply(entries, index_of, reconnections, pins, widths, vias):
    nets = {}
    for inst, pin, old, new in reconnections:
        for net in (old, new):
            if net != "-" and net not in nets:
                nets[net] = parse_net(entries[index_of[net]]) if net in index_of else (net, [], "USE SIGNAL", [])
        if old != "-":
            nets[old][1].remove((inst, pin))
        nets[new][1].append((inst, pin))

    # Pins that join a net now have no wire yet, so the cut judges only the pins it had.
    report = []
    joining = {(new, inst, pin) for inst, pin, _, new in reconnections}
    for net in sorted(nets):
        name, net_pins, options, elements = nets[net]
        if elements and any(old == net for _, _, old, _ in reconnections):
            staying = {}
            for inst, pin in net_pins:
                if (net, inst, pin) not in joining:
                    if (inst, pin) not in pins:
                        fail(f"no shape of pin {inst} {pin}")
                    staying[(inst, pin)] = pins[(inst, pin)]
            moved = [shape for inst, pin, old, _ in reconnections if old == net for shape in pins[(inst, pin)]]
            elements, removed = cut_branches(net, elements, staying, moved, widths, vias)
            for element in elements:
                if connected(shapes_of(element, widths, vias), moved):
                    raise CutError(f"net {net}: {element} still touches a pin that left the net")
            nets[net] = (name, net_pins, options, elements)
            report.append(f"{net}: {len(removed)} wiring elements cut or shortened")
            report.extend(f"  {element}" for element in removed)
    return nets, report


def prepare(arguments):
    head, entries, tail, units = split_def(arguments.definition)
    widths, vias = read_lef(arguments.lef, units)
    pins = read_pins(arguments.pins)
    trace = {line.split()[0]: line.split()[1:] for line in open(arguments.trace) if line.strip()}
    index_of = {entry.split()[1]: position for position, entry in enumerate(entries)}
    pin_nets = {}
    for entry in entries:
        name, net_pins, _, _ = parse_net(entry)
        for key in net_pins:
            pin_nets[key] = name

    # The nearest gates come first. A gate is passed over where the tie net runs through its
    # input pin on the way to others, since that tie net could not keep its wiring.
    choice = None
    for nor in trace["nor2"]:
        for inv in trace["inv"] or [None]:
            reconnections = reconnections_for(trace, nor, inv, pin_nets)
            try:
                nets, report = apply(entries, index_of, reconnections, pins, widths, vias)
            except CutError as error:
                print(f"spares {nor} {inv or ''}: passed over, {error}")
                continue
            choice = reconnections
            break
        if choice:
            break
    if not choice:
        fail("no spare gates of the group can be taken without rerouting a tie net")

    for net in sorted(nets):
        entry = write_net(*nets[net])
        if net in index_of:
            entries[index_of[net]] = entry
        else:
            entries.append(entry)
    with open(arguments.output, "w") as output:
        output.write(head + f"NETS {len(entries)} ;\n" + "".join(entries) + tail)
    with open(arguments.reconnections, "w") as output:
        output.write("# instance pin old_net new_net\n")
        output.write("".join(" ".join(entry) + "\n" for entry in choice))
    gaining = {new for _, _, _, new in choice}
    with open(arguments.route, "w") as output:
        output.write("\n".join(sorted(gaining)) + "\n")
    with open(arguments.touched, "w") as output:
        output.write("\n".join(sorted(nets)) + "\n")
    print("".join(f"reconnect: {' '.join(entry)}\n" for entry in choice) + "\n".join(report))
    print(f"nets touched: {len(nets)} ({', '.join(sorted(nets))}); to route: {', '.join(sorted(gaining))}")


def join(arguments):
    head, entries, tail, units = split_def(arguments.definition)
    widths, vias = read_lef(arguments.lef, units)
    _, prepared, _, _ = split_def(arguments.prepared)
    _, routed, _, _ = split_def(arguments.routed)
    base_names = {entry.split()[1]: position for position, entry in enumerate(entries)}
    prepared = {entry.split()[1]: parse_net(entry) for entry in prepared}
    routed = {entry.split()[1]: parse_net(entry) for entry in routed}
    touched = [line.strip() for line in open(arguments.touched) if line.strip()]
    route = {line.strip() for line in open(arguments.route) if line.strip()}
    stubs = {}
    anchors = {}
    for line in open(arguments.stubs):
        if line.strip():
            stub, parent, layer, x1, y1, x2, y2 = line.split()
            stubs.setdefault(parent, []).append(stub)
            anchors[(parent, stub, layer, x1, y1, x2, y2)] = 0

    # The routing session may leave only the shorts between a stub's pin and the shape that
    # it was drawn over, which are one net once joined.
    report = open(arguments.drc).read()
    for block in re.split(r"(?=violation type:)", report):
        if not block.strip():
            continue
        match = re.search(r"violation type: Short\s+srcs: net:(\S+) net:(\S+)\s+bbox = \(([\d.]+), ([\d.]+)\) - "
                          r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)\s*$", block)
        key = None
        if match:
            first, second, x1, y1, x2, y2, layer = match.groups()
            corners = [str(round(float(value) * units)) for value in (x1, y1, x2, y2)]
            for parent, stub in ((first, second), (second, first)):
                if (parent, stub, layer, *corners) in anchors:
                    key = (parent, stub, layer, *corners)
        if key is None:
            fail(f"the routing session left a violation: {' '.join(block.split())}")
        anchors[key] += 1
    added_total = 0
    for net in touched:
        name, pins, options, elements = prepared[net]
        if net not in route:
            entries[base_names[net]] = write_net(name, pins, options, elements)
            print(f"{net}: cut only")
            continue
        if net in stubs:
            # held in the routing session, and joined by its stubs
            added = []
            for stub in stubs[net]:
                if stub not in routed or not routed[stub][3]:
                    fail(f"stub {stub} of {net} has no wiring")
                added += routed[stub][3]
        else:
            if net not in routed:
                fail(f"net {net} is not in the routed DEF")
            _, routed_pins, _, routed_elements = routed[net]
            if sorted(routed_pins) != sorted(pins):
                fail(f"net {net} has other pins after routing")
            own = [tuple(sorted(shapes_of(element, widths, vias))) for element in elements]
            new = [tuple(sorted(shapes_of(element, widths, vias))) for element in routed_elements]
            missing = [elements[index] for index, shape in enumerate(own) if shape not in new]
            if missing:
                fail(f"the router changed wiring of {net} that is held: {missing[:3]}")
            added = [routed_elements[index] for index, shape in enumerate(new) if shape not in own]
        layers = {rect[0] for element in added for rect in shapes_of(element, widths, vias)}
        if not layers <= PLANNED:
            fail(f"net {net} gained wiring on {', '.join(sorted(layers - PLANNED))}")
        length = sum(max(rect[3] - rect[1], rect[4] - rect[2]) for element in added
                     for rect in shapes_of(element, widths, vias) if rect[0].startswith("Metal"))
        print(f"{net}: {len(added)} wiring elements added on {', '.join(sorted(layers)) or 'no layer'}, "
              f"{length / units:.1f} um of metal")
        added_total += len(added)
        entry = write_net(name, pins, options, elements + added)
        if net in base_names:
            entries[base_names[net]] = entry
        else:
            entries.append(entry)
    with open(arguments.output, "w") as output:
        output.write(head + f"NETS {len(entries)} ;\n" + "".join(entries) + tail)
    print(f"joined: {len(touched)} nets, {added_total} wiring elements added")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
step = commands.add_parser("prepare", help="reconnect the pins and cut the branches that served moved pins")
step.add_argument("--def", dest="definition", required=True)
step.add_argument("--lef", nargs="+", required=True)
step.add_argument("--trace", required=True)
step.add_argument("--pins", required=True)
step.add_argument("--reconnections", required=True, help="written: the chosen reconnections")
step.add_argument("--output", required=True)
step.add_argument("--route", required=True, help="nets that need new wire")
step.add_argument("--touched", required=True, help="every net that changed")
step = commands.add_parser("join", help="take the routed stubs into the base DEF")
step.add_argument("--def", dest="definition", required=True)
step.add_argument("--lef", nargs="+", required=True)
step.add_argument("--prepared", required=True)
step.add_argument("--routed", required=True)
step.add_argument("--route", required=True)
step.add_argument("--stubs", required=True, help="stub nets and the nets that they join")
step.add_argument("--drc", required=True, help="violations that the routing session left")
step.add_argument("--touched", required=True)
step.add_argument("--output", required=True)
arguments = parser.parse_args()
prepare(arguments) if arguments.command == "prepare" else join(arguments)
