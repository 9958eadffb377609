"""Layers whose shapes differ between two GDS files of the same block: the masks that a fix changes.

    mask_diff.py BEFORE.gds AFTER.gds TECHNOLOGY.lyt

The cells below the top are compared by their shapes, and the instances of
cells and macros by cell and placement. The routing, the top's own shapes and
its via cells (VIA_*), is compared flat, layer by layer. Where it differs, the
whole layer, cells included, is compared around the differences, since a via's
enclosure may lie inside a cell's pin and leave the mask as it was.
"""
import re
import sys

import klayout.db as kdb


def is_via(cell):
    return cell.name.startswith("VIA_")


def instances(top):
    return sorted((instance.cell.name, str(instance.trans)) for instance in top.each_inst() if not is_via(instance.cell))


def routing(layout, top, index):
    region = kdb.Region(top.shapes(index))
    shapes = kdb.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell() if is_via(cell)])
    shapes.max_depth = 1
    region.insert(shapes)
    return region


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


before_path, after_path, map_path = sys.argv[1:4]
before = kdb.Layout()
before.read(before_path)
after = kdb.Layout()
after.read(after_path)
top_before = before.top_cell()
top_after = after.top_cell()
scale = before.dbu * before.dbu

names = {}
for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", open(map_path).read()):
    names.setdefault((int(layer), int(datatype)), name)

# CELLS AND THEIR PLACES
failed = False
if instances(top_before) != instances(top_after):
    print("FAIL the top's instances differ (cell or placement)")
    failed = True
cells_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != top_before.cell_index()}
cells_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != top_after.cell_index()}
if set(cells_before) != set(cells_after):
    print(f"FAIL the cells differ: {sorted(set(cells_before) ^ set(cells_after))[:5]}")
    failed = True
changed_cells = [name for name in sorted(set(cells_before) & set(cells_after))
                 if cell_shapes(before, cells_before[name]) != cell_shapes(after, cells_after[name])]
if changed_cells:
    print(f"FAIL {len(changed_cells)} cells changed their shapes: {changed_cells[:5]}")
    failed = True
print(f"cells: {len(cells_before)} below the top, {len(instances(top_before))} instances of cells and macros, "
      f"{len(changed_cells)} cells changed")

# THE TOP'S OWN SHAPES BY LAYER
pairs = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))

def mask_near(layout, top, index, area):
    shapes = kdb.RecursiveShapeIterator(layout, top, index, area, True)
    return kdb.Region(shapes) & area


changed = []
print(f"{'layer':>8} {'name':<9} {'routing xor um2':>16} {'shapes':>7} {'mask xor um2':>13} {'shapes':>7}")
for layer, datatype in sorted(pairs):
    index_before = before.find_layer(layer, datatype)
    index_after = after.find_layer(layer, datatype)
    region_before = routing(before, top_before, index_before) if index_before is not None else kdb.Region()
    region_after = routing(after, top_after, index_after) if index_after is not None else kdb.Region()
    difference = region_before ^ region_after
    name = names.get((layer, datatype), "-")
    mask_difference = kdb.Region()
    if not difference.is_empty():
        area = difference.sized(50).merged()
        mask_before = mask_near(before, top_before, index_before, area) if index_before is not None else kdb.Region()
        mask_after = mask_near(after, top_after, index_after, area) if index_after is not None else kdb.Region()
        mask_difference = mask_before ^ mask_after
    print(f"{layer:>5}/{datatype:<2} {name:<9} {difference.area() * scale:16.4f} {difference.count():7d} "
          f"{mask_difference.area() * scale:13.4f} {mask_difference.count():7d}")
    if not mask_difference.is_empty():
        changed.append(f"{name} ({layer}/{datatype})")

print(f"MASKS CHANGED {len(changed)}: {', '.join(changed) if changed else 'none'}")
if failed:
    print("mask-diff: base layers differ: FAIL")
    sys.exit(1)
