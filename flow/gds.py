# GDS merge

import os
import re
import sys

import pya

# Read the inputs that the final stage listed, one "key value" a line
inputs = {"lef": [], "cell": []}
with open(os.environ["GDS_INPUTS"]) as stream:
    for line in stream:
        key, value = line.rstrip("\n").split(" ", 1)
        if key in ("lef", "cell"):
            inputs[key].append(value)
        else:
            inputs[key] = value
def_file = inputs["def"]
out_file = inputs["gds"]
tech_file = inputs["tech"]
lef_files = inputs["lef"]
cell_files = inputs["cell"]
allow_empty = re.compile(inputs["allow_empty"])

# Read the design with the technology's layer map
# The map and LEF files are given with full paths, because the technology file counts
# relative paths from the DEF's folder and the vias would be lost without a warning.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), map_file)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True
layout = pya.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Find the cells that have a drawn layout
drawn = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# Empty the abstracts that the drawn layouts replace
replaced = 0
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
        replaced += 1
print(f"Replacing {replaced} cell abstracts")

# Merge the drawn cells
for path in cell_files:
    print(f"Merging {path}")
    layout.read(path)

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Check that every used cell has a layout
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not allow_empty.search(cell.name)
]
if empty:
    print(f"Error: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

layout.write(out_file)
print(f"Wrote {out_file} with top cell {top.name}")
