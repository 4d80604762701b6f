# pictures of the finished GDS: the whole chip, and a window at pad scale

import sys

import klayout.db as db
import klayout.lay as lay


# KLayout ends a script that calls sys.exit with a message with status 0, so a fatal error
# prints its message and exits with 1.
def stop(message):
    print(message, flush=True)
    sys.exit(1)


# Fill (datatype 22) and the cells' lower layers would hide the pad ring at this scale, so
# the picture shows the upper metals, the passivation openings and the seal ring only.
SHOWN = [
    ((39, 0), "#808080", "seal ring"),
    ((67, 0), "#3060c0", "Metal5"),
    ((126, 0), "#c08030", "TopMetal1"),
    ((134, 0), "#d04040", "TopMetal2"),
    ((9, 0), "#20a020", "Passiv"),
]
width = int(globals().get("width", "1200"))
window = globals().get("window", "")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
layout = view.cellview(0).layout()
view.clear_layers()
for (number, datatype), colour, name in SHOWN:
    if layout.find_layer(number, datatype) is None:
        stop(f"FAIL: layer {name} ({number}/{datatype}) is not in {gds}")
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if name == "Passiv" else 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# whole chip, or the window x0 y0 x1 y1 in um
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split())
    box = db.DBox(x0, y0, x1, y1)
else:
    box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"written {png}, {width} x {height} pixels, window {box}", flush=True)
