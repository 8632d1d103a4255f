# Picture of a corner of a filled level: drawn metal and density fill, layer by layer
#
# klayout -zz -r flow/fill_picture.py -rd gds=GDS -rd out=PNG -rd box="X0 Y0 X1 Y1" -rd width=PIXELS
#     [-rd caption=FILE]

import klayout.db as db
import klayout.lay as lay

# (name, GDS layer, colour)
# Metal1, Metal4 and Metal5 are left out, since their rails and straps would hide the rest.
LAYERS = [("Activ", 1, 0x2e7d32), ("Metal2", 10, 0x7cb342), ("Metal3", 30, 0x1e88e5), ("TopMetal1", 126, 0xfb8c00)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.clear_layers()
for name, number, colour in LAYERS:
    for datatype, pattern, frame in ((0, 0, colour), (22, 5, colour)):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@%d" % (number, datatype, index + 1)
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = "189/4@%d" % (index + 1)
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
x0, y0, x1, y1 = (float(value) for value in box.split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
pixels = int(width)
view.save_image(out, pixels, int(pixels * (y1 - y0) / (x1 - x0)))

if "caption" in globals():
    with open(caption, "w") as file:
        file.write("A corner of the filled level, %.0f x %.0f um from (%.0f, %.0f): drawn shapes solid and density "
                   "fill hatched, Activ in dark green, Metal2 in green, Metal3 in blue and TopMetal1 in orange. "
                   "Metal1, Metal4 and Metal5 are not drawn.\n" % (x1 - x0, y1 - y0, x0, y0))
print("%s: %s" % (out, box))
