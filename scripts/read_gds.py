# Chip GDS read back in KLayout: klayout -b -r read_gds.py -rd gds=FILE -rd ports=PORTS_FILE -rd bond_pads=PADS_FILE

import sys

import pya

SUPPLIES = {"IOVDD", "IOVSS", "VDD", "VSS"}

layout = pya.Layout()
layout.read(gds)
failures = []

# one top cell, the chip
tops = [cell.name for cell in layout.top_cells()]
if tops != ["plrx_chip"]:
    failures.append("top cells %s, expected plrx_chip alone" % tops)
top = layout.cell("plrx_chip")
if top is None:
    print("FAIL: gds: no cell plrx_chip")
    sys.exit(1)
box = top.dbbox()
print("views: gds: top cell plrx_chip, %.2f by %.2f um with the seal ring, %d cells, database unit %g um"
      % (box.width(), box.height(), layout.cells(), layout.dbu))

# pin labels against the netlist's ports
with open(ports) as file:
    expected = {line.split()[0] for line in file if line.strip()}
labels = []
layers = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.append(shape.text_string)
            info = layout.get_info(index)
            layers.add("%d/%d" % (info.layer, info.datatype))
names = set(labels)
print("views: gds: %d labels in the top cell on %s, %d signal names and %d supply names"
      % (len(labels), " ".join(sorted(layers)), len(names - SUPPLIES), len(names & SUPPLIES)))
for name in sorted(expected - names):
    failures.append("port %s of the netlist has no label" % name)
for name in sorted(names - expected - SUPPLIES):
    failures.append("label %s is not a port of the netlist" % name)
for name in sorted(SUPPLIES - names):
    failures.append("supply %s has no label" % name)

# bond pads of the record: the chip box over the seal ring, and each pad's metal and opening
TOP_METAL2 = (134, 0)
PASSIVATION = (9, 0)
with open(bond_pads) as file:
    records = [line.split() for line in file if line.strip()]
chip = [float(value) for value in records[0][1:5]]
if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != chip:
    failures.append("top cell box %s, the bond pad record's chip box %s" % (box, chip))
drawn = 0
for record in records[1:]:
    name, instance = record[1:3]
    missing = []
    for values, layer in ((record[3:7], TOP_METAL2), (record[7:11], PASSIVATION)):
        target = pya.DBox(*(float(value) for value in values)).to_itype(layout.dbu)
        index = layout.find_layer(*layer)
        found = pya.Region() if index is None else pya.Region(top.begin_shapes_rec_touching(index, target))
        if not (pya.Region(target) - found).is_empty():
            missing.append("%d/%d" % layer)
    if missing:
        failures.append("bond pad of %s (%s) is not covered on %s" % (instance, name, " ".join(missing)))
    else:
        drawn += 1
print("views: gds: %d of %d bond pads with their TopMetal2 and opening, chip box %s um"
      % (drawn, len(records) - 1, chip))

for failure in failures:
    print("FAIL: gds: " + failure)
sys.exit(1 if failures else 0)
