# Picture of a routed level from its GDS, with a legend below the die
#
# klayout -zz -r flow/picture.py -rd gds=GDS -rd out=PNG -rd width=PIXELS [-rd caption=FILE]

import klayout.db as db
import klayout.lay as lay
import pya

source = db.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu
die = top.bbox()
pixels = int(width)
scale = die.width() / pixels

# Supply straps are the only metal of 2 um and wider (Metal4 2 um, Metal5 4 and 5 um,
# TopMetal1 3 and 6 um), while signal wires are at most 1.64 um (TopMetal1). They are left
# out, since at this scale they would cover the routes below them.
SUPPLY_WIDTH_UM = 1.9

# signal metals by GDS layer, from the lowest up
metals = [
    ("Metal2", 10, 0x7cb342, "green"),
    ("Metal3", 30, 0x1e88e5, "blue"),
    ("Metal4", 50, 0xe53935, "red"),
    ("Metal5", 67, 0x8e24aa, "purple"),
    ("TopMetal1", 126, 0xfb8c00, "orange"),
]
colours = {"logic": (0xd0d0d0, "placed logic in light grey"), "block": (0x455a64, "hardened blocks in slate"),
           "SRAM": (0x8d6e63, "SRAMs in brown")}

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {"logic": picture.layer(1, 0), "block": picture.layer(2, 0), "SRAM": picture.layer(3, 0)}
outlines = picture.layer(5, 0)
letters = picture.layer(4, 0)
for _, gds_layer, _, _ in metals:
    layers[gds_layer] = picture.layer(gds_layer, 0)
canvas.shapes(outlines).insert(die)

# Text is drawn as polygons, so that it keeps its size in the smoothed picture.
font = db.TextGenerator.default_generator()


def write(text, anchor, pixel_height, centred=False):
    glyphs = font.text(text, dbu, pixel_height * scale * dbu / font.dheight())
    box = glyphs.bbox()
    if centred:
        shift = db.Vector(anchor.x - box.center().x, anchor.y - box.center().y)
    else:
        shift = db.Vector(anchor.x, anchor.y - box.center().y)
    canvas.shapes(letters).insert(glyphs.moved(shift))


# placed cells, hardened blocks and SRAMs
# Filler cells are left out, so that the grey shows where the logic stands.
logic = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("VIA"):
        continue
    if name.startswith("sg13g2_"):
        if not name.startswith(("sg13g2_fill", "sg13g2_decap")):
            logic.insert(box)
        continue
    if name.startswith("RM_IHPSG13_1P_"):
        kind, label = "SRAM", "SRAM " + name.split("_")[3]
    else:
        kind, label = "block", name
    canvas.shapes(layers[kind]).insert(box)
    canvas.shapes(outlines).insert(box)
    write(label, box.center(), 11, centred=True)
canvas.shapes(layers["logic"]).insert(logic.merged())

# signal wires of the level itself
for _, gds_layer, _, _ in metals:
    index = source.find_layer(gds_layer, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if min(box.width(), box.height()) * dbu < SUPPLY_WIDTH_UM:
            canvas.shapes(layers[gds_layer]).insert(shape)

# legend
entries = [(name, *colours[name], layers[name]) for name in ("logic", "block", "SRAM")]
entries += [(name, colour, f"{name} in {word}", layers[gds_layer]) for name, gds_layer, colour, word in metals]
entries = [entry for entry in entries if not canvas.shapes(entry[3]).is_empty()]
strip = int(28 * scale)
swatch = int(10 * scale)
step = die.width() // len(entries)
middle = die.bottom - strip // 2
for position, (name, _, _, layer) in enumerate(entries):
    left = die.left + position * step + int(8 * scale)
    canvas.shapes(layer).insert(db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
    write(name, db.Point(left + swatch + int(5 * scale), middle), 10)

areas = [words for name, _, words, _ in entries if name in colours]
wires = [words for name, _, words, _ in entries if name not in colours]
parts = areas + [f"signal wires on {', '.join(wires[:-1])} and {wires[-1]}"]
line = (f"{top.name}, routed: {', '.join(parts[:-1])} and {parts[-1]}. "
        f"Supply straps and Metal1 are not drawn.")
print(line)
if globals().get("caption"):
    with open(caption, "w") as stream:
        stream.write(line + "\n")

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, colour, fill=True, frame_width=1):
    properties = lay.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


# Later entries are painted over earlier ones. Outlines of the blocks and the names go over
# the wires, so that the SRAM rows stay visible under the top's routes.
for name in ("logic", "block", "SRAM"):
    show(layers[name], colours[name][0])
for _, gds_layer, colour, _ in metals:
    show(layers[gds_layer], colour)
show(outlines, 0x000000, fill=False, frame_width=2)
show(letters, 0x000000)

# The view is drawn at three times the size, itself three times oversampled, and then scaled
# down. A 0.2 um wire then shows as a faint line, so that dense routing reads darker than
# sparse routing instead of hiding it.
view.max_hier()
area = db.Box(die.left, die.bottom - strip, die.right, die.top).to_dtype(dbu)
height = max(1, round(pixels * area.height() / area.width()))
image = view.get_image_with_options(3 * pixels, 3 * height, 1, 3, 1, area, False)
image = image.scaled(pixels, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)

# A palette of 256 colours keeps the file to a third of its size.
image = image.convertToFormat(pya.QImage.Format_Indexed8)
if not image.save(out, "PNG"):
    raise SystemExit(f"cannot write {out}")
