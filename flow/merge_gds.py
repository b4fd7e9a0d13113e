# Jerez-OGF GDS merge

import re
import sys

import pya

# Read the routed DEF with the layer map of the kit's KLayout technology, and
# the LEF files by their full paths, so that every via keeps its shapes.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}")

# Collect the cells that the kit's cell GDS defines.
drawn = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())

# Empty every placed cell, standard cells and macros alike, so that the cell
# GDS fills them. Via cells stay as the DEF reader made them.
placed = [layout.cell(index) for index in top.each_child_cell()]
allowed = re.compile(allow_empty)
empty = []
for cell in placed:
    if cell.name in drawn:
        cell.clear()
    elif allowed.fullmatch(cell.name):
        cell.clear()
        empty.append(cell.name)

for gds in gds_files.split():
    layout.read(gds)
    print(f"merge_gds: merged {gds}")

# Stop on a placed cell that is still empty, unless it may stay so.
missing = sorted(cell.name for cell in placed if cell.is_empty() and not allowed.fullmatch(cell.name))
if missing:
    print(f"merge_gds: no layout for {', '.join(missing)}")
    sys.exit(1)
print(f"merge_gds: left empty, with no GDS in the kit: {', '.join(sorted(set(empty)))}")

# Write the top cell and what it holds.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"merge_gds: wrote {out_file}")
