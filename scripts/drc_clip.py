import sys

import pya

# klayout -zz -r scripts/drc_clip.py -rd gds=IN -rd box="x0 y0 x1 y1" -rd out=OUT
for name in ("gds", "box", "out"):
    if name not in globals():
        sys.exit(f"drc_clip: -rd {name}= is missing")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
x0, y0, x1, y1 = [float(value) for value in box.split()]
clip = layout.clip(top.cell_index(), pya.DBox(x0, y0, x1, y1))
layout.cell(clip).name = top.name + "_clip"
# flat, so that the written cell holds the vias and cells that it clips
layout.cell(clip).flatten(True)
options = pya.SaveLayoutOptions()
options.select_all_layers()
options.clear_cells()
options.select_this_cell(clip)
layout.write(out, options)
print(f"drc_clip: {gds} clipped to {box} as {out}")
