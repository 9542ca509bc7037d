import re
import sys

import pya

# klayout -zz -r flow/grid_picture.py -rd def=D -rd plan=P -rd lefs="..." -rd image=I
settings = {}
for name in ("def", "plan", "lefs", "image"):
    if name not in globals():
        sys.exit(f"grid_picture: -rd {name}= is missing")
    settings[name] = globals()[name]

# the new straps, from the order's report
straps = []
with open(settings["plan"]) as source:
    for line in source:
        fields = line.split()
        if len(fields) == 7 and fields[0] in ("VDD", "VSS"):
            straps.append((fields[0], *[float(value) for value in fields[1:5]]))
if not straps:
    sys.exit(f"grid_picture: {settings['plan']} lists no strap")

sizes = {}
for path in settings["lefs"].split():
    with open(path) as source:
        text = source.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

with open(settings["def"]) as source:
    text = source.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
payload = re.search(r"^\s*-\s+(\S+)\s+(fakeregfile_\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
if not payload or not special:
    sys.exit(f"grid_picture: {settings['def']} lacks the payload macro or the special nets")
width, height = sizes[payload.group(2)]
macro = pya.Box(int(payload.group(3)), int(payload.group(4)),
                int(payload.group(3)) + round(width * units), int(payload.group(4)) + round(height * units))

# a window from the west VDD M9 strap to the east VSS one
window = pya.Box(140 * units, 56 * units, 180 * units, 86 * units)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("payload_grid")
kinds = ["macro", "VDD M7", "VSS M7", "VDD M8", "VSS M8", "VDD M9", "VSS M9", "new VDD", "new VSS"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, start=1)}
top.shapes(layers["macro"]).insert(macro)

# straps as the DEF gives them: layer, width, then the path's two points
for net, body in re.findall(r"^\s*-\s+(VDD|VSS)\b(.*?);", special.group(1), re.S | re.M):
    for layer, wire_width, x0, y0, x1, y1 in re.findall(
            r"(M[789])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", body):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(wire_width) // 2
        if x0 == x1:
            box = pya.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box = pya.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        if box.overlaps(window):
            top.shapes(layers[f"{net} {layer}"]).insert(box & window)
for net, x0, y0, x1, y1 in straps:
    box = pya.Box(round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
    top.shapes(layers[f"new {net}"]).insert(box.enlarged(0, units // 10))

view = pya.LayoutView()
view.load_layout_obj = None
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colors = {"macro": 0x808080, "VDD M7": 0xf0a0a0, "VSS M7": 0xa0a0f0, "VDD M8": 0xd04040, "VSS M8": 0x4040d0,
          "VDD M9": 0x802020, "VSS M9": 0x202080, "new VDD": 0xff8000, "new VSS": 0x00c0c0}
patterns = {"macro": 1, "VDD M7": 5, "VSS M7": 5, "VDD M8": 0, "VSS M8": 0, "VDD M9": 2, "VSS M9": 2,
            "new VDD": 0, "new VSS": 0}
order = ["macro", "VDD M7", "VSS M7", "VDD M8", "VSS M8", "new VDD", "new VSS", "VDD M9", "VSS M9"]
for kind in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0@1"
    properties.name = kind
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = patterns[kind]
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(pya.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
view.save_image(settings["image"], 1200, 900)
