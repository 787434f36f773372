import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

styles = {
    "outline": (0x000000, 1),
    "tile": (0xd8c89a, 0),
    "bank": (0x1f4e9c, 0),
    "tap": (0xb0b0b0, 0),
    "other": (0x707070, 0),
    "feeder": (0x2e8b57, 0),
    "collector": (0xb8860b, 0),
    "reg_block": (0x8b2252, 0),
    "pin": (0xff2020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("dfe_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, 1)}
with open(boxes) as source:
    for line in source:
        kind, *values = line.split()
        values = [int(value) for value in values]
        if kind == "outline":
            points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            cell.shapes(layers[kind]).insert(db.Polygon(points))
        else:
            cell.shapes(layers[kind]).insert(db.Box(*values))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (color, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = 0x000000 if name in ("tile", "bank") else color
    properties.dither_pattern = pattern
    properties.width = 2 if name == "outline" else 1 if name in ("tile", "bank") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
