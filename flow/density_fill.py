# Density fill of a routed level, added to a copy of its GDS
#
# klayout -zz -r flow/density_fill.py -rd gds=GDS -rd design=DEF -rd tech=LYT -rd lefs="TECH.lef ..."
#     -rd settings=flow/LEVEL/settings.tcl -rd rules=JSON -rd out=GDS [-rd no_margin=1] [-rd windows="X0 Y0 X1 Y1 ..."]
#
# no_margin and windows serve the check of two abutted instances alone: the first takes the
# margins at the die edge away, and the second fills only inside the given boxes.
# Spacings and pattern sizes come from the kit's own tables of fill rules (rules: its default
# values, with the process file's values over them), so that nothing here restates the kit.
# The fill goes into the level's top cell as instances of one small cell a shape, on the kit's
# filler datatype, and no other shape of the GDS changes.

import fnmatch
import json
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(settings)), "..", "..", "scripts"))
from check_floorplan import read_settings  # noqa: E402

started = time.time()
level = read_settings(settings)
tables = [json.load(open(path))["drc_rules"] for path in rules.split()]
rule = {}
for table in tables:
    rule.update(table)

# layers (drawing, filler) of the kit's map
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21), "Metal1": (8, 0),
          "Metal2": (10, 0), "pSD": (14, 0), "TRANS": (26, 0), "SalBlock": (28, 0), "Metal3": (30, 0),
          "NWell": (31, 0), "PWell_block": (46, 21), "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0),
          "nBuLay": (32, 0)}
FILLER = 22
# The smallest width and space of metal fill, which the kit checks in its full deck (MFil.a1 and
# MFil.b) but gives in no table.
PIECE_WIDTH = 1.0
PIECE_SPACE = 0.42
# The smallest space between Activ fill boxes (AFil.b) and between GatPoly fill boxes (GFil.c), which
# that deck alone checks too.
BOX_SPACE = {"Activ": 0.42, "GatPoly": 0.8}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def words_to_map(words):
    return {words[at]: float(words[at + 1]) for at in range(0, len(words), 2)}


fill_layers = level["density_fill_layers"]
edge_margin = words_to_map(level["density_fill_edge_margin"])
wire_space = words_to_map(level["density_fill_wire_space"])
fill_gap = words_to_map(level["density_fill_gap"])
clock_space = float(level["density_fill_clock_space"][0])
areas = {}
for words in [level.get("density_fill_area", [])]:
    for at in range(0, len(words), 5):
        areas[words[at]] = db.DBox(*(float(value) for value in words[at + 1:at + 5]))
if "no_margin" in globals():
    edge_margin = {name: 0.0 for name in edge_margin}

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
blocks = {cell.name for cell in layout.each_cell()
          if any(fnmatch.fnmatch(cell.name, pattern) for pattern in level.get("density_fill_blocks", []))}


def um(value):
    return int(round(value / dbu))


def drawn(name, skip_blocks):
    """Every shape of a layer in the level, flat; blocks' insides left out where asked."""
    number, datatype = LAYERS[name]
    region = db.Region()
    for purpose in (datatype, 2) if name in METALS else (datatype,):
        if layout.find_layer(number, purpose) is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(layout.find_layer(number, purpose), reach)
        if skip_blocks:
            shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.name in blocks])
        region.insert(shapes)
    return region.merged()


def sized(region, distance):
    return region.sized(um(distance), um(distance), 2)


die = db.Region(top.bbox())
reach = top.bbox()
if "windows" in globals():
    corners = [um(float(value)) for value in windows.split()]
    die &= db.Region([db.Box(*corners[at:at + 4]) for at in range(0, len(corners), 4)])
    reach = die.bbox().enlarged(um(10), um(10))
block_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name in blocks:
        block_outlines.insert(instance.bbox())
print("%s: die %s, %d blocks" % (top.name, top.dbbox(), block_outlines.count()))

# signal wires by net, from the database
# The level's own routing is read from its DEF, whose shapes carry their net. Clock nets and
# the nets at the SRAMs' pins get the wider distance.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
# A relative LEF path would count from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.net_property_name = "net"
routing = db.Layout()
routing.read(design, options)
routed = routing.top_cell()

special, clocks, at_srams = set(), set(), set()
section = None
with open(design) as text:
    net = None
    for line in text:
        words = line.split()
        if words[:1] in (["SPECIALNETS"], ["NETS"], ["COMPONENTS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "SPECIALNETS" and words[:1] == ["-"]:
            special.add(words[1])
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clocks.add(net)
srams = set()
with open(design) as text:
    section = None
    for line in text:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and words[2].startswith("RM_IHPSG13"):
            srams.add(words[1])
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
            for at, word in enumerate(words):
                if word == "(" and at + 1 < len(words) and words[at + 1] in srams:
                    at_srams.add(net)
print("nets: %d clock, %d at SRAM pins, %d supply" % (len(clocks), len(at_srams), len(special)))


def signal_wires(name):
    """(every signal wire, the clock and SRAM-pin wires) of a layer in the level's own routing."""
    everything, wide = db.Region(), db.Region()
    number, datatype = LAYERS[name]
    index = routing.find_layer(number, datatype)
    if index is None:
        return everything, wide
    for shape in routed.shapes(index).each():
        net = shape.property("net") if shape.prop_id else None
        if net is None or net in special:
            continue
        polygon = shape.polygon
        if polygon is None:
            continue
        polygon = polygon.transformed(db.ICplxTrans(routing.dbu / dbu))
        everything.insert(polygon)
        if net in clocks or net in at_srams:
            wide.insert(polygon)
    return everything.merged(), wide.merged()


def fill_cell(name, width, height):
    cell = layout.create_cell("%s_%s_fill_%dx%d" % (top.name, name, um(width), um(height)))
    number, _ = LAYERS[name]
    cell.shapes(layout.layer(number, FILLER)).insert(db.Box(0, 0, um(width), um(height)))
    return cell


def place_boxes(region, name, width, height, step_x, step_y, space):
    """Whole fill boxes wherever they fit, each polygon on its own pattern; returns the fill.

    Two polygons of the region can lie closer than the pattern's gap, and then so can their boxes.
    A box under the given space to another is taken out again."""
    cell = fill_cell(name, width, height)
    box = db.Box(0, 0, um(width), um(height))
    top.fill_region(region, cell.cell_index(), box, db.Vector(um(step_x), 0), db.Vector(0, um(step_y)), None)
    layer = layout.layer(LAYERS[name][0], FILLER)
    faults = db.Region(top.begin_shapes_rec(layer)).space_check(um(space)).polygons(1)
    if not faults.is_empty():
        placed = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
        for instance in placed:
            if instance.is_regular_array():
                instance.explode()
        for instance in [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]:
            if not faults.interacting(db.Region(instance.bbox())).is_empty():
                instance.delete()
    return db.Region(top.begin_shapes_rec(layer))


def place_pieces(region, name, size, gap, smallest):
    """The region cut by a grid of squares, pieces narrower than the smallest width dropped."""
    pitch = size + gap
    box = die.bbox()
    grid = db.Region()
    x = box.left
    while x < box.right:
        y = box.bottom
        while y < box.top:
            grid.insert(db.Box(x, y, x + um(size), y + um(size)))
            y += um(pitch)
        x += um(pitch)
    pieces = (region & grid).merged()
    half = um(smallest / 2)
    pieces = pieces.sized(-half, -half, 2).sized(half, half, 2) & pieces

    # Trimming can leave a neck or a notch, and splits a piece at a neck into two that nearly
    # touch. Pieces under the kit's MFil.a1 width or MFil.b space anywhere are dropped whole.
    for _ in range(3):
        faults = pieces.width_check(um(PIECE_WIDTH)).polygons(1)
        faults += pieces.space_check(um(PIECE_SPACE)).polygons(1)
        if faults.is_empty():
            break
        pieces -= pieces.interacting(faults)
    cell = layout.create_cell("%s_%s_fill" % (top.name, name))
    number, _ = LAYERS[name]
    cell.shapes(layout.layer(number, FILLER)).insert(pieces)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return pieces


def report(name, region, fill):
    area = die.area()
    print("%-10s free %5.1f%%  fill %5.1f%% of the die, %d shapes, at %.0f s" % (name, 100.0 * region.area() / area,
          100.0 * fill.area() / area, fill.count(), time.time() - started))


# Activ and GatPoly
# The spacings are the kit's AFil and GFil rules. GatPoly fill also keeps the Activ rule's
# distance from Activ fill, so that no fill box makes a transistor.
if "Activ" in fill_layers:
    inside = sized(die, -edge_margin["Activ"])
    activ, poly, contact = drawn("Activ", True), drawn("GatPoly", True), drawn("Cont", True)
    nwell, pwell_block, trans = drawn("NWell", True), drawn("PWell_block", True), drawn("TRANS", True)
    nbulay = drawn("nBuLay", True)
    wells = nwell + nbulay
    excluded = sized(poly + contact, rule["AFil_c"]) + sized(activ, rule["AFil_c1"]) + sized(trans, rule["AFil_e"])
    excluded += sized(wells, rule["AFil_d"]) - sized(wells, -rule["AFil_d"])
    excluded += sized(pwell_block, rule["AFil_i"]) - sized(pwell_block, -rule["AFil_i"])
    excluded += sized(block_outlines, rule["AFil_c"])
    region = inside - excluded
    step = rule["AFil_size_x"] + rule["AFil_space"]
    activ_fill = place_boxes(region, "Activ", rule["AFil_size_x"], rule["AFil_size_y"], step, step, BOX_SPACE["Activ"])
    report("Activ", region, activ_fill)

    if "GatPoly" in fill_layers:
        inside = sized(die, -edge_margin["GatPoly"])
        psd, nsd_block, salblock = drawn("pSD", True), drawn("nSD_block", True), drawn("SalBlock", True)
        excluded = sized(activ + activ_fill + poly + contact + psd + nsd_block + salblock, rule["GFil_d"])
        excluded += sized(trans, rule["GFil_f"])
        excluded += sized(wells, rule["GFil_e"]) - sized(wells, -rule["GFil_e"])
        excluded += sized(block_outlines, rule["GFil_d"])
        region = inside - excluded
        poly_fill = place_boxes(region, "GatPoly", rule["GFil_size_x"], rule["GFil_size_y"],
                                rule["GFil_size_x"] + rule["GFil_space"], rule["GFil_size_y"] + rule["GFil_space"],
                                BOX_SPACE["GatPoly"])
        report("GatPoly", region, poly_fill)

# Metal1 to Metal5
# Fill keeps the kit's MFil.c from every drawn shape, the level's own distance from its signal
# wires, and a wider one from clock nets and SRAM pin nets. Each piece is under MFil.a2 wide and
# at least 1 um wide, and pieces stand apart by MFil.b or the level's wider gap.
for name in [layer for layer in fill_layers if layer.startswith("Metal")]:
    inside = sized(die, -edge_margin[name])
    if name in areas:
        inside &= db.Region(areas[name].to_itype(dbu))
    metal = drawn(name, True)
    wires, wide = signal_wires(name)
    excluded = sized(metal, rule["MFil_c"]) + sized(wires, wire_space[name]) + sized(wide, clock_space)
    excluded += sized(block_outlines, rule["MFil_c"])
    region = inside - excluded
    gap = max(fill_gap[name], PIECE_SPACE)
    fill = place_pieces(region, name, rule["MFil_a2"] - rule["MFil_b"], gap, PIECE_WIDTH + 0.05)
    report(name, region, fill)

# TopMetal1, over the blocks too
if "TopMetal1" in fill_layers:
    inside = sized(die, -edge_margin["TopMetal1"])
    metal, trans = drawn("TopMetal1", False), drawn("TRANS", False)
    wires, _ = signal_wires("TopMetal1")
    excluded = sized(metal, rule["TM1Fil_c"]) + sized(trans, rule["TM1Fil_d"]) + sized(wires, wire_space["TopMetal1"])
    region = inside - excluded
    fill = place_boxes(region, "TopMetal1", rule["TM1Fil_size_x"], rule["TM1Fil_size_y"],
                       rule["TM1Fil_size_x"] + rule["TM1Fil_b"] + 0.05, rule["TM1Fil_size_y"] + rule["TM1Fil_b"] + 0.05,
                       rule["TM1Fil_b"])
    report("TopMetal1", region, fill)

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("%s written in %.0f s" % (out, time.time() - started))
