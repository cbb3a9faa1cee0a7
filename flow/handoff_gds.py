import re
import sys

import klayout.db as kdb

gds_file, top_name, empty_allowed, pins, instances, die, out_file, tech_file = sys.argv[1:9]
cell_files = sys.argv[9:]

layout = kdb.Layout()
layout.read(gds_file)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    failures.append(f"top cells {', '.join(tops)}")
top = layout.cell(top_name)

# CELLS
# Only the memories, which have no layout in the kit, may be empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith(empty_allowed))
if empty:
    failures.append(f"empty cells {', '.join(empty[:5])}")
placed = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))
if placed != int(instances):
    failures.append(f"{placed} instances, not {instances}")

# PIN LABELS
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        labels.add(shape.text_string)
if len(labels) != int(pins):
    failures.append(f"{len(labels)} pin labels, not {pins}")

# LAYERS
# Every shape lies on a layer of the kit: one that its cells' layouts use, or one that the
# technology's map gives the routing, pins, labels and outline.
kit_layers = set()
for name in cell_files:
    cells = kdb.Layout()
    cells.read(name)
    for index in cells.layer_indexes():
        info = cells.get_info(index)
        kit_layers.add((info.layer, info.datatype))
tech = kdb.Technology()
tech.load(tech_file)
options = tech.load_layout_options
kit_layers.update(re.findall(r"(\d+)/(\d+)", options.lefdef_config.layer_map.to_string()))
kit_layers = {(int(layer), int(datatype)) for layer, datatype in kit_layers}
foreign = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in kit_layers:
        continue
    if top.begin_shapes_rec(index).at_end():
        continue
    foreign.append(f"{info.layer}/{info.datatype}")
if foreign:
    failures.append(f"shapes on layers outside the kit: {', '.join(foreign)}")

# INSIDE THE DIE
# die is "x0 y0 x1 y1" in um, from the DEF's DIEAREA. A neighbor may abut the block, so no
# shape of any layer, the cells' own layers included, may reach past the die.
# The comparison is in whole database units, so that a shape on the edge counts as inside.
die_box = kdb.DBox(*(float(value) for value in die.split())).to_itype(layout.dbu)
outside = []
for index in layout.layer_indexes():
    extent = top.bbox_per_layer(index)
    if extent.empty() or die_box.contains(extent.p1) and die_box.contains(extent.p2):
        continue
    info = layout.get_info(index)
    reach = max(die_box.left - extent.left, extent.right - die_box.right, die_box.bottom - extent.bottom, extent.top - die_box.top)
    outside.append((reach, f"{info.layer}/{info.datatype} by {1000 * reach * layout.dbu:.0f} nm"))
if outside:
    outside.sort(reverse=True)
    failures.append(f"shapes beyond the die on {len(outside)} layers: {', '.join(text for _, text in outside[:8])}")

box = top.dbbox()
figures = (f"top {top_name}, {placed} instances, {layout.cells()} cells, {len(labels)} pin labels, "
           f"extent ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um")
line = f"FAIL  {gds_file.split('/')[-1]}: {'; '.join(failures)}" if failures else f"PASS  {gds_file.split('/')[-1]}: {figures}"
with open(out_file, "w") as out:
    print(line, file=out)
print(line)
sys.exit(1 if failures else 0)
