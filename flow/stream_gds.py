import os
import re
import sys

import pya

# KLayout passes these with -rd.
tech_file = globals()["tech"]
def_file = globals()["def_file"]
top_name = globals()["top"]
cell_files = globals()["cells"].split()
lef_files = globals()["lefs"].split()
out_file = globals()["out"]
allow_empty = globals().get("allow_empty", "")

# LAYOUT FROM THE DEF
# The technology file names its LEF relative to the DEF's folder, which drops every via
# without an error when the DEF lies elsewhere. The LEFs are given here by full path, and
# the DEF is read from its own folder all the same.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions steer the placer and are no mask shapes. The kit's layer map
# names no layer for them, so the writer would give them a free layer number, which a chip's
# own layers may use.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
here = os.getcwd()
os.chdir(os.path.dirname(os.path.abspath(def_file)))
layout.read(os.path.basename(def_file), options)
os.chdir(here)

# The DEF reader gives each master an empty cell, and its vias cells of their own. The
# masters are emptied and filled again from the cell libraries.
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_files:
    layout.read(name)

# ONE TOP CELL
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top_name]
missing = [name for name in empty if not (allow_empty and re.match(allow_empty, name))]
for name in empty:
    print(f"empty cell: {name}")
if missing:
    print(f"cells without layout: {', '.join(missing)}")
    sys.exit(1)

tops = [cell.name for cell in merged.top_cells()]
if tops != [top_name]:
    print(f"top cells: {', '.join(tops)}")
    sys.exit(1)

merged.write(out_file)
print(f"wrote {out_file}")
