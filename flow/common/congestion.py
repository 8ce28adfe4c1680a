"""Congestion map of a trial global route."""

import os
import re

import klayout.db as db
import klayout.lay as lay

report = os.environ["CONGESTION_REPORT"]
def_file = os.environ["CONGESTION_DEF"]
picture = os.environ["CONGESTION_PNG"]

# Die and macros from the placed design
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6), "fakeram7_128x64": (13.26, 33.6)}
macros = []
for master, x, y in re.findall(r"- \S+ (fake\w+) \+ \w+ \( (\d+) (\d+) \)", text):
    width, height = sizes[master]
    macros.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))

# Gcells that the router found over capacity, in either direction, as
# usage over capacity
load = {}
pattern = re.compile(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
for capacity, usage, x0, y0, x1, y1 in pattern.findall(open(report).read()):
    box = tuple(round(float(v) * units) for v in (x0, y0, x1, y1))
    ratio = int(usage) / max(int(capacity), 1)
    load[box] = max(load.get(box, 0.0), ratio)
print(f"congestion: {len(load)} gcells over capacity")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
bins = [(1.15, 0xf0c040), (1.5, 0xe06020), (1e9, 0x900000)]
shapes = [layout.layer(index + 1, 0) for index in range(len(bins))]
outline = layout.layer(100, 0)
for box, ratio in load.items():
    band = next(index for index, (limit, _) in enumerate(bins) if ratio <= limit)
    top.shapes(shapes[band]).insert(db.Box(*box))
for macro in macros:
    top.shapes(outline).insert(db.Box(*macro))
top.shapes(outline).insert(db.Box(*die))

# Draw gcells up to 115, 150 and over 150 percent, over the macro outlines
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
properties = view.begin_layers()
while not properties.at_end():
    props = properties.current().dup()
    number = int(props.source.split("/")[0])
    color = bins[number - 1][1] if number <= len(bins) else 0x000000
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if number == 100 else 0
    props.width = 2 if number == 100 else 0
    view.set_layer_properties(properties, props)
    properties.next()
view.max_hier()
view.zoom_fit()
width = 500
view.save_image(picture, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"congestion: {picture}")
