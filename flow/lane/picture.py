# Lane layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]

# Read the outline, cells, macros, straps and pins
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dce_lane")
style = {
    "die": (0x000000, 1),
    "cell": (0x4a78c0, 0),
    "tap": (0xa0a0a0, 0),
    "macro": (0xe0a030, 0),
    "strap": (0x30a040, 0),
    "pin": (0xd02020, 0),
}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(style, 1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        box = db.DBox(float(x1), float(y1), float(x2), float(y2))
        top.shapes(layers[kind]).insert(box)

# Merge the cells, so that the picture shows density, not outlines
for kind in ("cell", "tap"):
    region = db.Region(top.begin_shapes_rec(layers[kind])).merged()
    top.shapes(layers[kind]).clear()
    top.shapes(layers[kind]).insert(region)

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("dce_lane").cell_index(), index)
for number, (kind, (color, dither)) in enumerate(style.items(), 1):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 1040)
print("wrote", picture)
