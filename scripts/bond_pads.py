# bond pads on the pad ring, drawn with the kit's bond pad cell

import json
import re
import sys

import klayout.db as db
import pya


# KLayout ends a script that calls sys.exit with a message with status 0, so a fatal error
# prints its message and exits with 1.
def stop(message):
    print(message, flush=True)
    sys.exit(1)


# Geometry, in um. The bond pad is square TopMetal2 with the kit's passivation opening
# inside it, and stands gap um outside the pad cell's outer edge, where a TopMetal2 bridge
# joins it to the cell's pad strip. The specification's Floorplan chapter derives the values.
SIZE = float(globals().get("size", "70"))
GAP = float(globals().get("gap", "5"))
SEAL_CLEARANCE = float(globals().get("seal_clearance", "25"))
EDGE_TOLERANCE = 1.0
STRIP_LENGTH = 70.0
STRIP_DEPTH = 3.0
TOP_METAL2 = (134, 0)
TOP_METAL2_PIN = (134, 2)
TOP_METAL2_TEXT = (134, 25)
PASSIV = (9, 0)
EDGE_SEAL = (39, 0)

# Metal fill keeps 10 um from a bond pad on every metal, as the kit's cell would draw it. The
# cell's own exclusion also covers GatPoly, and its nofill squares merge along an edge at
# our pitch into a strip over the kit's largest GatPoly nofill (GFil.i), so the front-end
# fill is kept away by the bond pad's outline alone.
NOFILL_MARGIN = 10.0
NOFILL_METALS = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def micron(value):
    return int(round(value * 1000))


# pad masters and their sizes from the LEFs
pad_sizes = {}
for path in lefs.split():
    text = open(path).read()
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        cell_class = re.search(r"^\s*CLASS\s+PAD\s*(\w*)", body, re.M)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
        if cell_class and cell_class.group(1) != "SPACER" and size:
            pad_sizes[macro] = (micron(float(size.group(1))), micron(float(size.group(2))))

# die, pad cells and ports from the routed DEF
text = open(globals()["def"]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
if units != 1000:
    stop(f"FAIL: the DEF has {units} units per um, 1000 expected")
die = db.Box(*(int(value) for value in re.search(
    r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()))

components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
pads = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    if master not in pad_sizes:
        continue
    width, height = pad_sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    pads.append((name, master, db.Box(int(x), int(y), int(x) + width, int(y) + height)))

pins = re.search(r"^PINS.*?^END PINS", text, re.M | re.S).group(0)
ports = []
for block in re.split(r"\n\s*- ", pins)[1:]:
    port, net = re.match(r"(\S+) \+ NET (\S+)", block).groups()
    use = re.search(r"\+ USE (\w+)", block)
    for x0, y0, x1, y1, x, y in re.findall(
            r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
            block):
        box = db.Box(int(x0), int(y0), int(x1), int(y1)).moved(db.Vector(int(x), int(y)))
        ports.append((port, net, use.group(1) if use else "SIGNAL", box))

# the kit's bond pad, one variant for every pad
layout = db.Layout()
layout.read(gds)
layout.technology_name = "sg13g2"
top = layout.top_cell()
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    stop("FAIL: the kit's device library SG13_dev is not loaded")
declaration = library.layout().pcell_declaration("bondpad")
variant = layout.add_pcell_variant(library, declaration.id(), {
    "shape": "square", "diameter": f"{SIZE}u", "stack": "nil", "addFillerEx": "nil"})
bond_pad = layout.cell(variant)
opening_box = bond_pad.bbox_per_layer(layout.layer(*PASSIV))
metal_box = bond_pad.bbox_per_layer(layout.layer(*TOP_METAL2))
if metal_box.width() != micron(SIZE) or opening_box.empty():
    stop(f"FAIL: the bond pad cell gave metal {metal_box} and opening {opening_box}")
top_metal = top.shapes(layout.layer(*TOP_METAL2))
keepouts = [top.shapes(layout.layer(*spec)) for spec in NOFILL_METALS]

# The DEF gives each port a pin shape and label on the pad cell's strip, Metal5 for a
# signal and TopMetal2 for a supply. They move to the bond pad, where the package bonds and
# the abstract places the pin, so the strip's are taken out of the top cell.
strip_labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype not in (2, 25):
        continue
    shapes = top.shapes(index)
    for shape in list(shapes.each()):
        if shape.is_text():
            strip_labels += 1
        shapes.erase(shape)
if strip_labels != len(ports):
    fail(f"{strip_labels} pin labels in the merged GDS for {len(ports)} DEF port shapes")
pin_shapes = top.shapes(layout.layer(*TOP_METAL2_PIN))
labels = top.shapes(layout.layer(*TOP_METAL2_TEXT))

# one bond pad facing each pad cell's outer edge
records = []
for name, master, outline in sorted(pads):
    # The pad cells sit on the pad grid, up to a micron inside the die edge.
    distances = {"west": outline.left - die.left, "east": die.right - outline.right,
                 "south": outline.bottom - die.bottom, "north": die.top - outline.top}
    side = min(distances, key=distances.get)
    if distances[side] > micron(EDGE_TOLERANCE):
        fail(f"{name} stands {distances[side] / 1000:.2f} um from the die edge")
        continue
    outward = {"west": db.Vector(-1, 0), "east": db.Vector(1, 0), "south": db.Vector(0, -1),
               "north": db.Vector(0, 1)}[side]

    # pad strip and bridge, across the cell's outer edge
    centre = outline.center()
    edge = {"west": outline.left, "east": outline.right, "south": outline.bottom, "north": outline.top}[side]
    along = db.Vector(0, 1) if side in ("west", "east") else db.Vector(1, 0)

    if side in ("west", "east"):
        base = db.Point(edge, centre.y)
    else:
        base = db.Point(centre.x, edge)

    def span(start, end, half_width):
        return db.Box(base + outward * start - along * half_width, base + outward * end + along * half_width)

    strip = span(0, -micron(STRIP_DEPTH), micron(STRIP_LENGTH / 2))
    matched = [port for port in ports if port[3] == strip]
    if len(matched) != 1:
        fail(f"{name} ({master}): {len(matched)} DEF ports on its pad strip {strip}, one expected")
        continue
    port, net, use, _ = matched[0]
    bridge = span(micron(GAP), -micron(STRIP_DEPTH), micron(STRIP_LENGTH / 2))
    top_metal.insert(bridge)

    # bond pad, centred on the strip
    middle = span(micron(GAP), micron(GAP + SIZE), micron(SIZE / 2)).center()
    top.insert(db.CellInstArray(variant, db.Trans(db.Vector(middle.x, middle.y))))
    metal = metal_box.moved(db.Vector(middle.x, middle.y))
    for layer in keepouts:
        layer.insert(metal.enlarged(micron(NOFILL_MARGIN), micron(NOFILL_MARGIN)))
    opening = opening_box.moved(db.Vector(middle.x, middle.y))

    # pin and label on the bond pad, the label where the kit's LVS reads a TopMetal2 pin
    # The metal is drawn in the top cell too, under the label, because the bond pad's own
    # metal lies in its cell and a label attaches to the metal of the cell that holds it.
    top_metal.insert(metal)
    pin_shapes.insert(metal)
    labels.insert(db.Text(port if use == "SIGNAL" else net, db.Trans(db.Vector(middle.x, middle.y))))
    records.append({"instance": name, "master": master, "pin": "pad", "net": net,
                    "port": port if use == "SIGNAL" else None, "side": side,
                    "metal": [value / 1000 for value in (metal.left, metal.bottom, metal.right, metal.top)],
                    "opening": [value / 1000 for value in (opening.left, opening.bottom, opening.right, opening.top)],
                    "centre": [middle.x / 1000, middle.y / 1000]})

if len(records) != len(pads) or not records:
    fail(f"{len(records)} bond pads for {len(pads)} pad cells")

# openings apart, and clear of the seal ring's inner edge
openings = db.Region()
for record in records:
    openings.insert(db.Box(*(micron(value) for value in record["opening"])))
if openings.merged().count() != len(records):
    fail("two bond pad openings touch")
ring = db.Layout()
ring.read(seal_ring)
ring_top = ring.top_cell()
inside = db.Region(ring_top.begin_shapes_rec(ring.find_layer(*EDGE_SEAL))).merged().holes()
if inside.is_empty():
    fail("no seal ring in " + seal_ring)
    clearance = 0.0
else:
    envelope = inside.bbox()
    clearance = min(min(box.left - envelope.left, box.bottom - envelope.bottom,
                        envelope.right - box.right, envelope.top - box.top)
                    for box in (polygon.bbox() for polygon in openings.each())) / 1000
    if clearance < SEAL_CLEARANCE:
        fail(f"a bond pad opening lies {clearance:.2f} um from the seal ring, {SEAL_CLEARANCE:.1f} um at least")
chip = ring_top.bbox()
pitches = []
for side in ("west", "east", "south", "north"):
    centres = sorted(record["centre"][1 if side in ("west", "east") else 0] for record in records
                     if record["side"] == side)
    pitches += [b - a for a, b in zip(centres, centres[1:])]

print(f"bond pads: {len(records)} of {SIZE:.1f} um, opening {opening_box.width() / 1000:.1f} um, "
      f"{GAP:.1f} um outside the die")
print(f"bond pads: smallest pitch {min(pitches):.2f} um, openings {clearance:.2f} um from the seal ring")
with open(json_out, "w") as handle:
    json.dump({"die": [value / 1000 for value in (die.left, die.bottom, die.right, die.top)],
               "chip": [value / 1000 for value in (chip.left, chip.bottom, chip.right, chip.top)],
               "seal_clearance": clearance, "smallest_pitch": min(pitches),
               "pads": records}, handle, indent=1)
layout.write(out)
sys.exit(1 if failures else 0)
