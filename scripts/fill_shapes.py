# Density fill that a level draws in its own top cell, as rectangles for the layout database
#
# klayout -zz -r scripts/fill_shapes.py -rd gds=FILLED.gds -rd out=FILE
#
# Writes one line a rectangle, "LAYER x1 y1 x2 y2" in um. The fill of blocks below the level is
# theirs and is left out.

import klayout.db as db

LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILLER = 22

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
fills = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(top.name + "_") and "_fill" in cell.name}
count = 0
with open(out, "w") as file:
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        region = db.Region()
        for instance in top.each_inst():
            if instance.cell_index in fills:
                for placement in instance.cell_inst.each_cplx_trans():
                    region.insert(db.Region(instance.cell.shapes(index)).transformed(placement))
        for piece in region.merged().decompose_trapezoids_to_region(1).each():
            box = piece.bbox().to_dtype(layout.dbu)
            file.write("%s %.3f %.3f %.3f %.3f\n" % (name, box.left, box.bottom, box.right, box.top))
            count += 1
print("%s: %d fill rectangles of %s" % (out, count, top.name))
if count == 0:
    raise SystemExit("no fill in %s" % gds)
