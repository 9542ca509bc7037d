import re
import sys

import pya

# klayout -zz -r flow/stream.py -rd def=D -rd gds=G -rd tech=LYT -rd lefs="..." -rd cells="..." -rd empty=REGEX
settings = {}
for name in ("def", "gds", "tech", "lefs", "cells", "empty"):
    if name not in globals():
        sys.exit(f"stream: -rd {name}= is missing")
    settings[name] = globals()[name]

# layers and LEF/DEF options of the platform
# The LEF files are given whole, so the vias do not depend on where the DEF
# lies, which the technology file's relative path does.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()

# the masters that the DEF places
masters = set()
with open(settings["def"]) as lines:
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if found:
                masters.add(found.group(1))

# the cells' abstracts give way to their layouts from the kit
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in settings["cells"].split():
    layout.read(path)

allowed_empty = re.compile(settings["empty"])
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None or (cell.bbox().empty() and not allowed_empty.fullmatch(name)):
        missing.append(name)
if missing:
    sys.exit("stream: no layout for " + " ".join(missing))

# only the design's own tree goes into the file
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(settings["gds"])
print(f"stream: {settings['gds']} with {len(masters)} masters, top cell {top.name}")
