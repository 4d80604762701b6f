# Hand-off LEF against the chip GDS in KLayout: klayout -b -r read_lef_gds.py -rd lef=FILE -rd gds=FILE -rd map=LAYER_MAP

import re
import sys

import pya

PASSIVATION = (9, 0)

failures = []


def fail(message):
    failures.append(message)


def finish():
    for failure in failures:
        print("FAIL: lef: " + failure)
    sys.exit(1 if failures else 0)


# drawn and label layers of each metal, from the kit's layer map
drawn_layers = {}
label_layers = {}
for line in open(globals()["map"]):
    words = line.split()
    if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
        continue
    layer = (int(words[2]), int(words[3]))
    if words[0] == "NAME" and words[1].endswith("/PIN"):
        label_layers[layer] = words[1][:-len("/PIN")]
    elif "NET" in words[1].split(","):
        drawn_layers[words[0]] = layer
if "TopMetal2" not in label_layers.values() or "TopMetal2" not in drawn_layers:
    fail("the layer map %s gives no TopMetal2 label and drawn layer" % globals()["map"])
    finish()

# the abstract: outline, pin shapes and obstructions
text = open(lef).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
origin = macro and re.search(r"^\s*ORIGIN (\S+) (\S+) ;", macro.group(2), re.M)
size = macro and re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
if not (macro and origin and size):
    fail("no MACRO with ORIGIN and SIZE in " + lef)
    finish()
name, body = macro.groups()
left, bottom = -float(origin.group(1)), -float(origin.group(2))
outline = pya.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))


def shapes_of(block):
    shapes = []
    layer = None
    for line in block.split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, pya.DBox(*(float(value) for value in words[1:5]))))
    return shapes


pins = {pin: shapes_of(content)
        for pin, content in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)}
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
obstructions = shapes_of(obstruction.group(1)) if obstruction else []

# the GDS: top cell box, pin labels and bond pad openings
layout = pya.Layout()
layout.read(gds)
top = layout.cell(name)
if top is None or [cell.name for cell in layout.top_cells()] != [name]:
    fail("the GDS has top cells %s, the LEF's macro is %s" % ([cell.name for cell in layout.top_cells()], name))
    finish()
dbu = layout.dbu
box = top.dbbox()
print("views: lef: outline %s, the GDS's top cell %s" % (outline, box))
if outline.to_itype(dbu) != box.to_itype(dbu):
    fail("outline %s is not the GDS's top cell box %s" % (outline, box))

labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    metal = label_layers.get((info.layer, info.datatype))
    for shape in top.shapes(index).each():
        if shape.is_text() and metal:
            labels.append((shape.text_string, metal, shape.text_dpos))


def region(layer, target):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, target)).merged()


# every pin shape on a bond pad opening, under the GDS's drawn metal and its own label,
# and clear of the obstructions on its layer
shape_count = 0
for pin, shapes in sorted(pins.items()):
    if not shapes:
        fail("pin %s has no shape" % pin)
    for layer, pin_box in shapes:
        shape_count += 1
        where = "pin %s at %s on %s" % (pin, pin_box, layer)
        target = pin_box.to_itype(dbu)
        openings = [polygon for polygon in region(PASSIVATION, target).each()
                    if polygon.bbox().overlaps(target)]
        if len(openings) != 1 or not target.contains(openings[0].bbox().p1) \
                or not target.contains(openings[0].bbox().p2):
            fail("%s does not cover exactly one bond pad opening (%d touched)" % (where, len(openings)))
        if layer not in drawn_layers:
            fail("%s: the layer map has no drawn layer %s" % (where, layer))
        elif not (pya.Region(target) - region(drawn_layers[layer], target)).is_empty():
            fail("%s is not all drawn %s in the GDS" % (where, layer))
        inside = [label for label in labels if pin_box.contains(label[2])]
        if not inside:
            fail("%s holds no pin label of the GDS" % where)
        for text, metal, position in inside:
            if text != pin or metal != layer:
                fail("%s holds the GDS label %s on %s at %s" % (where, text, metal, position))
        blocked = pya.Region()
        for obstruction_layer, obstruction_box in obstructions:
            if obstruction_layer == layer:
                blocked.insert(obstruction_box.to_itype(dbu))
        if not (blocked & pya.Region(target)).is_empty():
            fail("%s is covered by an obstruction on %s" % (where, layer))

# every pin label of the GDS inside a pin shape of its name and layer
placed = 0
for text, metal, position in labels:
    if any(layer == metal and pin_box.contains(position) for layer, pin_box in pins.get(text, [])):
        placed += 1
    else:
        fail("GDS label %s on %s at %s lies in no LEF pin shape of that name and layer" % (text, metal, position))
for pin in sorted(set(pins) - {label[0] for label in labels}):
    fail("pin %s has no label in the GDS" % pin)

print("views: lef: %d pins on %d shapes, %d GDS labels on %s, %d of them inside their pin"
      % (len(pins), shape_count, len(labels), " ".join(sorted({label[1] for label in labels})), placed))
finish()
