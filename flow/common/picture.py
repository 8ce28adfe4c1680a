"""Picture of a placed level."""

import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()

# Show cell outlines, macro keep-outs and pins; hide the wiring
styles = {
    "OUTLINE": (0x3060c0, 1),
    "BLOCKAGE": (0xe08040, 2),
    "M3.PIN": (0xc00000, 0),
    "M4.PIN": (0xc00000, 0),
    "M5.PIN": (0x008000, 0),
    "M6.PIN": (0x008000, 0),
}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source.split()[0] if props.source else ""
    name = name.split("@")[0]
    label = next((key for key in styles if props.source.startswith(key) or props.name == key), None)
    if label is None:
        for key in styles:
            if key in str(props):
                label = key
    props.visible = label is not None
    if label:
        color, pattern = styles[label]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"picture: {os.environ['PICTURE_PNG']}")
