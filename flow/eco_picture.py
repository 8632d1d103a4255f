# Picture of an ECO round: the level's outline, SRAMs and blocks, every spare cluster, the spares
# that the round uses, and the wires of the nets that it rerouted
#
# klayout -zz -r flow/eco_picture.py -rd gds=GDS -rd routed=DEF -rd edits=LIST -rd log=ROUND_LOG
#     -rd out=PNG -rd width=PIXELS [-rd caption=FILE]

import re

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

# spares that the list connects, and the nets that the round touched
used = set()
for line in open(edits):
    words = line.split()
    if len(words) >= 2 and words[0] in ("connect", "disconnect") and words[1].startswith("spare_"):
        used.add(words[1])
touched = set()
for line in open(log):
    if line.startswith("eco: ") and " nets touched: " in line:
        touched.update(line.split(" nets touched: ", 1)[1].split())
if not used or not touched:
    raise SystemExit(f"{edits} uses no spare or {log} names no touched net")

# DEF: distance unit, cell places, and the routed wires of the touched nets
text = open(routed).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
to_layout = 1.0 / (units * dbu)
places = {}
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
wires = []
for block in re.split(r"\n\s*-\s+", nets)[1:]:
    name = block.split(None, 1)[0]
    if name not in touched:
        continue
    for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+((?:\(\s*[-\d*\s]+\)\s*)+)", block):
        points, last = [], None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append(db.Point(round(x * to_layout), round(y * to_layout)))
            last = (x, y)
        if len(points) > 1:
            wires.append(points)

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(
    ("logic", "block", "SRAM", "spare", "used", "wire", "outline", "letters"), 1)}
canvas.shapes(layers["outline"]).insert(die)
font = db.TextGenerator.default_generator()


def write(label, anchor, pixel_height, centred=False):
    glyphs = font.text(label, dbu, pixel_height * scale * dbu / font.dheight())
    box = glyphs.bbox()
    if centred:
        shift = db.Vector(anchor.x - box.center().x, anchor.y - box.center().y)
    else:
        shift = db.Vector(anchor.x, anchor.y - box.center().y)
    canvas.shapes(layers["letters"]).insert(glyphs.moved(shift))


# placed logic, blocks and SRAMs, as the release's picture draws them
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
    kind, label = ("SRAM", "SRAM " + name.split("_")[3]) if name.startswith("RM_IHPSG13_1P_") else ("block", name)
    canvas.shapes(layers[kind]).insert(box)
    canvas.shapes(layers["outline"]).insert(box)
    write(label, box.center(), 11, centred=True)
canvas.shapes(layers["logic"]).insert(logic.merged())

# A cluster is drawn as the box round its cells, grown so that it shows at this scale.
clusters, used_clusters = {}, set()
for name, (_, x, y) in places.items():
    match = re.match(r"spare_(\d+)_", name)
    if match:
        point = db.Point(round(x * to_layout), round(y * to_layout))
        clusters.setdefault(match.group(1), db.Box(point, point))
        clusters[match.group(1)] += point
        if name in used:
            used_clusters.add(match.group(1))
grow = int(3 * scale)
for number, box in clusters.items():
    kind = "used" if number in used_clusters else "spare"
    canvas.shapes(layers[kind]).insert(box.enlarged(grow, grow))
for points in wires:
    canvas.shapes(layers["wire"]).insert(db.Path(points, int(1.5 * scale)))

# legend
entries = [("logic", 0xd0d0d0), ("block", 0x455a64), ("SRAM", 0x8d6e63), ("spare cluster", 0x1e88e5),
           ("cluster used", 0xe53935), ("rerouted net", 0xfb8c00)]
keys = ["logic", "block", "SRAM", "spare", "used", "wire"]
strip = int(28 * scale)
swatch = int(10 * scale)
step = die.width() // len(entries)
middle = die.bottom - strip // 2
for position, ((label, _), key) in enumerate(zip(entries, keys)):
    left = die.left + position * step + int(8 * scale)
    canvas.shapes(layers[key]).insert(db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
    write(label, db.Point(left + swatch + int(5 * scale), middle), 10)

line = (f"{top.name}, ECO round: {len(clusters)} spare clusters in blue, the {len(used_clusters)} that give "
        f"{len(used)} cells to the patch in red, and the {len(touched)} rerouted nets in orange "
        f"({len(wires)} wire segments), over placed logic in light grey, blocks in slate and SRAMs in brown.")
print(line)
if globals().get("caption"):
    with open(caption, "w") as stream:
        stream.write(line + "\n")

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


for (_, colour), key in zip(entries, keys):
    show(layers[key], colour)
show(layers["outline"], 0x000000, fill=False, frame_width=2)
show(layers["letters"], 0x000000)

view.max_hier()
area = db.Box(die.left, die.bottom - strip, die.right, die.top).to_dtype(dbu)
height = max(1, round(pixels * area.height() / area.width()))
image = view.get_image_with_options(3 * pixels, 3 * height, 1, 3, 1, area, False)
image = image.scaled(pixels, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
image = image.convertToFormat(pya.QImage.Format_Indexed8)
if not image.save(out, "PNG"):
    raise SystemExit(f"cannot write {out}")
