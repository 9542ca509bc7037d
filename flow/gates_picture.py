import re
import sys

import pya

# klayout -zz -r flow/gates_picture.py -rd def=D -rd lefs="..." -rd image=I
settings = {}
for name in ("def", "lefs", "image"):
    if name not in globals():
        sys.exit(f"gates_picture: -rd {name}= is missing")
    settings[name] = globals()[name]

# cell sizes from the LEF files, in microns
sizes = {}
for path in settings["lefs"].split():
    with open(path) as source:
        text = source.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

with open(settings["def"]) as source:
    text = source.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die_area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not die_area:
    sys.exit(f"gates_picture: {settings['def']} has no DIEAREA")
die = [int(value) for value in die_area.groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"gates_picture: {settings['def']} has no COMPONENTS section")

# one layer each for the die, the macros, the registers and the clock gates
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("sf_slice")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macros", "registers", "gates"), start=1)}
top.shapes(layers["die"]).insert(pya.Box(*die))

counts = {"macros": 0, "registers": 0, "gates": 0}
for record in section.group(1).split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
    if not found:
        continue
    master = found.group(2)
    if master.startswith("ICG"):
        kind = "gates"
    elif re.match(r"^(SDF|DFF)", master):
        kind = "registers"
    elif master.startswith("fake"):
        kind = "macros"
    else:
        continue
    if master not in sizes:
        sys.exit(f"gates_picture: no size for {master}")
    width, height = sizes[master]
    x, y, orientation = int(found.group(3)), int(found.group(4)), found.group(5)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + round(width * units), y + round(height * units)))
    counts[kind] += 1
if not counts["gates"]:
    sys.exit("gates_picture: no clock gate in the layout")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = {"die": 0x404040, "macros": 0x9090c0, "registers": 0xb0b0b0, "gates": 0xd01010}
for kind in ("die", "macros", "registers", "gates"):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    properties.fill_brightness = 0
    if kind == "die":
        properties.transparent = True
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(settings["image"], 800, 577)
print(f"gates_picture: {counts['gates']} clock gates, {counts['registers']} registers, {counts['macros']} macros")
