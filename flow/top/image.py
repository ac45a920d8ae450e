# Top layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# Draw every placed object on a layer of its kind (coordinates in DBU)
colours = {
    "die": 0xf4f4f4,
    "lane": 0xa8c0e8,
    "logic": 0x40a040,
    "buffer": 0xe0a020,
    "flop": 0xd03030,
    "xfer": 0xb040d0,
    "pin": 0x000000,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dce_top")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours, 1)}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        x1, y1, x2, y2 = map(int, corners)
        if kind == "pin":
            grow = 1500
            x1, y1, x2, y2 = x1 - grow, y1 - grow, x2 + grow, y2 + grow
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

# Render with one colour a kind, lanes and die framed
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, kind in enumerate(colours, 1):
    properties = lay.LayerProperties()
    properties.source = f"{index}/0"
    properties.fill_color = 0xff000000 | colours[kind]
    properties.frame_color = 0xff404040 if kind in ("die", "lane") else 0xff000000 | colours[kind]
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
print(f"wrote {image}")
