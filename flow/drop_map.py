import csv
import sys

import pya

# klayout -zz -r flow/drop_map.py -rd before=B.voltage.csv -rd after=A.voltage.csv -rd net=VDD -rd image=I
settings = {}
for name in ("before", "after", "net", "image"):
    if name not in globals():
        sys.exit(f"drop_map: -rd {name}= is missing")
    settings[name] = globals()[name]

supply = 0.7
window = (150.0, 58.0, 170.0, 84.0)
tile = 0.5
bands = [0.2, 0.4, 0.6, 0.8, 1.0, 1.2, 1.4, 1.6, 1.8, 2.0]
colors = [0x2040ff, 0x2080ff, 0x20c0ff, 0x20e0a0, 0x60f040, 0xc0f020, 0xffe020, 0xffa020, 0xff6020, 0xff2020, 0xa00000]


def drops(path):
    found = {}
    with open(path) as source:
        for row in csv.DictReader(source):
            x, y = float(row["X location"]), float(row["Y location"])
            if not (window[0] <= x < window[2] and window[1] <= y < window[3]):
                continue
            volts = float(row["Voltage"])
            drop = (supply - volts if settings["net"] == "VDD" else volts) / supply * 100
            key = (int((x - window[0]) / tile), int((y - window[1]) / tile))
            found[key] = max(found.get(key, 0.0), drop)
    if not found:
        sys.exit(f"drop_map: {path} has no node in the window")
    return found


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop_map")
layers = [layout.layer(number, 0) for number in range(1, len(colors) + 1)]
offset = round((window[2] - window[0] + 2.0) * 1000)
for column, path in enumerate((settings["before"], settings["after"])):
    for (i, j), drop in drops(path).items():
        band = sum(drop >= limit for limit in bands)
        x = column * offset + round(i * tile * 1000)
        y = round(j * tile * 1000)
        top.shapes(layers[band]).insert(pya.Box(x, y, x + round(tile * 1000), y + round(tile * 1000)))

view = pya.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, color in enumerate(colors, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(settings["image"], 1400, 900)
