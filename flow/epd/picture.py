# Top layout picture

import os
import klayout.db as db
import klayout.lay as lay

build = os.environ["TOP_BUILD"]
stage = os.environ["PICTURE_STAGE"]
out = os.environ["PICTURE_DIR"]
os.makedirs(out, exist_ok=True)

# Colours, drawn in this order
# Ports are drawn 6 um wide, so that they show at this scale.
colours = {
    "logic": 0x707070, "tap": 0x303030, "broadcast": 0x40c040, "return": 0x4080ff,
    "retime": 0xff40ff, "spare": 0xffffff, "slice": 0xa0a0a0, "port": 0xff0000, "die": 0xc0c0c0,
    "changed": 0xffff00,
}

# Build one layer a kind from the boxes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("epd")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
with open(f"{build}/{stage}.boxes") as boxes:
    for line in boxes:
        kind, *values = line.split()
        numbers = list(map(float, values))
        if kind == "die":
            points = [db.DPoint(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
            top.shapes(layers[kind]).insert(db.DPath(points + [points[0]], 0.8))
            continue
        box = db.DBox(*numbers)
        if kind == "port":
            box = box.enlarged(3.0, 3.0)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind]}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5 if kind == "slice" else 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Zoom to a region, given in microns as PICTURE_BOX="x0 y0 x1 y1"
box = top.dbbox()
scale = float(os.environ.get("PICTURE_SCALE", "2"))
if os.environ.get("PICTURE_BOX"):
    box = db.DBox(*map(float, os.environ["PICTURE_BOX"].split()))
    view.zoom_box(box)

# Write at about 2 pixels a micron, or the scale given
path = f"{out}/{os.environ.get('PICTURE_NAME', f'epd_{stage}')}.png"
view.save_image(path, int(box.width() * scale), int(box.height() * scale))
print(f"top: wrote {path}")
