"""Picture of a placed level."""

import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]

# Cell sizes from the LEF files
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

# Draw every cell in grey, the macros in outline and the flops of each unit
# of the level, named by the first part of their instance names, in colour
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placed")
cells = layout.layer(1, 0)
macros = layout.layer(2, 0)
groups = {}
placed = re.compile(r"- (\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)")
for name, master, x, y in placed.findall(components):
    width, height = sizes.get(master, (0.0, 0.0))
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if master.startswith("fake"):
        top.shapes(macros).insert(box)
    elif re.match(r"(SDF|DFF)", master):
        unit = re.sub(r"\\?\[.*", "", name.split(".")[0])
        if unit not in groups:
            groups[unit] = layout.layer(10 + len(groups), 0)
        top.shapes(groups[unit]).insert(box)
    else:
        top.shapes(cells).insert(box)
top.shapes(macros).insert(db.Box(*die))

palette = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa65628, 0xf781bf, 0x999900, 0x00a0a0]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
properties = view.begin_layers()
while not properties.at_end():
    props = properties.current().dup()
    number = int(props.source.split("/")[0])
    if number == 1:
        color, pattern = 0xc8c8c8, 0
    elif number == 2:
        color, pattern = 0x303030, 1
    else:
        color, pattern = palette[(number - 10) % len(palette)], 0
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.set_layer_properties(properties, props)
    properties.next()
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "500"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
for index, unit in enumerate(groups):
    print(f"picture: {unit} in #{palette[index % len(palette)]:06x}")
print(f"picture: {os.environ['PICTURE_PNG']}")
