#!/usr/bin/env python3
"""Block layout for the hand-off."""

# The flow's merge reads the standard cells from the platform and again
# from the slice's layout, and adds the second copy to the first, so every
# cell that both hold has each shape twice. This writes the block's layout
# with the platform's cells once, after checking that the doubled cells
# cover the same area on every layer and carry the same labels, and that
# the block and slice cells equal their own layouts.

import argparse
import sys
import time

import klayout.db as db


def shapes(layout, cell):
    """Merged polygons and labels of a cell's own shapes, by layer."""
    regions = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        region = db.Region(cell.shapes(index))
        region.merge()
        if not region.is_empty():
            regions[key] = region
        texts = sorted(
            (shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
            for shape in cell.shapes(index).each(db.Shapes.STexts)
        )
        if texts:
            labels[key] = sorted(set(texts))
    return regions, labels


def same_cell(layout_a, cell_a, layout_b, cell_b):
    """Whether two cells cover the same area and carry the same labels."""
    regions_a, labels_a = shapes(layout_a, cell_a)
    regions_b, labels_b = shapes(layout_b, cell_b)
    if regions_a.keys() != regions_b.keys() or labels_a != labels_b:
        return False
    return all((regions_a[key] ^ regions_b[key]).is_empty() for key in regions_a)


def instances(cell):
    """A cell's instances as (child, transformation, array) tuples."""
    return sorted(
        (inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))
        for inst in cell.each_inst()
    )


def own_shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True, help="the flow's merged layout of the block")
parser.add_argument("--slice", required=True, help="the slice's final layout")
parser.add_argument("--out", required=True)
parser.add_argument("cells", nargs="+", help="the platform's cell layouts that the flow merged")
arguments = parser.parse_args()
start = time.time()
failures = []

# Read the block, the slice and the platform's cells
block = db.Layout()
block.read(arguments.block)
top = block.top_cells()
if len(top) != 1:
    sys.exit(f"handoff_gds: {arguments.block} has {len(top)} top cells")
top = top[0]
print(f"handoff_gds: read {arguments.block}, top cell {top.name}, {block.cells()} cells")
piece = db.Layout()
piece.read(arguments.slice)
slice_top = piece.top_cells()[0]
print(f"handoff_gds: read {arguments.slice}, top cell {slice_top.name}")
platform = db.Layout()
for path in arguments.cells:
    platform.read(path)
print(f"handoff_gds: read {len(arguments.cells)} platform cell layouts, {platform.cells()} cells")

# Check the slice cell against the slice's own layout
placed = block.cell(slice_top.name)
if placed is None:
    sys.exit(f"handoff_gds: FAIL the block has no cell {slice_top.name}")
if instances(placed) != instances(slice_top) or not same_cell(block, placed, piece, slice_top):
    failures.append(f"cell {slice_top.name} differs from {arguments.slice}")
else:
    print(f"handoff_gds: cell {slice_top.name} equals the slice's layout")

# Check each cell that the platform or the slice defines against that copy.
# Standard cells come from the platform, and vias from the slice's own
# layout; the block's own vias come from nowhere else.
replaced = {}
own = []
empty = []
for cell in block.each_cell():
    if cell.cell_index() in (top.cell_index(), placed.cell_index()):
        continue
    sources = [(name, layout, layout.cell(cell.name)) for name, layout in (("platform", platform), ("slice", piece))]
    sources = [(name, layout, source) for name, layout, source in sources if source is not None]
    if not sources:
        if own_shape_count(block, cell) or cell.child_instances():
            own.append(cell.name)
        else:
            empty.append(cell.name)
        continue
    name, layout, source = sources[0]
    if cell.child_instances() or source.child_instances():
        failures.append(f"cell {cell.name} has instances")
        continue
    if not same_cell(block, cell, layout, source):
        failures.append(f"cell {cell.name} differs from the {name}'s")
        continue
    if own_shape_count(block, cell) != own_shape_count(layout, source):
        replaced[cell.name] = (layout, source)
print(f"handoff_gds: {len(replaced)} cells hold shapes twice, each covering its source cell exactly")
print(f"handoff_gds: {len(own)} cells of the block's own, and empty abstracts {' '.join(sorted(empty))}")

if failures:
    for failure in failures:
        print(f"handoff_gds: FAIL {failure}")
    sys.exit(1)

# Give each doubled cell its source's shapes alone
for name, (layout, source) in replaced.items():
    cell = block.cell(name)
    cell.clear_shapes()
    for index in layout.layer_indexes():
        cell.shapes(block.layer(layout.get_info(index))).insert(source.shapes(index))
    if own_shape_count(block, cell) != own_shape_count(layout, source):
        sys.exit(f"handoff_gds: FAIL cell {name} kept {own_shape_count(block, cell)} shapes")

# Write the layout
block.write(arguments.out)
print(f"handoff_gds: wrote {arguments.out} in {time.time() - start:.0f} s")
