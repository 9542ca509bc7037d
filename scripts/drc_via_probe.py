import xml.etree.ElementTree as tree

import pya

# klayout -zz -r scripts/drc_via_probe.py -rd out=PROBE.gds
# klayout -zz -r scripts/drc_via_probe.py -rd out=PROBE.gds -rd lyrdb=PROBE.lyrdb
# M7/V7/M8 crossings 5 um apart for the flow's deck; with lyrdb, the V7 and
# M8 markers of each crossing

# name, M8 box around the cut's centre, cut half width and half height
cases = [
    ("kit_via78_on_wire", (-1.0, -0.020, 1.0, 0.020), (0.016, 0.016)),
    ("wire_as_wide_as_cut", (-1.0, -0.016, 1.0, 0.016), (0.016, 0.016)),
    ("cut_in_strap", (-1.0, -0.800, 1.0, 0.800), (0.016, 0.016)),
    ("bar_cut_across_strap", (-1.0, -0.800, 1.0, 0.800), (0.016, 0.800)),
    ("cut_as_tall_as_wire", (-1.0, -0.020, 1.0, 0.020), (0.016, 0.020)),
    ("wire_ends_at_cut", (-1.0, -0.020, 0.016, 0.020), (0.016, 0.016)),
]
pitch = 5.0


def draw(path):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")
    m7 = layout.layer(70, 0)
    v7 = layout.layer(75, 0)
    m8 = layout.layer(80, 0)
    for index, (name, wire, cut) in enumerate(cases):
        x = pitch * index
        top.shapes(m7).insert(pya.DBox(x - 0.016, -1.0, x + 0.016, 1.0))
        top.shapes(m8).insert(pya.DBox(x + wire[0], wire[1], x + wire[2], wire[3]))
        top.shapes(v7).insert(pya.DBox(x - cut[0], -cut[1], x + cut[0], cut[1]))
    layout.write(path)


def report(path):
    found = {name: set() for name, _, _ in cases}
    for item in tree.parse(path).getroot().iter("item"):
        rule = item.findtext("category").strip("'")
        if not rule.startswith(("V7", "M8")):
            continue
        shape = next(item.iter("value")).text
        first_x = float(shape.split("(")[1].split(",")[0])
        index = round(first_x / pitch)
        if not 0 <= index < len(cases):
            raise SystemExit(f"drc_via_probe: marker outside every case: {rule} {shape}")
        found[cases[index][0]].add(rule)
    for name, _, _ in cases:
        rules = " ".join(sorted(found[name])) or "none"
        print(f"{name:<22} {rules}")


draw(out)
if "lyrdb" in globals():
    report(lyrdb)
