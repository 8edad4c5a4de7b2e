#!/usr/bin/env python3
"""Check that a top's GDS holds the tile layout that it should

The top's GDS is the top's DEF merged with the tile's GDS from the top-use
views. This script reads the tile cell out of the top's GDS and compares it
with the tile's own GDS: every instance (cell and placement) and every shape
count by layer of the tile cell itself, and the names of the cells below it.
The cells below are not compared inside: the merge takes one definition of
each name, so the kit's standard cells and the router's via cells, which the
top's layout also holds, come from the top's side. A top merged with another
release's tile fails.

Usage: merged_tile_check.py --top-gds TOP.gds --tile-gds TILE.gds [--cell mlse_tile]
"""

import argparse
import collections
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("merged tile check: FAILED, the klayout Python module is missing")


def signature(layout, cell):
    """Instances by cell name and placement, and shapes by layer, of one cell"""
    instances = collections.Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        trans = instance.dcplx_trans
        count = instance.size() if instance.is_regular_array() else 1
        instances[(child, str(trans), count)] += 1
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = cell.shapes(index).size()
        if number:
            shapes[(info.layer, info.datatype)] += number
    return instances, shapes


def cells_below(layout, cell):
    """Names of the cell and every cell below it"""
    names = {cell.name}
    for index in cell.called_cells():
        names.add(layout.cell(index).name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--tile-gds", required=True)
    parser.add_argument("--cell", default="mlse_tile")
    args = parser.parse_args()

    top = kdb.Layout()
    top.read(args.top_gds)
    tile = kdb.Layout()
    tile.read(args.tile_gds)
    if top.dbu != tile.dbu:
        sys.exit(f"merged tile check: FAILED, database units differ ({top.dbu} and {tile.dbu})")
    top_cell = top.cell(args.cell)
    tile_cell = tile.cell(args.cell)
    if top_cell is None:
        sys.exit(f"merged tile check: FAILED, no cell {args.cell} in {args.top_gds}")
    if tile_cell is None:
        sys.exit(f"merged tile check: FAILED, no cell {args.cell} in {args.tile_gds}")

    top_names = cells_below(top, top_cell)
    tile_names = cells_below(tile, tile_cell)
    if top_names != tile_names:
        only_top = sorted(top_names - tile_names)[:5]
        only_tile = sorted(tile_names - top_names)[:5]
        sys.exit(f"merged tile check: FAILED, cells under {args.cell} differ: "
                 f"only in the top {only_top}, only in the tile {only_tile}")

    instances = 0
    shapes = 0
    for name in [args.cell]:
        top_instances, top_shapes = signature(top, top.cell(name))
        tile_instances, tile_shapes = signature(tile, tile.cell(name))
        if top_instances != tile_instances:
            extra = sum((top_instances - tile_instances).values())
            missing = sum((tile_instances - top_instances).values())
            sys.exit(f"merged tile check: FAILED, cell {name}: {extra} instances only in the top's GDS, "
                     f"{missing} only in the tile's")
        if top_shapes != tile_shapes:
            layers = sorted(set(top_shapes) ^ set(tile_shapes)
                            | {key for key in top_shapes if top_shapes[key] != tile_shapes.get(key)})
            sys.exit(f"merged tile check: FAILED, cell {name}: shape counts differ on layers {layers[:5]}")
        instances += sum(tile_instances.values())
        shapes += sum(tile_shapes.values())

    print(f"merged tile check: PASS, {args.cell} in {args.top_gds} equals {args.tile_gds}: "
          f"{instances} instances and {shapes} shapes in the tile cell, {len(tile_names) - 1} cells below")


if __name__ == "__main__":
    main()
