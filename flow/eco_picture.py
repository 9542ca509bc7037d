import re
import sys

import pya

# klayout -zz -r flow/eco_picture.py -rd def=D -rd spares=S -rd lefs="..." -rd image=I
settings = {}
for name in ("def", "spares", "lefs", "image"):
    if name not in globals():
        sys.exit(f"eco_picture: -rd {name}= is missing")
    settings[name] = globals()[name]

# the spares that the order used, and the nets that it joined to them
used = {}
nets = set()
with open(settings["spares"]) as source:
    for line in source:
        fields = line.split()
        if len(fields) < 3:
            continue
        used[fields[0]] = fields[2]
        for connection in fields[3:]:
            net = connection.split("=", 1)[1]
            if not re.match(r"spare_\d+_low$", net):
                nets.add(net)
if not used:
    sys.exit(f"eco_picture: {settings['spares']} lists no spare")

sizes = {}
for path in settings["lefs"].split():
    with open(path) as source:
        text = source.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

with open(settings["def"]) as source:
    text = source.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
routes = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not components or not routes:
    sys.exit(f"eco_picture: {settings['def']} lacks its components or nets")

kinds = ("die", "macros", "spares", "used", "wires")
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("sf_slice")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, start=1)}
top.shapes(layers["die"]).insert(pya.Box(*die))

# macros, spares still tied and the spares used
found_used = 0
for record in components.group(1).split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
    if not found:
        continue
    name, master = found.group(1), found.group(2)
    if name in used:
        kind = "used"
        found_used += 1
    elif name.startswith("spare_"):
        kind = "spares"
    elif master.startswith("fake"):
        kind = "macros"
    else:
        continue
    width, height = sizes[master]
    x, y, orientation = int(found.group(3)), int(found.group(4)), found.group(5)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * units), y + round(height * units))
    if kind == "used":
        box = box.enlarged(units, units)
    top.shapes(layers[kind]).insert(box)
if found_used != len(used):
    sys.exit(f"eco_picture: {len(used) - found_used} spares of the list are not in the layout")

# the routed wires of the order's nets, drawn wider than they are
drawn = set()
for record in routes.group(1).split(";"):
    header = re.match(r"\s*-\s+(\S+)", record)
    if not header or header.group(1) not in nets:
        continue
    drawn.add(header.group(1))
    for segment in re.split(r"\+\s*ROUTED|\bNEW\b", record)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        if len(points) > 1:
            top.shapes(layers["wires"]).insert(pya.Path([pya.Point(*point) for point in points], units // 2))
if nets - drawn:
    sys.exit(f"eco_picture: no wires for {', '.join(sorted(nets - drawn))}")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = {"die": 0x404040, "macros": 0xc8c8e0, "spares": 0x909090, "used": 0xd01010, "wires": 0x1060d0}
for number, kind in enumerate(kinds, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    if kind == "die":
        properties.transparent = True
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(settings["image"], 1000, round(1000 * (die[3] - die[1]) / (die[2] - die[0])))
print(f"eco_picture: {len(used)} spares and {len(drawn)} nets drawn")
