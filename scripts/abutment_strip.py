# Two abutted instances of a filled level, for the kit's DRC deck across their shared edge
#
# klayout -zz -r scripts/abutment_strip.py -rd gds=GDS -rd out=STRIP.gds [-rd east=GDS]
# klayout -zz -r scripts/abutment_strip.py -rd report=STRIP.lyrdb -rd strip=STRIP.gds
#
# The first call places the level twice, the second one die width east of the first, and keeps
# a strip of STRIP_HALF um on each side of the shared edge, across the whole height. The deck's
# markers are then counted within WINDOW um of the edge: cutting the strip leaves shapes at its
# own borders that no layout has, so markers near those borders are not counted.

import klayout.db as db
import klayout.rdb as rdb

STRIP_HALF = 40.0
WINDOW = 20.0

if "out" in globals():
    layout = db.Layout()
    layout.read(gds)
    west = layout.top_cell()
    if "east" in globals():
        other = db.Layout()
        other.read(east)
        east_cell = layout.create_cell(west.name + "_east")
        east_cell.copy_tree(other.top_cell())
    else:
        east_cell = west
    width = west.bbox().width()
    pair = layout.create_cell(west.name + "_pair")
    pair.insert(db.CellInstArray(west.cell_index(), db.Trans(0, 0)))
    pair.insert(db.CellInstArray(east_cell.cell_index(), db.Trans(width, 0)))
    half = int(round(STRIP_HALF / layout.dbu))
    box = db.Box(width - half, pair.bbox().bottom, width + half, pair.bbox().top)
    strip = layout.cell(layout.clip(pair.cell_index(), box))
    strip.flatten(True)
    strip.name = west.name + "_strip"
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(strip.cell_index())
    layout.write(out, save)
    print("%s: %s, edge at x = %.3f um, strip %.3f um wide" % (out, strip.name, width * layout.dbu, 2 * STRIP_HALF))
else:
    layout = db.Layout()
    layout.read(strip)
    box = layout.top_cell().dbbox()
    edge = (box.left + box.right) / 2
    window = db.DBox(edge - WINDOW, box.bottom, edge + WINDOW, box.top)
    database = rdb.ReportDatabase("")
    database.load(report)
    found, outside = [], 0
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            shape = value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon() else \
                value.edge_pair().bbox() if value.is_edge_pair() else value.edge().bbox() if value.is_edge() else None
            if shape is None:
                continue
            if shape.overlaps(window) or shape.inside(window):
                found.append("%s at (%.2f, %.2f)" % (category, shape.center().x, shape.center().y))
            else:
                outside += 1
    print("markers within %.0f um of the shared edge: %d, near the strip's cut borders: %d" % (WINDOW, len(found), outside))
    for line in found[:20]:
        print("  " + line)
    if found:
        print("FILL ABUTMENT FAIL: %d markers at the shared edge" % len(found))
    else:
        print("FILL ABUTMENT PASS: no marker within %.0f um of the shared edge" % WINDOW)
