import sys

import klayout.db as db
import klayout.lay as lay

# Usage: $PYTHON_EXE scripts/layout_picture.py BOXES.txt PICTURE.png
# The boxes come from scripts/layout_boxes.tcl, one instance a line.
boxes_file, picture = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dsc")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "cell", "macro", "clock"), 1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, colour, pattern in (("die", 0xff000000, 1), ("cell", 0xff4a7fb5, 0), ("macro", 0xffc0392b, 0),
                               ("clock", 0xfff39c12, 0)):
    properties = lay.LayerProperties()
    properties.source_layer_index = layers[kind]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 660)
