# routed DEF to GDS, with the kit's layout of every cell, pad and macro

import os
import re
import sys

import klayout.db as db


# KLayout ends a script that calls sys.exit with a message with status 0, so a fatal error
# prints its message and exits with 1.
def stop(message):
    print(message, flush=True)
    sys.exit(1)


kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]
work_dir = os.path.dirname(os.path.abspath(out))
failures = []

# reader settings from the kit's technology
technology = db.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False

layout = db.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.cell("plrx_chip")
if top is None:
    stop("no cell plrx_chip in the DEF")

# macro sizes from the LEFs, for the outline check
lef_sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                lef_sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# masters, the cells that the top places other than vias
masters = set()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith("VIA_"):
        masters.add(name)

for name in masters:
    cell = layout.cell(name)
    cell.clear_shapes()
    cell.clear_insts()

# Kit libraries share subcell names, and four of them differ between the SRAMs
# (RM_IHPSG13_1P_DLY_2 in 512x32 and 512x64, for one). Such a cell is renamed in the later
# library before it is read, so each macro keeps its own.


def flat_layers(library, cell):
    result = {}
    for index in library.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = library.get_info(index)
            result[(info.layer, info.datatype)] = region
    return result


def same_layout(library_a, cell_a, library_b, cell_b):
    layers_a = flat_layers(library_a, cell_a)
    layers_b = flat_layers(library_b, cell_b)
    if layers_a.keys() != layers_b.keys():
        return False
    return all((layers_a[key] ^ layers_b[key]).is_empty() for key in layers_a)


merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
renamed = 0
for number, path in enumerate(gds_files):
    library = db.Layout()
    library.read(path)
    tag = os.path.splitext(os.path.basename(path))[0]
    for cell in list(library.each_cell()):
        if cell.name in masters:
            continue
        existing = layout.cell(cell.name)
        if existing is not None and not same_layout(layout, existing, library, cell):
            cell.name = f"{cell.name}_{tag}"
            renamed += 1
    copy = os.path.join(work_dir, f"library_{number}.gds")
    library.write(copy)
    layout.read(copy, merge_options)
    os.remove(copy)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# every master has layout of its own size
boundary = layout.find_layer(189, 4)
empty = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(name)
        continue
    if name in lef_sizes and boundary is not None:
        box = cell.dbbox_per_layer(boundary)
        width, height = lef_sizes[name]
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            failures.append(f"{name}: layout boundary {box.width()} x {box.height()}, LEF {width} x {height}")
if empty:
    failures.append(f"{len(empty)} masters without layout: {' '.join(empty[:10])}")
print(f"masters: {len(masters)}, all with layout: {not empty}, subcells renamed for clashes: {renamed}")

# every via of the routing placed, with its cuts
def_text = open(os.path.abspath(globals()["def"])).read()
via_names = set(re.findall(r"^\s*-\s+(\S+)", def_text.split("\nVIAS ", 1)[1].split("\nEND VIAS", 1)[0], re.M)) \
    if "\nVIAS " in def_text else set()
for path in lef_files:
    via_names.update(re.findall(r"^VIA\s+(\S+)", open(path).read(), re.M | re.I))

expected = {}
for section in ("SPECIALNETS", "NETS"):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
    if not match:
        continue
    words = match.group(1).split()
    for position, word in enumerate(words):
        if word in via_names:
            count = 1
            if position + 4 < len(words) and words[position + 1] == "DO" and words[position + 3] == "BY":
                count = int(words[position + 2]) * int(words[position + 4])
            expected[word] = expected.get(word, 0) + count

placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("VIA_"):
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[name[4:]] = placed.get(name[4:], 0) + count

cut_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0),
              "TopVia2": (133, 0)}
cuts_without = [name for name in placed if all(
    layout.find_layer(*spec) is None or layout.cell("VIA_" + name).bbox_per_layer(layout.find_layer(*spec)).empty()
    for spec in cut_layers.values())]
missing = {name: expected.get(name, 0) - placed.get(name, 0) for name in set(expected) | set(placed)
           if placed.get(name, 0) != expected.get(name, 0)}
print(f"vias: {sum(expected.values())} in the DEF's routing, {sum(placed.values())} placed, "
      f"{len(expected)} kinds")
if missing:
    failures.append(f"vias missing or extra: {dict(list(missing.items())[:10])}")
if cuts_without:
    failures.append(f"via cells without cuts: {cuts_without[:10]}")
if not expected:
    print("note: the DEF has no routed vias")

for name, spec in cut_layers.items():
    index = layout.find_layer(*spec)
    count = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if layout.cell(iterator.cell_index()).name.startswith("VIA_"):
                count += 1
            iterator.next()
    print(f"  {name:8s} {count} cuts in routing")

# top-level pins and their labels
pins_section = def_text.split("\nPINS ", 1)[1].split("\nEND PINS", 1)[0]
def_pins = len(re.findall(r"^\s*-\s+\S+\s+\+\s+NET", pins_section, re.M))
def_ports = len(re.findall(r"\+\s+LAYER\s", pins_section))
labels = 0
pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 25:
        labels += top.shapes(index).size()
    elif info.datatype == 2:
        pin_shapes += top.shapes(index).size()
print(f"pins: {def_pins} in the DEF with {def_ports} shapes, {pin_shapes} pin shapes and {labels} labels in the top cell")
if pin_shapes != def_ports or labels != def_ports:
    failures.append(f"top cell has {pin_shapes} pin shapes and {labels} labels for {def_ports} pin shapes in the DEF")

layout.write(os.path.abspath(out))
print(f"written {out}")

for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
