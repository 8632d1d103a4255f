# GDS of a routed level: its DEF streamed with the kit's layer map, and the cells' own
# layouts in place of their LEF abstracts
#
# klayout -zz -r flow/stream_gds.py -rd design=DEF -rd out=GDS -rd tech=LYT
#     -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." [-rd allow_empty=REGEX]

import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# The layer map is named relative to the technology file. LEF paths are given whole, since
# a relative one would count from the DEF's folder and the vias would be lost.
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.lef_files = lefs.split()
config.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cells that a library draws lose their abstracts. Reading each library into the same layout
# then merges its cells into those of the same name.
drawn = set()
for library in gds.split():
    cells = db.Layout()
    cells.read(library)
    drawn.update(cell.name for cell in cells.each_cell())

placed = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in drawn:
        cell.clear()
    placed[cell.name] = index

for library in gds.split():
    layout.read(library)

# Library cells that the level does not use become top cells of their own and go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

pattern = re.compile(globals().get("allow_empty", "^$"))
empty = [name for name, index in placed.items()
         if layout.cell(index).is_empty() and not pattern.match(name)]
if empty:
    sys.stderr.write("no layout for %d cells: %s\n" % (len(empty), " ".join(sorted(empty))))
    sys.exit(1)

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("%s: top %s, %d instances of %d cells" % (out, top.name, top.child_instances(), len(placed)))
