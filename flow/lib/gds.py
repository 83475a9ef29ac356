# GDS of a routed level: the DEF streamed with the platform's layer map, cells from the kit's GDS
#   klayout -zz -r flow/lib/gds.py -rd design=FINAL.def -rd out=FINAL.gds -rd lyt=TECH.lyt \
#       -rd lefs="LEF ..." -rd cells="GDS ..." -rd allow_empty=REGEXP

import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which would drop the vias of
# a DEF streamed from elsewhere, so every LEF is given here by its full path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cell layouts replace the LEF views. A macro without a layout is left empty. Its LEF pins lie
# closer to its own supply strips than M4's spacing allows, and the deck would count that as
# the design's fault.
library = pya.Layout()
for path in cells.split():
    library.read(path)

empty = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    if library.has_cell(name):
        cell.clear()
        cell.copy_tree(library.cell(name))
    elif empty and empty.fullmatch(name):
        cell.clear()
        print(f"gds: {name} has no layout and stays an empty cell")
    elif re.search(r"_ASAP7_|^fake", name):
        missing.append(name)

if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out} with top cell {top.name}")
