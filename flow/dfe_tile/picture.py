import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

styles = {
    "outline": (0x000000, 1),
    "strap": (0xd0d0d0, 0),
    "shared": (0x9a9a9a, 0),
    "engine0": (0x2e8b57, 0),
    "engine1": (0x1f4e9c, 0),
    "engine2": (0xb8860b, 0),
    "engine3": (0x8b2252, 0),
    "tap": (0x000000, 0),
    "decision": (0xff2020, 0),
    "pin": (0xff2020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("dfe_tile")
layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, 1)}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        cell.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (color, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 2 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 1000)
