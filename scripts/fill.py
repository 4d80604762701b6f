#!/usr/bin/env python3
"""Seal ring, metal fill and Activ and GatPoly fill for the chip GDS, in tiles."""

import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

# Fill units, in um. A front-end unit is a GatPoly square over a smaller Activ square, as
# the kit's own fill draws them, so that both layers gain from the little free area outside
# the rows. Every kind fills with its large unit first and its small one in what is left.
FEOL_SIZES = (5.0, 2.2)
FEOL_ACTIV_INSET = 0.3
FEOL_SPACING = 0.8
FEOL_CLEARANCE = 1.1
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (39, 0),
               (46, 21)]

# name, GDS layer, clearance to drawn metal and to TRANS, then the units in the order they
# fill, as width, height and spacing. Routing leaves few gaps wide enough for a square, so
# after the squares the lower metals take 1 um strips along their routing direction.
# Metal1 and Metal2 squares are packed closer than those above, since the pads and macros
# block them over much of the die, while Metal3 to Metal5 end a few points under their 60%
# maximum. Metal2 ends closest to its 35% minimum, so narrower strips and small squares take
# the gaps between its vertical wires, 0.45 um apart, just over the deck's 0.42 um. Its
# squares keep 0.9 um, because at 0.45 um the open keep-out and pad fillers reach 82% and
# 75%, and an 800 um window over the northeast corner reaches 77%, over the 75% maximum,
# once it slides off the 400 um steps that the deck checks.
METALS = [
    ("Metal1", 8, 0.5, 1.0, [(5.0, 5.0, 1.2), (2.0, 2.0, 0.6), (5.0, 1.0, 0.6)]),
    ("Metal2", 10, 0.5, 1.0, [(5.0, 5.0, 0.9), (2.0, 5.0, 0.45), (1.0, 5.0, 0.45), (2.0, 2.0, 0.45),
                              (1.0, 2.0, 0.45), (1.0, 1.0, 0.45)]),
    ("Metal3", 30, 0.5, 1.0, [(5.0, 5.0, 2.0), (2.0, 2.0, 0.6), (5.0, 1.0, 0.6)]),
    ("Metal4", 50, 0.5, 1.0, [(5.0, 5.0, 2.0), (2.0, 2.0, 0.6), (1.0, 5.0, 0.6)]),
    ("Metal5", 67, 0.5, 1.0, [(5.0, 5.0, 2.0), (2.0, 2.0, 0.6), (5.0, 1.0, 0.6)]),
    ("TopMetal1", 126, 3.2, 4.9, [(10.0, 10.0, 3.2)]),
    ("TopMetal2", 134, 3.2, 4.9, [(10.0, 10.0, 3.2)]),
]
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TILE = 200.0
GRID = 5  # manufacturing grid, in database units

layout = None
top = None
envelope = None
rows = None
blocked_layers = {}


def micron(value):
    return int(round(value * 1000))


def flat(box, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


def cell_outlines(box, layer=None):
    """Boxes of the cells near box: all of them, or those whose master blocks the layer."""
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            continue
        if layer is not None and layer not in blocked_layers.get(name, ()):
            continue
        region.insert(instance.bbox())
    return region


def fill_units(area, width, height, spacing):
    """Units that fit in area, and the area left over at spacing from every one of them.

    The fill runs in units of the manufacturing grid, on an area shrunk by one grid step, so
    that every unit lands on the grid and stays inside the area once scaled back. The area
    left over is the whole area less every kept unit grown by the spacing, so that a later,
    smaller unit keeps the spacing from units in every polygon of the area, diagonal
    neighbours across a blockage's corner included, and not only from those in its own."""
    scratch = db.Layout()
    scratch.dbu = GRID * layout.dbu
    unit = scratch.create_cell("unit")
    target = scratch.create_cell("target")

    def steps(value):
        return micron(value) // GRID

    footprint = db.Box(0, 0, steps(width), steps(height))
    target.fill_region(area.sized(-GRID).transformed(db.ICplxTrans(1.0 / GRID)), unit.cell_index(), footprint,
                       db.Vector(steps(width + spacing), 0), db.Vector(0, steps(height + spacing)), None, None,
                       db.Vector(steps(spacing), steps(spacing)), None)
    units = db.Region()
    units.merged_semantics = False
    for instance in target.each_inst():
        for trans in instance.cell_inst.each_trans():
            units.insert(footprint.moved(trans.disp))

    # Each polygon of the area gets its own origin, so units on both sides of a narrow
    # blockage can come closer than the spacing. One unit of each such pair is dropped.
    dropped = set()
    crowded = units.space_check(steps(spacing))
    if not crowded.is_empty():
        dropped = {(polygon.bbox().left, polygon.bbox().bottom)
                   for polygon in units.interacting(crowded.second_edges()).each()}
    corners = [(box.left * GRID, box.bottom * GRID) for box in (polygon.bbox() for polygon in units.each())
               if (box.left, box.bottom) not in dropped]
    kept = db.Region([db.Box(x, y, x + micron(width), y + micron(height)) for x, y in corners])
    return corners, area - kept.sized(micron(spacing)), len(dropped)


def fill_kind(area, units):
    placed = []
    dropped = 0
    for width, height, spacing in units:
        corners, area, crowded = fill_units(area, width, height, spacing)
        placed.append(corners)
        dropped += crowded
    return placed, dropped


def fill_tile(tile):
    x, y = tile
    box = db.Box(micron(x), micron(y), micron(x + TILE), micron(y + TILE))
    inner = db.Region(box) & envelope
    result = {"dropped": {}}
    if inner.is_empty():
        return result

    # Each tile keeps half its smallest spacing from its edges, so units of neighbouring tiles
    # are never closer than that.
    # Activ and GatPoly stay out of every cell and row, clear of all front-end shapes.
    clearance = micron(FEOL_CLEARANCE)
    reach = box.enlarged(clearance + micron(2), clearance + micron(2))
    keepout = cell_outlines(reach) + (rows & db.Region(reach))
    for spec in FEOL_LAYERS:
        index = layout.find_layer(*spec)
        if index is not None:
            keepout += db.Region(top.shapes(index)) & db.Region(reach)
    half = micron(FEOL_SPACING) // 2
    area = (inner & db.Region(box.enlarged(-half, -half))) - keepout.sized(clearance)
    result["feol"], result["dropped"]["Activ+GatPoly"] = fill_kind(
        area, [(size, size, FEOL_SPACING) for size in FEOL_SIZES])

    # metals, clear of drawn metal, TRANS and the obstructions of macros and pads
    for name, number, clearance, trans_clearance, units in METALS:
        near = box.enlarged(micron(max(clearance, trans_clearance)) + 1, micron(max(clearance, trans_clearance)) + 1)
        drawn = db.Region()
        for datatype in (0, 2, 23, 24):
            drawn += flat(near, (number, datatype))
        drawn += flat(near, NO_METAL_FILL) + cell_outlines(near, number)
        blocked = drawn.sized(micron(clearance)) + flat(near, TRANS).sized(micron(trans_clearance))
        half = micron(min(unit[2] for unit in units)) // 2
        area = (inner & db.Region(box.enlarged(-half, -half))) - blocked
        result[name], result["dropped"][name] = fill_kind(area, units)
    return result


def read_lef(lef_paths):
    """Metal layers that each master blocks, and the height of each site. A logic cell blocks
    Metal1, a macro or pad every layer of its LEF obstructions, and a spacer (filler, decap,
    pad filler, corner) none, since its drawn metal alone keeps fill away."""
    numbers = {metal[0]: metal[1] for metal in METALS}
    heights = {}
    for path in lef_paths:
        text = open(path).read()
        for site, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+\S+\s+BY\s+(\S+)", text, re.M | re.S):
            heights[site] = micron(float(height))
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            cell_class = re.search(r"^\s*CLASS\s+(\w+)\s*(\w*)", body, re.M)
            kind = cell_class.groups() if cell_class else ("", "")
            if kind[1] == "SPACER":
                blocked_layers[macro] = set()
                continue
            blocked_layers[macro] = {numbers["Metal1"]}
            if kind[0] in ("BLOCK", "PAD"):
                for obstruction in re.findall(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S):
                    for layer in re.findall(r"LAYER\s+(\S+)", obstruction):
                        if layer in numbers:
                            blocked_layers[macro].add(numbers[layer])
    return heights


def read_def(def_path, heights):
    """Row areas, which filler cells take in the routed design, and the keep-out box, the
    placement blockage that every routing layer's blockage repeats."""
    text = open(def_path).read()
    region = db.Region()
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        site, x, y, count, step = match.group(1), *(int(value) for value in match.groups()[1:])
        region.insert(db.Box(x, y, x + count * step, y + heights[site]))
    keepout = None
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        rectangle = r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        top_metal = set(re.findall(r"LAYER TopMetal2 " + rectangle, blockages.group(0)))
        for corners in re.findall(r"PLACEMENT " + rectangle, blockages.group(0)):
            if corners in top_metal:
                keepout = db.Box(*(int(value) for value in corners))
    return region.merged(), keepout


def main():
    global layout, top, envelope, rows
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--seal-ring", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    rows, keepout = read_def(arguments.def_path, read_lef(arguments.lef))

    # seal ring, drawn flat in the top cell
    ring = db.Layout()
    ring.read(arguments.seal_ring)
    ring_top = ring.top_cell()
    for index in ring.layer_indexes():
        region = db.Region(ring_top.begin_shapes_rec(index))
        if not region.is_empty():
            top.shapes(layout.layer(ring.get_info(index))).insert(region)
    seal = ring_top.dbbox_per_layer(ring.find_layer(39, 4))
    envelope = db.Region(ring_top.begin_shapes_rec(ring.find_layer(39, 0))).merged().holes()
    die = top.dbbox_per_layer(layout.find_layer(189, 4))
    print(f"seal ring {seal}, {seal.width():.2f} um square, around the die {die}")

    # tiles over the inside of the ring, shared between the workers
    bounds = envelope.bbox().to_dtype(layout.dbu)
    tiles = []
    y = bounds.bottom
    while y < bounds.top:
        x = bounds.left
        while x < bounds.right:
            tiles.append((x, y))
            x += TILE
        y += TILE
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = pool.map(fill_tile, tiles, chunksize=1)
    print(f"fill: {len(tiles)} tiles of {TILE:.0f} um, {time.time() - start:.0f} s")

    # fill shapes, flat in the top cell
    counts = {}
    inset = micron(FEOL_ACTIV_INSET)
    poly = top.shapes(layout.layer(5, 22))
    activ = top.shapes(layout.layer(1, 22))
    for result in results:
        for size, corners in zip(FEOL_SIZES, result.get("feol", [])):
            side = micron(size)
            for x, y in corners:
                poly.insert(db.Box(x, y, x + side, y + side))
                activ.insert(db.Box(x + inset, y + inset, x + side - inset, y + side - inset))
            counts["Activ+GatPoly"] = counts.get("Activ+GatPoly", 0) + len(corners)
        for name, number, _, _, units in METALS:
            shapes = top.shapes(layout.layer(number, 22))
            for (width, height, _), corners in zip(units, result.get(name, [])):
                for x, y in corners:
                    shapes.insert(db.Box(x, y, x + micron(width), y + micron(height)))
                counts[name] = counts.get(name, 0) + len(corners)
    dropped = {}
    for result in results:
        for name, count in result["dropped"].items():
            dropped[name] = dropped.get(name, 0) + count
    for name, count in counts.items():
        print(f"  {name:14s} {count} units, {dropped.get(name, 0)} dropped as crowded")

    # the northeast keep-out holds fill only
    failed = False
    if keepout is None:
        print("FAIL: no keep-out blockage in the DEF")
        failed = True
    else:
        # Cells in the rows below and beside it reach in by their rails and wells, so cells are
        # judged by their outlines, and wires and vias by every shape.
        inside = keepout.enlarged(-1, -1)
        boundary = layout.find_layer(189, 4)
        others = 0
        for instance in top.each_overlapping_inst(inside):
            cell = layout.cell(instance.cell_index)
            outline = cell.bbox_per_layer(boundary) if not cell.name.startswith("VIA_") else cell.bbox()
            if outline.transformed(instance.cplx_trans).overlaps(inside):
                others += 1
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 22 or (info.layer, info.datatype) in ((189, 4), (39, 4)):
                continue
            others += sum(1 for _ in top.shapes(index).each_overlapping(inside))
        shares = []
        for name, spec in [("GatPoly", (5, 22)), ("Activ", (1, 22))] + [(m[0], (m[1], 22)) for m in METALS]:
            filled = db.Region(top.begin_shapes_rec_touching(layout.layer(*spec), keepout)) & db.Region(keepout)
            shares.append(f"{name} {100 * filled.area() / keepout.area():.1f}%")
        print(f"keep-out {keepout.to_dtype(layout.dbu)}: {others} shapes other than fill; fill {', '.join(shares)}")
        if others:
            print("FAIL: the keep-out holds shapes other than fill")
            failed = True

    layout.write(arguments.output)
    print(f"written {arguments.output}, {time.time() - start:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
