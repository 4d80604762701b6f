#!/usr/bin/env python3
"""Digest of every layer of a GDS from its shapes, and the compare of a GDS with committed digests."""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def stop(message):
    print(f"gds layers: FAIL: {message}")
    sys.exit(1)


def kit_layer_names(path):
    if path is None:
        if not os.environ.get("PDK_ROOT"):
            stop("PDK_ROOT is not set, so the kit's layer names can't be read")
        path = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"can't read the kit's layer properties {path}: {error}")

    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        stop(f"no layer names in {path}")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"can't read {path}: {error}")
    if layout.cells() == 0:
        stop(f"{path} holds no cell")
    return layout


def shape_line(shape):
    # A box and a rectangle drawn as a polygon give the same line, as in the masks.
    if shape.is_box():
        box = shape.box
        return f"({box.left},{box.bottom};{box.left},{box.top};{box.right},{box.top};{box.right},{box.bottom})"
    if shape.is_polygon() or shape.is_simple_polygon():
        return str(shape.polygon)
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text_string!r} {shape.text_trans}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge pair {shape.edge_pair}"
    stop(f"a shape of an unknown kind: {shape}")


def instance_line(name, instance):
    line = f"{name} {instance.cplx_trans}"
    if instance.is_regular_array():
        line += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return line


def layer_digests(layout):
    """One SHA-256 per layer/datatype, with the number of cells and shapes that hold it.

    Every cell whose subtree holds the layer adds its own shapes on the layer and its placements
    of such cells, each sorted, so a placement in the top cell changes the digest of every
    layer that the placed cell holds.
    """
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)

    # own shapes of each cell, by layer
    own = {}
    shape_count = {}
    for cell in layout.each_cell():
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(shape_line(shape) for shape in shapes.each())
            own[(cell.cell_index(), index)] = "".join(line + "\n" for line in lines).encode()
            shape_count[index] = shape_count.get(index, 0) + len(lines)

    # placements of each cell, grouped by the placed cell
    placements = {}
    for cell in layout.each_cell():
        by_child = {}
        for instance in cell.each_inst():
            child = instance.cell_index
            by_child.setdefault(child, []).append(instance_line(layout.cell_name(child), instance))
        placements[cell.cell_index()] = {
            child: "".join("place " + line + "\n" for line in sorted(lines)).encode()
            for child, lines in by_child.items()}

    # layers held by each cell's subtree
    held = {}
    for cell_index in layout.each_cell_bottom_up():
        layer_set = {index for index in layers if (cell_index, index) in own}
        for child in placements[cell_index]:
            layer_set |= held[child]
        held[cell_index] = layer_set

    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    in_name_order = sorted(names, key=lambda cell_index: names[cell_index])
    digests = {}
    for index, key in layers.items():
        digest = hashlib.sha256()
        cells = 0
        for cell_index in in_name_order:
            if index not in held[cell_index]:
                continue
            cells += 1
            digest.update(f"cell {names[cell_index]}\n".encode())
            digest.update(own.get((cell_index, index), b""))
            for child in sorted(placements[cell_index], key=lambda child: names[child]):
                if index in held[child]:
                    digest.update(placements[cell_index][child])
        if cells:
            digests[key] = (cells, shape_count.get(index, 0), digest.hexdigest())
    return digests


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_key(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_digests(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"can't read the digests {path}: {error}")
    digests = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        key = layer_key(fields[0]) if fields else None
        if (len(fields) != 5 or key is None or not fields[2].isdigit() or not fields[3].isdigit()
                or not re.fullmatch(r"[0-9a-f]{64}", fields[4])):
            stop(f"{path} line {number} is not a layer digest: {line}")
        if key in digests:
            stop(f"{path} line {number} repeats the layer {fields[0]}")
        digests[key] = (int(fields[2]), int(fields[3]), fields[4])
    if not digests:
        stop(f"{path} holds no layer digest")
    return digests


def digest_gds(path, names):
    start = time.time()
    layout = read_layout(path)
    read_time = time.time() - start
    digests = layer_digests(layout)
    print(f"gds layers: {path}: {len(digests)} layers, {layout.cells()} cells, read in {read_time:.1f} s, "
          f"digested in {time.time() - start - read_time:.1f} s")
    return layout, digests


def label(key, names):
    return f"{key[0]}/{key[1]} {names.get(key, '-')}"


def write_digests(arguments):
    names = kit_layer_names(arguments.layer_properties)
    layout, digests = digest_gds(arguments.gds, names)
    tops = ", ".join(cell.name for cell in layout.top_cells())
    source = arguments.source or os.path.basename(arguments.gds)
    with open(arguments.output, "w") as file:
        file.write(f"# Layer digests of {source}, written by scripts/gds_layers.py digest "
                   f"(GDS SHA-256 {file_sha256(arguments.gds)}, top cell {tops}). Edit the generator, not this file.\n")
        file.write("# Each SHA-256 covers the layer's shapes in database units and the placements of every cell that "
                   "holds it, sorted by cell name, so header dates and cell order don't count.\n")
        file.write("# layer name cells shapes sha256\n")
        for key in sorted(digests):
            cells, shapes, sha = digests[key]
            file.write(f"{key[0]}/{key[1]} {names.get(key, '-')} {cells} {shapes} {sha}\n")
    print(f"gds layers: wrote {len(digests)} layer digests to {arguments.output}")


def planned_layers(text, names):
    numbers = set()
    for name in filter(None, (part.strip() for part in (text or "").split(","))):
        matched = {key[0] for key, kit_name in names.items() if kit_name.split(".")[0] == name}
        if not matched:
            stop(f"the planned mask {name} is no layer of the kit")
        numbers |= matched
    return numbers


def compare(arguments, planned_text):
    names = kit_layer_names(arguments.layer_properties)
    planned = planned_layers(planned_text, names)
    base = read_digests(arguments.digests)
    _, current = digest_gds(arguments.gds, names)

    lines = []
    changed = []
    failures = []
    equal = 0
    for key in sorted(set(base) | set(current)):
        if key not in current:
            failures.append(f"{label(key, names)} is missing")
        elif key not in base:
            failures.append(f"{label(key, names)} is new")
        elif base[key][2] != current[key][2]:
            shapes = f"{base[key][1]} shapes in the base, {current[key][1]} now"
            if key[0] in planned:
                changed.append(label(key, names))
                lines.append(f"gds layers: {label(key, names)} differs, a planned mask ({shapes})")
            else:
                failures.append(f"{label(key, names)} differs ({shapes})")
        else:
            equal += 1
    lines += [f"gds layers: FAIL: {failure}" for failure in failures]
    if failures:
        lines.append(f"gds layers: FAIL: {len(failures)} of {len(base)} base layers differ outside the planned masks "
                     f"or are missing or new, {equal} equal")
    elif changed:
        lines.append(f"gds layers: PASS: {equal} of {len(base)} base layers equal, only planned masks differ: "
                     + ", ".join(changed))
    else:
        lines.append(f"gds layers: PASS: all {len(base)} base layers equal")

    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write(f"# {arguments.gds} against {arguments.digests}, planned masks: {planned_text or 'none'}\n")
            file.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def add_box(arguments):
    key = layer_key(arguments.layer)
    corners = [float(value) for value in arguments.box.split(",")]
    if key is None or len(corners) != 4:
        stop("--layer takes LAYER/DATATYPE and --box X1,Y1,X2,Y2 in um")
    layout = read_layout(arguments.gds)
    top = layout.top_cell()
    top.shapes(layout.layer(*key)).insert(db.DBox(*corners))
    layout.write(arguments.output)
    print(f"gds layers: {arguments.output}: a box {arguments.box} um on {arguments.layer} in {top.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties (default: from PDK_ROOT)")
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest", help="write one digest per layer")
    digest.add_argument("gds")
    digest.add_argument("--output", required=True)
    digest.add_argument("--source", help="the build that wrote the GDS, for the file's first line")

    changed = commands.add_parser("compare", help="allow differences on the planned masks only")
    changed.add_argument("digests")
    changed.add_argument("gds")
    changed.add_argument("--planned", required=True, help="layer names, such as Metal1,Via1,Metal2")
    changed.add_argument("--report")

    same = commands.add_parser("check", help="demand every layer equal")
    same.add_argument("digests")
    same.add_argument("gds")
    same.add_argument("--report")

    copy = commands.add_parser("add-box", help="write a copy with one box added in the top cell")
    copy.add_argument("gds")
    copy.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    copy.add_argument("--box", required=True, help="X1,Y1,X2,Y2 in um")
    copy.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "digest":
        write_digests(arguments)
    elif arguments.command == "compare":
        sys.exit(compare(arguments, arguments.planned))
    elif arguments.command == "check":
        sys.exit(compare(arguments, ""))
    else:
        add_box(arguments)


if __name__ == "__main__":
    main()
