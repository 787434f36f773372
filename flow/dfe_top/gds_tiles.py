"""Check that the tile merged into the top's GDS is the given tile's GDS, cell for cell."""

import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="GDS of the top")
parser.add_argument("--tile", required=True, help="GDS of the tile")
parser.add_argument("--tile-name", default="dfe_tile")
parser.add_argument("--copies", type=int, required=True, help="instances of the tile in the top")
arguments = parser.parse_args()


def tile_contents(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(arguments.tile_name)
    if cell is None:
        sys.exit(f"gds_tiles: no cell {arguments.tile_name} in {path}")
    masters = collections.Counter()
    for instance in cell.each_inst():
        masters[instance.cell.name] += instance.size()
    shapes = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes[(info.layer, info.datatype)] = cell.shapes(layer).size()
    return layout, cell, masters, +shapes


top_layout, top_tile, top_masters, top_shapes = tile_contents(arguments.top)
tile_layout, tile_cell, tile_masters, tile_shapes = tile_contents(arguments.tile)

errors = []
placed = sum(instance.inst().size() for instance in top_tile.each_parent_inst())
if placed != arguments.copies:
    errors.append(f"the top places {placed} instances of {arguments.tile_name}, not {arguments.copies}")
for master in sorted(set(top_masters) | set(tile_masters)):
    if top_masters[master] != tile_masters[master]:
        errors.append(f"{master}: {top_masters[master]} in the top's {arguments.tile_name}, {tile_masters[master]} in {arguments.tile}")
for layer in sorted(set(top_shapes) | set(tile_shapes)):
    if top_shapes[layer] != tile_shapes[layer]:
        errors.append(f"layer {layer[0]}/{layer[1]}: {top_shapes[layer]} shapes in the top's {arguments.tile_name}, {tile_shapes[layer]} in {arguments.tile}")

total = sum(tile_masters.values())
if errors:
    for line in errors[:20]:
        print(f"gds_tiles: {line}")
    sys.exit(f"gds_tiles: FAIL, {len(errors)} differences between the top's {arguments.tile_name} and {arguments.tile}")
print(f"gds_tiles: PASS, {placed} instances of {arguments.tile_name} with the {total} instances and {sum(tile_shapes.values())} shapes of {arguments.tile}")
