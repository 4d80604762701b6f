# close-up of a metal-only ECO: wiring on Metal1 to Metal3 that the ECO added or removed,
# over the base's own wiring of those layers

import sys

import klayout.db as db
import klayout.lay as lay


def stop(message):
    print(message, flush=True)
    sys.exit(1)


LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
width = int(globals().get("width", "900"))
x1, y1, x2, y2 = (float(value) for value in window.split())


def flat(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    regions = {}
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            stop(f"FAIL: layer {name} is not in {path}")
        regions[name] = db.Region(top.begin_shapes_rec_touching(index, box)).merged() & db.Region(box)
    return layout.dbu, regions


dbu, base_regions = flat(base)
_, eco_regions = flat(eco)
picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell("eco")
shown = []
added_total = 0
removed_total = 0
for name in LAYERS:
    added = eco_regions[name] - base_regions[name]
    removed = base_regions[name] - eco_regions[name]
    added_total += added.count()
    removed_total += removed.count()
    for kind, region in (("base", base_regions[name] & eco_regions[name]), ("added", added), ("removed", removed)):
        index = picture.layer(len(shown) + 1, 0)
        cell.shapes(index).insert(region)
        shown.append((name, kind, index))
if added_total == 0:
    stop("FAIL: the ECO adds nothing in the window")

colours = {"base": "#c8c8c8", "added": "#d02020", "removed": "#2040d0"}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, (name, kind, layer) in enumerate(shown):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.name = f"{name} {kind}"
    properties.fill_color = int(colours[kind][1:], 16)
    properties.frame_color = int(colours[kind][1:], 16)
    properties.dither_pattern = 0 if kind != "base" or name.startswith("Via") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(x1, y1, x2, y2))
height = int(width * (y2 - y1) / (x2 - x1))
view.save_image(png, width, height)
print(f"eco picture: {png}, {added_total} shapes added and {removed_total} removed on Metal1 to Metal3")
