# Routed layout picture of a level

import os
import klayout.db as db
import klayout.lay as lay

build = os.environ.get("PICTURE_BUILD", os.environ.get("SLICE_BUILD"))
out = os.environ["PICTURE_DIR"]
picture_name = os.environ.get("PICTURE_NAME", "epd_slice_route")
scale = float(os.environ.get("PICTURE_SCALE", "8"))
depth = int(os.environ.get("PICTURE_DEPTH", "0"))
prefix = os.environ.get("PICTURE_PREFIX", "slice")
os.makedirs(out, exist_ok=True)

# Metals by their GDS numbers, drawn bottom up
# The cells' own layers cover the whole core at this scale, so only the
# routing layers and the cell outlines are shown.
metals = {
    "outline": (100, 0x404040), "M1": (19, 0x606060), "M2": (20, 0x3060ff),
    "M3": (30, 0x30c030), "M4": (40, 0xffa020), "M5": (50, 0xff3030), "M6": (60, 0xe040e0),
    "M7": (70, 0x40e0e0),
}

layout = db.Layout()
layout.read(os.path.join(build, "final.gds"))
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

# Give each metal its colour
for name, (number, colour) in metals.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name != "outline" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
# Draw the whole hierarchy, or only the top levels of a large one
if depth:
    view.max_hier_levels = depth
else:
    view.max_hier()
view.zoom_fit()

# Zoom to a region, given in microns as PICTURE_BOX="x0 y0 x1 y1"
box = view.active_cellview().cell.dbbox()
if os.environ.get("PICTURE_BOX"):
    box = db.DBox(*map(float, os.environ["PICTURE_BOX"].split()))
    view.zoom_box(box)

# Write at about 8 pixels a micron, or the scale given
path = os.path.join(out, picture_name + ".png")
view.save_image(path, int(box.width() * scale), int(box.height() * scale))
print(f"{prefix}: wrote {path}")
