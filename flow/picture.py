# Picture of a routed level from its GDS: signal metals and the supply straps above them
#
# klayout -zz -r flow/picture.py -rd gds=GDS -rd out=PNG -rd width=PIXELS

import klayout.db as db
import klayout.lay as lay

# Metal2 to Metal5, by GDS layer, in plain colours without smoothing, which keeps the file small
colours = {
    "10/0@1": 0x66bb6a,
    "30/0@1": 0x42a5f5,
    "50/0@1": 0xef5350,
    "67/0@1": 0x9e9e9e,
}

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    colour = colours.get(properties.source)
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    layers.next()

# The picture keeps the level's own proportions.
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
size = int(width)
height = max(1, round(size * box.height() / box.width()))
view.save_image_with_options(out, size, height, 1, 1, 1, box, False)
